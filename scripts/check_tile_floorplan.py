#!/usr/bin/env python3
# ============================================================================
# check_tile_floorplan.py : holds the placed tile to its floorplan and scan
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

SPEC_UTILIZATION = 0.58
SPEC_TOP_LAYER = 5
SPEC_PIN_LAYER = "M5"
SPEC_SCAN_CHAINS = 8

# The placed tile has no clock tree yet, and the core was sized with 10% of
# its cells for the tree, buffers and repair, so the placed figure may lie
# that far below the final one.
UTILIZATION_BELOW = 0.06
UTILIZATION_ABOVE = 0.02

SETTINGS = ["target_utilization", "tap_distance", "min_route_layer", "max_route_layer",
            "clock_route_layer", "scan_chains"]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ============================================================================
# Settings
# ============================================================================

def read_settings(setup):
    script = (f"source {{{setup}}}\n"
              + "".join(f"puts [list [set {name}]]\n" for name in SETTINGS))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_tile_floorplan: cannot read {setup}: {result.stderr.strip()}")
    values = {}
    for name, line in zip(SETTINGS, result.stdout.splitlines()):
        line = line.strip()
        if line.startswith("{") and line.endswith("}"):
            line = line[1:-1]
        values[name] = line
    return values


# The floorplan script calls layout commands, so its sizes and pin layers are
# read from its text.
def read_floorplan(path):
    text = open(path).read()
    values = {}
    for name in ("core_width", "core_height"):
        match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", text, re.M)
        values[name] = float(match.group(1)) if match else None
    values["pin_layers"] = sorted(set(re.findall(r"place_pin\b.*?-layer\s+(\S+)", text)))
    values["tap_distance_used"] = "-distance $tap_distance" in text
    return values


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None}
                elif macro and words[:1] == ["CLASS"]:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return cells


# ============================================================================
# DEF
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"die": die, "rows": [], "components": [], "pins": {}, "blockages": 0, "special_layers": set()}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)",
                             text, re.M):
        site, x, y, count, step = match.groups()
        design["rows"].append({"site": site, "x": float(x) / units, "y": float(y) / units,
                               "count": int(count), "step": float(step) / units})

    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest)
        design["components"].append({
            "name": name, "master": master,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        })

    for entry in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)", entry)
        if not match or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    design["blockages"] = len(section(text, "BLOCKAGES"))

    for entry in section(text, "SPECIALNETS"):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s", entry):
            design["special_layers"].add(layer)
    return design


def read_chains(path):
    chains = {}
    members = defaultdict(int)
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": 0}
            elif current is not None and line.strip():
                chains[current]["flops"] += 1
                members[line.split()[1]] += 1
    return chains, members


# ============================================================================
# Checks
# ============================================================================

def check_core(design, floorplan, settings, cells, fail):
    rows = design["rows"]
    if not rows:
        fail.append("core: the design has no rows")
        return 0.0
    site_height = min(abs(b["y"] - a["y"]) for a, b in zip(rows, rows[1:])) if len(rows) > 1 else 0.27
    width = max(r["x"] + r["count"] * r["step"] for r in rows) - min(r["x"] for r in rows)
    height = max(r["y"] for r in rows) + site_height - min(r["y"] for r in rows)
    for name, value in (("core_width", width), ("core_height", height)):
        if floorplan[name] is None:
            fail.append(f"core: no {name} in the floorplan script")
        elif abs(floorplan[name] - value) > 0.06:
            fail.append(f"core: {name} {value:.3f} um, the floorplan script gives {floorplan[name]}")

    target = float(settings["target_utilization"])
    if abs(target - SPEC_UTILIZATION) > 1e-6:
        fail.append(f"utilization: the settings aim at {target}, the specification at {SPEC_UTILIZATION}")

    used, missing = 0.0, set()
    for component in design["components"]:
        cell = cells.get(component["master"])
        if cell is None or cell["size"] is None:
            missing.add(component["master"])
            continue
        if cell["class"] and cell["class"].startswith("CORE SPACER"):
            continue
        used += cell["size"][0] * cell["size"][1]
    if missing:
        fail.append(f"utilization: no LEF size for {len(missing)} masters, first {sorted(missing)[0]}")
    utilization = used / (width * height)
    if not SPEC_UTILIZATION - UTILIZATION_BELOW <= utilization <= SPEC_UTILIZATION + UTILIZATION_ABOVE:
        fail.append(f"utilization: {utilization:.3f} of the core, target {SPEC_UTILIZATION} "
                    f"(-{UTILIZATION_BELOW} to +{UTILIZATION_ABOVE} before the clock tree)")
    return utilization


def check_macros(design, cells, fail):
    blocks = [c["name"] for c in design["components"]
              if cells.get(c["master"], {}).get("class", "") and cells[c["master"]]["class"].startswith("BLOCK")]
    unknown = [c["name"] for c in design["components"] if c["master"] not in cells]
    if blocks:
        fail.append(f"macros: {len(blocks)} macros in the core, first {blocks[0]}")
    if unknown:
        fail.append(f"macros: {len(unknown)} instances of masters that no cell LEF holds, first {unknown[0]}")
    if design["blockages"]:
        fail.append(f"macros: {design['blockages']} blockages, the tile holds no keep-out")


