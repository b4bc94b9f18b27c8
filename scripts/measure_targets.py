#!/usr/bin/env python3
# ============================================================================
# measure_targets.py : targets that sign-off does not measure
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Limits
# ============================================================================

# The utilization target is read as 58% within one point either way, so that
# the tile is neither padded nor packed past the plan's sizing.
UTILIZATION        = 0.58
UTILIZATION_BAND   = 0.01
CHANNEL_MAX_UM     = 10.0
ASPECT             = 2.0
ASPECT_BAND        = 0.02
SLVT_MAX           = 0.35
LATENCY_MAX        = 31

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL_LINE     = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\?\S+).*?\(")
SPARE_CELL    = re.compile(r"spare_i\d+_")
AREA_FIGURES  = ("core_area", "cell_area", "spare_area", "spare_cells", "decap_cells")

rows = []


def row(target, level, value, limit, passed):
    rows.append([target, level, value, limit, "pass" if passed else "FAIL"])


def missing(target, level, cause):
    rows.append([target, level, "not read", cause, "FAIL"])


# ============================================================================
# Figures of the layout script
# ============================================================================

def read_figures(path):
    figures = {"sinks": defaultdict(list), "tiles": [], "pins": []}
    try:
        handle = open(path)
    except OSError:
        return None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                figures["die"] = [float(w) for w in words[1:]]
            elif words[0] in AREA_FIGURES and len(words) == 2:
                figures[words[0]] = float(words[1])
            elif words[0] == "tile" and len(words) == 6:
                figures["tiles"].append([float(w) for w in words[2:]])
            elif words[0] == "pin" and len(words) == 6:
                figures["pins"].append([float(w) for w in words[2:]])
            elif words[0] == "sink" and len(words) == 5:
                try:
                    figures["sinks"][(words[2], words[3])].append(float(words[4]))
                except ValueError:
                    figures.setdefault("unparsed", []).append(line.strip())
            else:
                figures.setdefault("unparsed", []).append(line.strip())
    return figures


def utilization(figures):
    if not figures or "core_area" not in figures or "cell_area" not in figures or figures["core_area"] <= 0:
        missing("utilization", "render_tile", "no core or cell area")
        return
    value = figures["cell_area"] / figures["core_area"]
    if all(key in figures for key in ("spare_area", "spare_cells", "decap_cells")):
        detail = (f"incl. {figures['spare_cells']:,.0f} spare cells, "
                  f"{100 * figures['spare_area'] / figures['core_area']:.1f} points; "
                  f"{figures['decap_cells']:,.0f} decap cells out")
    else:
        detail = "spare and decap cells not read"
    row("utilization, cells, taps and spares over core", "render_tile", f"{100 * value:.1f}% ({detail})",
        f"{100 * UTILIZATION:.0f}% +/- {100 * UTILIZATION_BAND:.0f}",
        abs(value - UTILIZATION) <= UTILIZATION_BAND + 1e-9)


# Gaps between neighbouring tiles: in a row, the space to the next tile east
# that overlaps it in y, and between rows, the space to the next tile north.
def channels(figures):
    tiles = figures["tiles"] if figures else []
    if len(tiles) != 16:
        missing("channels between tiles", "render_top", f"{len(tiles)} tiles placed, 16 expected")
        return
    gaps = []
    for x0, y0, x1, y1 in tiles:
        east = [a0 - x1 for a0, b0, a1, b1 in tiles if a0 >= x1 - 1e-6 and b0 < y1 and b1 > y0]
        north = [b0 - y1 for a0, b0, a1, b1 in tiles if b0 >= y1 - 1e-6 and a0 < x1 and a1 > x0]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    if not gaps:
        missing("channels between tiles", "render_top", "no neighbouring tiles")
        return
    row("widest channel between tiles", "render_top", f"{max(gaps):.2f} um ({min(gaps):.2f} narrowest)",
        f"{CHANNEL_MAX_UM:.0f} um", max(gaps) <= CHANNEL_MAX_UM + 1e-6)


def outline(figures):
    if not figures or "die" not in figures:
        missing("outline", "render_top", "no die area")
        return
    x0, y0, x1, y1 = figures["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    row("outline aspect, width over height", "render_top", f"{aspect:.3f} ({width:.1f} x {height:.1f} um)",
        f"{ASPECT:.1f} +/- {ASPECT_BAND}", abs(aspect - ASPECT) <= ASPECT_BAND)

    pins = figures["pins"]
    south = [pin for pin in pins if pin[1] <= y0 + 1e-3]
    row("long side south, pixel outputs on it", "render_top", f"{len(south)} of {len(pins)} out pins south",
        "width > height, all out pins south", width > height and pins and len(south) == len(pins))


# ============================================================================
# Thresholds
# ============================================================================

# Spare cells are placed cells of the level and count as such. Fill, tap and
# decap cells are physical only and are left out. A hardened tile in the
# top's netlist is no cell of the top.
def thresholds(level, path):
    target = "SLVT share of cells, fill, tap and decap out"
    counts = defaultdict(int)
    spares = 0
    try:
        handle = open(path)
    except OSError:
        missing(target, level, f"no netlist {path}")
        return
    with handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                counts[match.group(2)] += 1
                spares += bool(SPARE_CELL.match(match.group(3).lstrip("\\")))
    total = sum(counts.values())
    if total == 0:
        missing(target, level, "no cells in the netlist")
        return
    share = counts["SL"] / total
    row(target, level, f"{100 * share:.1f}% ({counts['SL']:,} of {total:,} cells incl. {spares:,} spares)",
        f"{100 * SLVT_MAX:.0f}%", share <= SLVT_MAX)


# ============================================================================
# Clock tree
# ============================================================================

# Insertion delay and skew over the sinks of each clock, at one corner. The
# top's tile pins are counted with the tile's own insertion delay added, so
# the figure spans the whole tree down to the tile's registers.
def clocks(level, corner, figures, tile_figures):
    if not figures or not figures["sinks"] or figures.get("unparsed"):
        missing(f"clock tree, {corner}", level, "no clock sinks read")
        return
    for clock in sorted({clock for clock, kind in figures["sinks"]}):
        arrivals = []
        sinks = sum(len(values) for (name, _), values in figures["sinks"].items() if name == clock)
        spares = len(figures["sinks"].get((clock, "spare"), []))
        for (name, kind), values in figures["sinks"].items():
            if name != clock:
                continue
            if kind != "tile":
                arrivals += values
                continue
            inner = []
            if tile_figures:
                inner = [value for kind in ("register", "spare")
                         for value in tile_figures["sinks"].get((clock, kind), [])]
            if not inner:
                missing(f"{clock} tree, {corner}", level, "no tile insertion delay at this corner")
                return
            arrivals += [value + min(inner) for value in values] + [value + max(inner) for value in values]
        low, high = min(arrivals), max(arrivals)
        row(f"{clock} insertion delay, {corner}", level,
            f"{low:.1f} to {high:.1f} ps ({sinks:,} sinks incl. {spares} spare flops)", "none, reported", True)
        row(f"{clock} skew, {corner}", level, f"{high - low:.1f} ps", "none, reported", True)


# ============================================================================
# Latency
# ============================================================================

def package_constants(path):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: str(values.get(m.group(1), m.group(1))),
                            expression)
        if re.fullmatch(r"[0-9+\-* ()]+", expression):
            values[name] = eval(expression)
    return values


