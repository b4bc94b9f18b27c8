#!/usr/bin/env python3
# ============================================================================
# check_tile_floorplan.py : holds the placed tile to its floorplan and scan
# ============================================================================

import argparse
import math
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
            "clock_route_layer", "scan_chains", "spare_islands", "spare_max_distance", "spare_bare_areas"]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ============================================================================
# Settings
# ============================================================================

def read_settings(setup):
    script = (f"source {{{setup}}}\n"
              + "".join(f"puts [regsub -all {{\\s+}} [list [set {name}]] {{ }}]\n" for name in SETTINGS))
    # tclsh goes on past an error in a script on its standard input, so the
    # script is passed as a file.
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != len(SETTINGS):
        sys.exit(f"check_tile_floorplan: cannot read {setup}: {result.stderr.strip()}")
    values = {}
    for name, line in zip(SETTINGS, lines):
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
        macro, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    cells[macro] = {"class": None, "size": None, "pins": {}}
                elif not macro:
                    continue
                elif words[:1] == ["CLASS"] and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif len(words) >= 4 and words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                    cells[macro]["pins"][pin][words[0].lower()] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None
    return cells


# Buffers and inverters: cells with exactly one signal input and one output.
# A clock pin counts as an input, so a flop is never one.
def repeaters(cells):
    found = {}
    for macro, cell in cells.items():
        signal = {name: pin["direction"] for name, pin in cell["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND")}
        inputs = [name for name, direction in signal.items() if direction == "INPUT"]
        outputs = [name for name, direction in signal.items() if direction == "OUTPUT"]
        if len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
            found[macro] = (inputs[0], outputs[0])
    return found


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
    design = {"die": die, "rows": [], "components": [], "pins": {}, "blockages": 0, "keep_outs": [],
              "nets": {}, "special_layers": set()}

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
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
        }

    blockages = section(text, "BLOCKAGES")
    design["blockages"] = len(blockages)
    for entry in blockages:
        if not re.match(r"-\s+PLACEMENT", entry):
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            design["keep_outs"].append([float(v) / units for v in rect.groups()])

    for entry in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            terms = match.group(2).split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terms)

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
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": 0, "names": []}
            elif current is not None and line.strip():
                name = line.split()[1]
                chains[current]["flops"] += 1
                chains[current]["names"].append(name)
                members[name] += 1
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
    spares = sorted(name for name in members if name.startswith("spare_"))
    if spares:
        fail.append(f"scan: {len(spares)} spare flops stand on chains of the chain report, first {spares[0]}")
    flops = {c["name"] for c in design["components"] if c["master"].startswith("SDF") and not c["name"].startswith("spare_")}
    listed = set(members) - set(spares)
    if flops != listed:
        fail.append(f"scan: {len(flops - listed)} scan flops on no chain and "
                    f"{len(listed - flops)} chain entries that are no scan flop")
    return lengths