def check_pins(design, floorplan, fail):
    y0 = design["die"][1]
    if not design["pins"]:
        fail.append("pins: the design has no signal pins")
    if floorplan["pin_layers"] != [SPEC_PIN_LAYER]:
        fail.append(f"pins: the floorplan script places pins on {floorplan['pin_layers']}, not {SPEC_PIN_LAYER} alone")
    off_edge = [name for name, pin in design["pins"].items() if pin["y"] is None or abs(pin["y"] - y0) > 0.5]
    off_layer = [name for name, pin in design["pins"].items() if pin["layer"] != SPEC_PIN_LAYER]
    if off_edge:
        fail.append(f"pins: {len(off_edge)} pins are not on the south edge, first {off_edge[0]}")
    if off_layer:
        fail.append(f"pins: {len(off_layer)} pins are not on {SPEC_PIN_LAYER}, first {off_layer[0]}")


def check_layers(design, settings, fail):
    for name in ("min_route_layer", "max_route_layer", "clock_route_layer"):
        number = layer_number(settings[name])
        if number is None or number > SPEC_TOP_LAYER:
            fail.append(f"routing layers: {name} is {settings[name]}, above M{SPEC_TOP_LAYER}")
    above = sorted(layer for layer in design["special_layers"] if layer_number(layer) > SPEC_TOP_LAYER)
    if above:
        fail.append(f"routing layers: supply wires on {', '.join(above)}")


def check_taps(design, settings, floorplan, cells, fail):
    distance = float(settings["tap_distance"])
    if not floorplan["tap_distance_used"]:
        fail.append("taps: the floorplan script does not place taps at tap_distance")
    taps = defaultdict(list)
    for component in design["components"]:
        if cells.get(component["master"], {}).get("class") == "CORE WELLTAP" and component["x"] is not None:
            taps[round(component["y"], 3)].append(component["x"])
    worst, bare = 0.0, 0
    for row in design["rows"]:
        xs = sorted(taps.get(round(row["y"], 3), []))
        if not xs:
            bare += 1
            continue
        end = row["x"] + row["count"] * row["step"]
        gaps = [b - a for a, b in zip(xs, xs[1:])] + [xs[0] - row["x"], end - xs[-1]]
        worst = max(worst, max(gaps))
    if bare:
        fail.append(f"taps: {bare} rows hold no tap")
    # Taps alternate between neighbouring rows, so a row's own taps lie up to
    # twice the distance apart and a cell's nearest tap is within the distance.
    if worst > 2 * distance + 0.5:
        fail.append(f"taps: taps {worst:.2f} um apart in one row, the settings give {distance} um")
    return worst


def check_scan(design, settings, chains, members, fail):
    wanted = settings["scan_chains"].split()
    if wanted != ["pix_clk", str(SPEC_SCAN_CHAINS)]:
        fail.append(f"scan: the settings give chains {settings['scan_chains']}, expected pix_clk {SPEC_SCAN_CHAINS}")
    if len(chains) != SPEC_SCAN_CHAINS:
        fail.append(f"scan: {len(chains)} chains, expected {SPEC_SCAN_CHAINS}")
    if not chains:
        return []
    lengths = [chain["length"] for chain in chains.values()]
    for index, chain in sorted(chains.items()):
        if chain["flops"] != chain["length"]:
            fail.append(f"scan: chain {index} lists {chain['flops']} flops, its header says {chain['length']}")
        if chain["clock"] != "pix_clk":
            fail.append(f"scan: chain {index} is clocked by {chain['clock']}")
    if max(lengths) - min(lengths) > 1:
        fail.append(f"scan: chains hold {min(lengths)} to {max(lengths)} flops, not balanced within one")
    twice = [name for name, count in members.items() if count > 1]
    if twice:
        fail.append(f"scan: {len(twice)} flops stand on more than one chain, first {twice[0]}")
    flops = {c["name"] for c in design["components"] if c["master"].startswith("SDF")}
    listed = set(members)
    if flops != listed:
        fail.append(f"scan: {len(flops - listed)} scan flops on no chain and "
                    f"{len(listed - flops)} chain entries that are no scan flop")
    return lengths


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="chain listing of the scan stitch")
    parser.add_argument("--setup", default="flow/render_tile/setup.tcl")
    parser.add_argument("--floorplan", default="flow/render_tile/floorplan.tcl")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    floorplan = read_floorplan(args.floorplan)
    cells = read_lef_cells(args.lef)
    design = read_def(args.def_file)
    chains, members = read_chains(args.chains)
    fail = []

    utilization = check_core(design, floorplan, settings, cells, fail)
    check_macros(design, cells, fail)
    check_pins(design, floorplan, fail)
    check_layers(design, settings, fail)
    tap_gap = check_taps(design, settings, floorplan, cells, fail)
    lengths = check_scan(design, settings, chains, members, fail)

    print(f"check_tile_floorplan: utilization {utilization:.3f}, {len(design['pins'])} signal pins, "
          f"widest tap gap {tap_gap:.2f} um, chains {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for item in fail:
        print(f"FAIL {item}")
    if fail:
        print(f"check_tile_floorplan: {len(fail)} failures")
        sys.exit(1)
    print("check_tile_floorplan: pass")


if __name__ == "__main__":
    main()