def latency(log_paths, package):
    frozen = package_constants(package).get("RENDER_LATENCY")
    if frozen is None:
        missing("latency, pattern read to port register", "render_top", f"no RENDER_LATENCY in {package}")
        return
    figures = []
    for path in log_paths:
        try:
            text = open(path).read()
        except OSError:
            missing("latency, pattern read to port register", "render_top", f"no bench log {path}")
            return
        found = re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.M)
        if len(found) != 1:
            missing("latency, pattern read to port register", "render_top",
                    f"{len(found)} latency figures in {path}")
            return
        figures.append(int(found[0]))
    if not figures:
        missing("latency, pattern read to port register", "render_top", "no bench log given")
        return
    value = figures[0]
    row("latency, pattern read to port register", "render_top",
        f"{value} cycles on all 16 lanes", f"= {frozen} (RENDER_LATENCY), <= {LATENCY_MAX}",
        all(figure == frozen for figure in figures) and value <= LATENCY_MAX)


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Measure the targets that sign-off leaves to the project.")
    parser.add_argument("--tile", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--latency-log", action="append", default=[])
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    tile = dict(zip(("slow", "fast"), (read_figures(path) for path in args.tile)))
    top = dict(zip(("slow", "fast"), (read_figures(path) for path in args.top)))

    utilization(tile["slow"])
    channels(top["slow"])
    outline(top["slow"])
    thresholds("render_tile", args.tile_netlist)
    thresholds("render_top", args.top_netlist)
    for corner in ("slow", "fast"):
        clocks("render_tile", corner, tile[corner], None)
        clocks("render_top", corner, top[corner], tile[corner])
    latency(args.latency_log, args.package)

    header = ["Target", "Level", "Measured", "Limit", "Result"]
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    for line in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    failed = sum(1 for r in rows if r[-1] == "FAIL")
    print(f"MEASURE TARGETS {'FAIL' if failed else 'PASS'}: {len(rows) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