# The chains as the layout connects them, from each scan_in port through
# the flops' SI and QN pins and any buffers and inverters between, to the
# scan_out port of the same number. A flop's output also feeds its logic,
# so a link on the net itself comes before one behind a repeater.
def trace_layout_chains(design, cells, chains, fail):
    components = {c["name"]: c for c in design["components"]}
    nets, pin_net = design["nets"], design["pin_net"]
    repeater_pins = repeaters(cells)

    def next_link(net, port):
        frontier, visited = [net], {net}
        while frontier:
            following = []
            for current in frontier:
                for c, p in nets.get(current, []):
                    if (c, p) == ("PIN", port):
                        return "end", None
                    if c in components and p == "SI" and components[c]["master"].startswith("SDF"):
                        return "link", c
            for current in frontier:
                for c, p in nets.get(current, []):
                    through = repeater_pins.get(components[c]["master"]) if c in components else None
                    after = pin_net.get((c, through[1])) if through and p == through[0] else None
                    if after and after not in visited:
                        visited.add(after)
                        following.append(after)
            frontier = following
        return "lost", None

    traced = defaultdict(list)
    for index in range(SPEC_SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        last, flops, seen = f"port scan_in[{index}]", [], set()
        while True:
            if net is None:
                fail.append(f"scan: chain {index} in the layout stops at {last}, which drives no net")
                break
            if net in seen:
                fail.append(f"scan: chain {index} in the layout loops back to net {net} after {last}")
                break
            seen.add(net)
            kind, flop = next_link(net, f"scan_out[{index}]")
            if kind == "end":
                break
            if kind == "lost":
                fail.append(f"scan: chain {index} in the layout is lost after {last}: net {net} leads to "
                            f"no scan input or scan_out[{index}]")
                break
            flops.append(flop)
            traced[flop].append(index)
            last = f"flop {flop}"
            net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))

        for flop in flops:
            if flop.startswith("spare_"):
                fail.append(f"scan: chain {index} in the layout passes spare flop {flop}")
        listed = chains.get(index, {}).get("names", [])
        if flops != listed:
            position = next((n for n, (a, b) in enumerate(zip(flops, listed)) if a != b), min(len(flops), len(listed)))
            found = flops[position] if position < len(flops) else "its end"
            wanted = listed[position] if position < len(listed) else "its end"
            fail.append(f"scan: chain {index} in the layout differs from the chain report at flop {position}: "
                        f"{found}, the report gives {wanted}")

    flops = [c["name"] for c in design["components"] if c["master"].startswith("SDF") and not c["name"].startswith("spare_")]
    untraced = [name for name in flops if not traced.get(name)]
    twice = [name for name in flops if len(traced.get(name, [])) > 1]
    if untraced:
        fail.append(f"scan: {len(untraced)} scan flops on no chain of the layout, first {untraced[0]}")
    if twice:
        fail.append(f"scan: {len(twice)} scan flops on more than one chain of the layout, first {twice[0]}")


# ============================================================================
# Spare islands
# ============================================================================

# Names of an island's cells: spare_iNN_KIND_N and the ties spare_iNN_tielo
# and spare_iNN_tiehi, which drive spare_iNN_lo and, once a change order has
# used the island, spare_iNN_hi. The top's check reads the same rules from
# here.
SPARE_NAME = re.compile(r"spare_i(\d{2,})_(?:(tielo|tiehi)|([a-z][a-z0-9]*)_(\d+))")
TIE_NET = re.compile(r"spare_i(\d{2,})_(lo|hi)")
SPARE_COMMON = ("spare_mix", "spare_tie_low", "spare_tie_high", "spare_clock_port", "row_height")

# An island packs 8.5 um of cells into two rows 4.3 um wide, and the
# legalizer spreads it a little. A cell farther than 6 um from its island's
# centroid has been moved apart.
SPARE_ISLAND_RADIUS = 6.0
SPARE_SAMPLE_STEP = 2.0

# common.tcl reads the layout tool's environment, so only its plain set
# commands of the spare settings are run. A line that tclsh cannot run, or
# an unbalanced command, stops the read.
READ_SPARE_SETTINGS = r"""
set file [open $path]
set text [read $file]
close $file

set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set\s+(\S+)\s} $command -> name] && $name in $names} {
    eval $command
  }
  set command ""
}
if {[string trim $command] ne ""} {
  error "$path: unbalanced command at the end of the file"
}

foreach name $names {
  if {$name ne "spare_mix"} {
    puts [list $name [set $name]]
    continue
  }
  foreach entry [split $spare_mix \n] {
    if {[string trim $entry] eq ""} {
      continue
    }
    if {[catch {llength $entry} words] || $words != 3} {
      error "spare_mix line '[string trim $entry]' is not a kind, master and count"
    }
    puts [list mix {*}$entry]
  }
}
"""


def read_spare_settings(path):
    script = f"set path {{{path}}}\nset names {{{' '.join(SPARE_COMMON)}}}\n" + READ_SPARE_SETTINGS
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"spares: cannot read {path}: {(result.stderr.strip().splitlines() or ['tclsh failed'])[0]}")
    spare = {"mix": []}
    for line in result.stdout.splitlines():
        mix = re.fullmatch(r"mix ([a-z][a-z0-9]*) (\w+) ([1-9]\d*)", line)
        value = re.fullmatch(r"(\w+) (\w+|\d+\.\d+)", line)
        if mix and mix.group(1) not in [kind for kind, _, _ in spare["mix"]] + ["tielo", "tiehi"]:
            spare["mix"].append((mix.group(1), mix.group(2), int(mix.group(3))))
        elif value and value.group(1) in SPARE_COMMON[1:] and value.group(1) not in spare:
            spare[value.group(1)] = value.group(2)
        else:
            sys.exit(f"spares: cannot parse '{line}' of the spare settings in {path}")
    if not spare["mix"] or len(spare) != len(SPARE_COMMON):
        sys.exit(f"spares: {path} lacks spare settings, read {sorted(spare)}")
    spare["row_height"] = float(spare["row_height"])
    return spare


