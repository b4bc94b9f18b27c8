#!/usr/bin/env python3
# =============================================================================
# gen_tile_ir_sources.py : tile IR feed points from the top's via stacks
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
STACK_CUTS = ("V5", "V6", "V7")

# =============================================================================
# DEF reading
# =============================================================================


def statements(path, section):
    """Yield each statement of one DEF section as a list of tokens."""
    start = re.compile(rf"^\s*{section}\b")
    end = re.compile(rf"^\s*END\s+{section}\b")
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = bool(start.match(line))
                continue
            if end.match(line):
                return
            tokens += line.split()
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []
            elif tokens and tokens[-1].endswith(";"):
                tokens[-1] = tokens[-1][:-1]
                yield tokens
                tokens = []
    if not inside:
        raise SystemExit(f"{path}: no {section} section")


def header(path):
    """Database units per um and the die box."""
    units = None
    die = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            if units and die:
                return units, die
    raise SystemExit(f"{path}: no UNITS or DIEAREA")


def via_layers(path):
    """The layers of every via that the DEF defines."""
    layers = {}
    for tokens in statements(path, "VIAS"):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        found = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                found.add(tokens[index + 1])
        layers[name] = found
    return layers


def special_wiring(path, nets):
    """Per net, the paths (layer, width, points) and vias (name, point) of SPECIALNETS."""
    paths = defaultdict(list)
    vias = defaultdict(list)
    for tokens in statements(path, "SPECIALNETS"):
        if tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            starts = token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "SHIELD") and tokens[index - 1] == "+")
            if not starts:
                index += 1
                continue
            index += 1
            if token == "SHIELD":
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            points = []
            while index < len(tokens) and tokens[index] != "NEW":
                token = tokens[index]
                if token == "+":
                    # Shape, style and mask sit among the points; any other keyword ends the wire.
                    if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    index += 3
                elif token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4 if tokens[index + 3] == ")" else 5
                elif token == "MASK":
                    index += 2
                else:
                    vias[net].append((token, points[-1]))
                    index += 1
            if len(points) > 1:
                paths[net].append((layer, width, points))
    return paths, vias


def macro_placements(path, master):
    """Name, origin and orientation of every instance of one master."""
    placed = []
    for tokens in statements(path, "COMPONENTS"):
        if tokens[0] != "-" or tokens[2] != master:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                placed.append((tokens[1].replace("\\", ""), origin, tokens[index + 5]))
                break
        else:
            raise SystemExit(f"{path}: {tokens[1]} is not placed")
    return placed


# =============================================================================
# Geometry
# =============================================================================


def to_tile(point, origin, orientation, width, height):
    """A top point in the coordinates of a tile placed at origin, or None if outside it."""
    swapped = orientation in ("W", "E", "FW", "FE")
    outline_x, outline_y = (height, width) if swapped else (width, height)
    dx, dy = point[0] - origin[0], point[1] - origin[1]
    if not (0 <= dx <= outline_x and 0 <= dy <= outline_y):
        return None
    inverse = {
        "N":  lambda u, v: (u, v),
        "S":  lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "W":  lambda u, v: (v, height - u),
        "E":  lambda u, v: (width - v, u),
        "FW": lambda u, v: (v, u),
        "FE": lambda u, v: (width - v, height - u),
    }
    return inverse[orientation](dx, dy)