def describe_terms(terms):
    names = [f"port {p}" if c == "PIN" else f"{c} {p}" for c, p in terms]
    more = f" and {len(names) - 4} more" if len(names) > 4 else ""
    return ", ".join(names[:4]) + more


# The net's root: the port it comes from through buffers, inverters and
# clock gates, or None and the cell or fault where the trace stops
def clock_root(net, layout, cells, repeater_pins):
    components, pin_net = layout["components"], layout["pin_net"]
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = []
        for c, p in layout["nets"].get(net, []):
            if c == "PIN":
                if layout["ports"].get(p) == "INPUT":
                    drivers.append((c, p))
            elif c in components:
                pin = cells.get(components[c]["master"], {}).get("pins", {}).get(p, {})
                if pin.get("direction") == "OUTPUT":
                    drivers.append((c, p))
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        c, p = drivers[0]
        if c == "PIN":
            return p, None
        master = components[c]["master"]
        if master.startswith("ICG") and p == "GCLK":
            net = pin_net.get((c, "CLK"))
        elif repeater_pins.get(master, (None, None))[1] == p:
            net = pin_net.get((c, repeater_pins[master][0]))
        else:
            return None, f"net {net} is driven by {c} ({master})"
    return None, "the trace ends on an open input" if net is None else f"the trace loops at net {net}"


def open_spans(start, end, blocked):
    spans = []
    for low, high in blocked:
        if high <= start or low >= end:
            continue
        if low > start:
            spans.append((start, low))
        start = max(start, high)
    if start < end:
        spans.append((start, end))
    return spans


# Every row is sampled along its centre line, at both ends of each open span
# and at most SPARE_SAMPLE_STEP apart between them. Returns the worst
# distance, its point and the island nearest to it.
def spread(rows, keep_outs, centres, bare=()):
    lines = defaultdict(list)
    for x0, y0, x1, y1 in rows:
        if any(bx0 <= x0 + 1e-6 and x1 <= bx1 + 1e-6 and by0 <= y0 + 1e-6 and y1 <= by1 + 1e-6
               for bx0, by0, bx1, by1 in bare):
            continue
        lines[round((y0 + y1) / 2, 4)].append((x0, x1))
    worst = (0.0, None, None)
    for y, spans in sorted(lines.items()):
        blocked = sorted((box[0], box[2]) for box in keep_outs if box[1] < y < box[3])
        order = sorted(centres.items(), key=lambda item: abs(item[1][1] - y))
        for x0, x1 in spans:
            for start, end in open_spans(x0, x1, blocked):
                steps = max(1, math.ceil((end - start) / SPARE_SAMPLE_STEP))
                for step in range(steps + 1):
                    x = start + (end - start) * step / steps
                    nearest, island = math.inf, None
                    for index, (cx, cy) in order:
                        if abs(cy - y) >= nearest:
                            break
                        distance = math.hypot(cx - x, cy - y)
                        if distance < nearest:
                            nearest, island = distance, index
                    if nearest > worst[0]:
                        worst = (nearest, (x, y), island)
    return worst


# Areas whose rows get no island, as {x0 y0 x1 y1} boxes in um. A row counts
# as bare only if it lies wholly inside one.
def bare_areas(text):
    boxes = re.findall(r"\{([^{}]*)\}", text)
    if re.sub(r"\{[^{}]*\}", "", text).strip():
        sys.exit(f"check_floorplan: cannot read spare_bare_areas '{text}'")
    result = []
    for box in boxes:
        values = box.split()
        if len(values) != 4:
            sys.exit(f"check_floorplan: cannot read spare_bare_areas box '{box}'")
        result.append(tuple(float(value) for value in values))
    return result


# Rows of the used-spare list against the layout. Returns the names that
# stand in the layout as the rows give them.
def check_used_names(used, components, fail):
    problems, taken, seen = [], set(), set()
    if not used:
        fail("spares", "the used-spare list names no spare")
    for row in used:
        name = row["spare"]
        where = f"used-spare row {row['line']} ({name})"
        match = SPARE_NAME.fullmatch(name)
        if name in seen:
            problems.append(f"{where} names the spare a second time")
            continue
        seen.add(name)
        if name not in components:
            problems.append(f"{where} names a spare that is not in the layout")
        elif not match:
            problems.append(f"{where} names no cell of a spare island")
        elif match.group(2):
            problems.append(f"{where} names the island's {match.group(2)} cell, which is no spare")
        elif row["island"] != f"spare_i{match.group(1)}" or row["kind"] != match.group(3):
            problems.append(f"{where} gives {row['kind']} of {row['island']}, "
                            f"the layout holds {match.group(3)} of spare_i{match.group(1)}")
        else:
            taken.add(name)
    report(fail, "spares", problems)
    return taken


def net_drivers(net, layout, cells):
    drivers = []
    for c, p in layout["nets"].get(net, []):
        if c == "PIN":
            if layout["ports"].get(p) == "INPUT":
                drivers.append((c, p))
        elif c in layout["components"]:
            pin = cells.get(layout["components"][c]["master"], {}).get("pins", {}).get(p, {})
            if pin.get("direction") == "OUTPUT":
                drivers.append((c, p))
    return drivers