def vertical_straps(paths, layer):
    """Vertical stripes of one layer as (centre x, half width, low y, high y)."""
    straps = []
    for on, width, points in paths:
        if on != layer:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2 and y1 != y2:
                straps.append((x1, width // 2, min(y1, y2), max(y1, y2)))
    return straps


def longest_unfed(straps, landings):
    """Longest distance along any strap from a point to its nearest landing."""
    worst = 0
    for x, _, low, high in straps:
        ys = sorted(y for lx, y in landings if lx == x)
        if not ys:
            return float("inf")
        gaps = [ys[0] - low, high - ys[-1]] + [(b - a) / 2 for a, b in zip(ys, ys[1:])]
        worst = max(worst, *gaps)
    return worst


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Write the tile's IR feed points from the top's via stacks.")
    parser.add_argument("tile_def", help="routed tile DEF")
    parser.add_argument("top_def", help="top DEF with the power grid")
    parser.add_argument("--output", required=True)
    parser.add_argument("--master", default="render_tile")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--command", default="make tile-ir-sources")
    args = parser.parse_args()

    tile_units, tile_die = header(args.tile_def)
    top_units, _ = header(args.top_def)
    if tile_units != top_units:
        raise SystemExit(f"the tile DEF has {tile_units} units per um and the top DEF {top_units}")
    units = tile_units
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]

    # Tile straps
    tile_paths, _ = special_wiring(args.tile_def, NETS)
    straps = {net: vertical_straps(tile_paths[net], args.layer) for net in NETS}
    for net in NETS:
        if not straps[net]:
            raise SystemExit(f"{args.tile_def}: {net} has no vertical {args.layer} strap")

    # Stacks of the top: a via with each cut layer at one point
    layers = via_layers(args.top_def)
    _, top_vias = special_wiring(args.top_def, NETS)
    tiles = macro_placements(args.top_def, args.master)
    if not tiles:
        raise SystemExit(f"{args.top_def}: no instance of {args.master}")

    landings = {name: {net: set() for net in NETS} for name, _, _ in tiles}
    for net in NETS:
        cuts_at = defaultdict(set)
        for via, point in top_vias[net]:
            if via not in layers:
                raise SystemExit(f"{args.top_def}: via {via} is not defined")
            cuts_at[point] |= layers[via] & set(STACK_CUTS)
        for point, cuts in cuts_at.items():
            if cuts != set(STACK_CUTS):
                continue
            for name, origin, orientation in tiles:
                local = to_tile(point, origin, orientation, width, height)
                if local is None:
                    continue
                on = [strap for strap in straps[net]
                      if abs(local[0] - strap[0]) <= strap[1] and strap[2] <= local[1] <= strap[3]]
                if on:
                    # A source goes on the strap's centre line.
                    landings[name][net].add((on[0][0], local[1]))

    # Worst-fed tile: fewest landings, then the longest unfed strap run
    def feed(name):
        count = sum(len(landings[name][net]) for net in NETS)
        reach = max(longest_unfed(straps[net], landings[name][net]) for net in NETS)
        return count, -reach, name

    for name, _, _ in tiles:
        for net in NETS:
            if not landings[name][net]:
                raise SystemExit(f"{name}: no stack from M8 lands on its {net} straps")
    worst = min((name for name, _, _ in tiles), key=feed)
    counts = sorted({sum(len(landings[name][net]) for net in NETS) for name, _, _ in tiles})
    spread = f"every tile has {counts[0]}" if len(counts) == 1 else f"a tile has {counts[0]} to {counts[-1]}"
    reach = max(longest_unfed(straps[net], landings[worst][net]) for net in NETS) / units

    # Output
    def row(points):
        return ",\n".join(f'  ["{args.layer}", {x / units:.3f}, {y / units:.3f}]'
                          for x, y in sorted(points, key=lambda point: (point[1], point[0])))

    rule = "# " + "=" * 77
    text = [
        rule,
        f"# {args.output.split('/')[-1]} : tile IR feed points in the top",
        rule,
        "",
        f"# Generated by scripts/gen_tile_ir_sources.py ({args.command}) from",
        f"# {args.tile_def} and {args.top_def}. Do not edit.",
        "#",
        f"# The points are where the top's stacks from M8 land on the tile's {args.layer}",
        f"# straps, in tile coordinates, for the worst-fed of the {len(tiles)} tiles. That is",
        f"# {worst}, which has the fewest landings ({len(landings[worst]['VDD'])} on VDD",
        f"# and {len(landings[worst]['VSS'])} on VSS; {spread}) and, among those, the",
        f"# longest strap run to its nearest landing ({reach:.2f} um).",
        "",
        "[power]",
    ]
    for net in NETS:
        text.append(f"sources.{net} = [\n{row(landings[worst][net])}\n]")
    with open(args.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"{args.output}: {worst}, {len(landings[worst]['VDD'])} VDD and {len(landings[worst]['VSS'])} VSS points")


if __name__ == "__main__":
    sys.exit(main())