# A used spare drives a net that reaches beyond it, has every input on a
# driven net, and takes a constant only from its own island's ties.
def used_spare_pins(name, pins, ties, layout, cells, spare):
    components = layout["components"]
    tie_masters = (spare["spare_tie_low"], spare["spare_tie_high"])
    problems = []
    for pin, info in sorted(pins.items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = layout["pin_net"].get((name, pin))
        drivers = net_drivers(net, layout, cells) if net else []
        if info["direction"] == "INPUT":
            tie = net and (TIE_NET.fullmatch(net)
                           or any(c != "PIN" and components[c]["master"] in tie_masters for c, _ in drivers))
            if net is None:
                problems.append(f"{name} {pin} is open, and the change order uses {name}")
            elif not drivers:
                problems.append(f"{name} {pin} is on {net}, which nothing drives")
            elif tie and net not in ties:
                problems.append(f"{name} {pin} is on the tie net {net}, not on {ties[0]} or {ties[1]}")
        elif info["direction"] == "OUTPUT":
            others = [term for term in layout["nets"].get(net, []) if term != (name, pin)]
            rivals = [term for term in drivers if term != (name, pin)]
            if not others:
                problems.append(f"{name} {pin} is open, and the change order uses {name}")
            elif rivals:
                problems.append(f"{name} {pin} shares {net} with the driver {describe_terms(rivals)}")
    return problems


# The island's tie-high net that a change order adds: driven by the island's
# TIEHI alone and reaching only the island's cells
def tie_high_net(index, members, layout, cells):
    net = f"spare_i{index}_hi"
    tie = f"spare_i{index}_tiehi"
    problems = []
    drivers = net_drivers(net, layout, cells)
    if [c for c, _ in drivers] != [tie]:
        found = describe_terms(drivers) if drivers else "nothing"
        problems.append(f"{net} is driven by {found}, not by {tie} alone")
    foreign = [(c, p) for c, p in layout["nets"][net] if c not in members]
    if foreign:
        problems.append(f"{net} also reaches {describe_terms(foreign)}, outside the island")
    return problems


def report(fail, group, problems, limit=5):
    for message in problems[:limit]:
        fail(group, message)
    if len(problems) > limit:
        fail(group, f"{len(problems) - limit} more like the above")


# layout: components {name: {master, x, y}}, nets {net: [(cell, pin)]},
# pin_net {(cell, pin): net}, ports {name: direction}, rows and keep_outs
# as boxes in um. cells: {master: {size, pins}}. used: None, or the rows of
# a change order's used-spare list as {spare, island, kind, line}.
def check_spares(layout, cells, spare, settings, repeater_pins, fail, used=None):
    components, nets, pin_net = layout["components"], layout["nets"], layout["pin_net"]

    # Islands by name
    islands, strays = defaultdict(dict), []
    for name in components:
        if name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if match:
                islands[match.group(1)][name] = match.group(2) or match.group(3)
            else:
                strays.append(name)
    if strays:
        fail("spares", f"{len(strays)} cells named spare_ fit no island's names, first {sorted(strays)[0]}")
    if not islands:
        fail("spares", "no spare island in the layout")
        return "no islands"

    # Mix of each island
    wanted = {kind: (master, count) for kind, master, count in spare["mix"]}
    wanted["tielo"] = (spare["spare_tie_low"], 1)
    wanted["tiehi"] = (spare["spare_tie_high"], 1)
    mix = []
    for index, members in sorted(islands.items()):
        kinds = defaultdict(list)
        for name, kind in members.items():
            kinds[kind].append(name)
        for kind in sorted(set(kinds) | set(wanted)):
            if kind not in wanted:
                mix.append(f"spare_i{index} holds {len(kinds[kind])} of kind {kind}, which the mix does not name")
                continue
            master, count = wanted[kind]
            if len(kinds[kind]) != count:
                mix.append(f"spare_i{index} holds {len(kinds[kind])} {kind}, the mix gives {count}")
            for name in sorted(kinds[kind]):
                if components[name]["master"] != master:
                    mix.append(f"{name} is {components[name]['master']}, the mix gives {master}")
    report(fail, "spares", mix)

    # Island count
    expected = int(settings["spare_islands"])
    if len(islands) != expected:
        missing = [f"spare_i{n:02d}" for n in range(expected) if f"{n:02d}" not in islands]
        extra = sorted(f"spare_i{index}" for index in islands if int(index) >= expected)
        detail = "".join(f", {label} {' '.join(names[:6])}" for label, names in (("missing", missing), ("beyond", extra)) if names)
        fail("spares", f"{len(islands)} islands in the layout, the settings give {expected}{detail}")

    # Cells close to their island's centre
    centres, widest, scattered = {}, 0.0, []
    for index, members in sorted(islands.items()):
        points = {}
        for name in members:
            component = components[name]
            size = cells.get(component["master"], {}).get("size")
            if component["x"] is None or size is None:
                scattered.append(f"{name} is not placed or its master has no LEF size")
                continue
            points[name] = (component["x"] + size[0] / 2, component["y"] + size[1] / 2)
        if not points:
            continue
        cx = sum(x for x, _ in points.values()) / len(points)
        cy = sum(y for _, y in points.values()) / len(points)
        centres[index] = (cx, cy)
        for name, (x, y) in sorted(points.items()):
            distance = math.hypot(x - cx, y - cy)
            widest = max(widest, distance)
            if distance > SPARE_ISLAND_RADIUS:
                scattered.append(f"{name} lies {distance:.2f} um from the centre of spare_i{index} "
                                 f"({cx:.2f}, {cy:.2f}), limit {SPARE_ISLAND_RADIUS} um")
    report(fail, "spares", scattered)

    # Spread over the placeable rows
    limit = float(settings["spare_max_distance"])
    bare = bare_areas(settings["spare_bare_areas"])
    distance, point, island = spread(layout["rows"], layout["keep_outs"], centres, bare) if centres else (0.0, None, None)
    if point is None:
        fail("spares", "no placeable row to measure the spread on")
    elif distance > limit:
        fail("spares", f"spread: the placeable point ({point[0]:.2f}, {point[1]:.2f}) lies {distance:.2f} um "
                       f"from the nearest island centre (spare_i{island}), limit {limit} um")

    # Spares taken by a change order
    taken = check_used_names(used, components, fail) if used is not None else set()

    # Inputs on the island's own tie-low net, flop clocks on the clock port's
    # tree, outputs open
    port = spare["spare_clock_port"]
    inputs, clocks, outputs, wired, highs = [], [], [], [], []
    for index, members in sorted(islands.items()):
        low = f"spare_i{index}_lo"
        high = f"spare_i{index}_hi"
        for name in sorted(members):
            master = components[name]["master"]
            pins = cells.get(master, {}).get("pins")
            if not pins:
                inputs.append(f"{name}: no LEF pins for {master}")
                continue
            if name in taken:
                wired += used_spare_pins(name, pins, (low, high), layout, cells, spare)
                continue
            for pin, info in sorted(pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT" and (info["use"] == "CLOCK" or pin == "CLK"):
                    root, problem = clock_root(net, layout, cells, repeater_pins)
                    if root != port:
                        source = f"which comes from port {root}" if root else problem
                        clocks.append(f"{name} {pin} is on {net or 'no net'}, {source}, not from port {port}")
                elif info["direction"] == "INPUT" and net != low:
                    inputs.append(f"{name} {pin} is on {net or 'no net'}, not on {low}")
                elif info["direction"] == "OUTPUT" and members[name] == "tielo":
                    if net != low:
                        outputs.append(f"{name} {pin} drives {net or 'no net'}, not {low}")
                elif info["direction"] == "OUTPUT" and members[name] == "tiehi" and used is not None and net == high:
                    continue
                elif info["direction"] == "OUTPUT":
                    others = [term for term in nets.get(net, []) if term != (name, pin)]
                    if others:
                        outputs.append(f"{name} {pin} is not open, it drives {describe_terms(others)}")
        foreign = [(c, p) for c, p in nets.get(low, []) if c not in members]
        if foreign:
            inputs.append(f"{low} also reaches {describe_terms(foreign)}, outside the island")
        if used is not None and high in nets:
            highs += tie_high_net(index, members, layout, cells)
    if used is not None:
        for net in sorted(nets):
            match = TIE_NET.fullmatch(net)
            if match and match.group(2) == "hi" and match.group(1) not in islands:
                highs.append(f"{net} belongs to no island of the layout")
    for problems in (inputs, clocks, outputs, wired, highs):
        report(fail, "spares", problems)

    cell_count = sum(len(members) for members in islands.values())
    where = f" at ({point[0]:.2f}, {point[1]:.2f})" if point else ""
    return (f"{len(islands)} islands, {cell_count} cells, widest island {widest:.2f} um, "
            f"worst spread {distance:.2f} um{where}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="chain listing of the scan stitch")
    parser.add_argument("--setup", default="flow/render_tile/setup.tcl")
    parser.add_argument("--common", default="flow/lib/common.tcl", help="flow settings with the spare mix")
    parser.add_argument("--floorplan", default="flow/render_tile/floorplan.tcl")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    spare = read_spare_settings(args.common)
    floorplan = read_floorplan(args.floorplan)
    cells = read_lef_cells(args.lef)
    design = read_def(args.def_file)
    design["pin_net"] = {term: net for net, terms in design["nets"].items() for term in terms}
    chains, members = read_chains(args.chains)
    fail = []

    utilization = check_core(design, floorplan, settings, cells, fail)
    check_macros(design, cells, fail)
    check_pins(design, floorplan, fail)
    check_layers(design, settings, fail)
    tap_gap = check_taps(design, settings, floorplan, cells, fail)
    lengths = check_scan(design, settings, chains, members, fail)
    trace_layout_chains(design, cells, chains, fail)

    layout = {
        "components": {c["name"]: c for c in design["components"]},
        "nets": design["nets"],
        "pin_net": design["pin_net"],
        "ports": {name: pin["direction"] for name, pin in design["pins"].items()},
        "rows": [(r["x"], r["y"], r["x"] + r["count"] * r["step"], r["y"] + spare["row_height"]) for r in design["rows"]],
        "keep_outs": design["keep_outs"] + [
            [c["x"], c["y"], c["x"] + cells[c["master"]]["size"][0], c["y"] + cells[c["master"]]["size"][1]]
            for c in design["components"]
            if c["x"] is not None and (cells.get(c["master"], {}).get("class") or "").startswith("BLOCK")
            and cells[c["master"]]["size"]],
    }
    spares = check_spares(layout, cells, spare, settings, repeaters(cells),
                          lambda group, message: fail.append(f"{group}: {message}"))

    print(f"check_tile_floorplan: utilization {utilization:.3f}, {len(design['pins'])} signal pins, "
          f"widest tap gap {tap_gap:.2f} um, chains {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    print(f"check_tile_floorplan: spares {spares}")
    for item in fail:
        print(f"FAIL {item}")
    if fail:
        print(f"check_tile_floorplan: {len(fail)} failures")
        sys.exit(1)
    print("check_tile_floorplan: pass")


if __name__ == "__main__":
    main()
