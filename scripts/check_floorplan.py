#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed top to its floorplan and scan
# ============================================================================

import argparse
import csv
import re
import subprocess
import sys
from collections import defaultdict

from check_tile_floorplan import SPARE_NAME, check_spares, read_spare_settings

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
SETTINGS = ["die_width", "die_height", "aspect_target", "aspect_tolerance", "tile_master", "tile_columns",
            "tile_rows", "tile_index_regexp", "tile_halo", "pattern_master", "curve_master", "sram_port_regexp",
            "sram_halo", "pin_order_file", "min_route_layer", "max_route_layer", "tile_blocked_layers",
            "max_utilization", "scan_tile_chains", "scan_pixel_chains", "scan_ring_chains", "scan_max_length",
            "tile_chain_length", "sync_first_pattern", "strip_height", "spare_islands", "spare_max_distance", "spare_bare_areas",
            "ring_node_pattern", "ring_region_width", "output_band_height"]
USED_COLUMNS = ["spare", "island", "kind", "port", "gate", "role", "distance_um"]
SPEC_CHANNEL = 10.0
SPEC_TOP_LAYER = "M7"
SPEC_SUPPLY_LAYERS = {"M8", "M9"}
TILE_SCAN_CHAINS = 8


class Failures:
    def __init__(self):
        self.items = []

    def add(self, group, message):
        self.items.append(f"{group}: {message}")


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts [regsub -all {{\\s+}} [list [set {name}]] {{ }}]\n" for name in SETTINGS)
    # tclsh goes on past an error in a script on its standard input, so the
    # script is passed as a file.
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != len(SETTINGS):
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    values = {}
    for name, line in zip(SETTINGS, lines):
        line = line.strip()
        if line.startswith("{") and line.endswith("}"):
            line = line[1:-1]
        values[name] = line
    return values


# The change order's list of the spares it used, one tab-separated row each
def read_used(path, fail):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read the used-spare list {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        fail.add("spares", f"{path} does not begin with the header {' '.join(USED_COLUMNS)}")
        return []
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(USED_COLUMNS) or not all(fields) or not fields[3].isdigit()
                or not re.fullmatch(r"\d+(\.\d+)?", fields[6])):
            fail.add("spares", f"{path} line {number} cannot be parsed: '{line}'")
            continue
        rows.append({"spare": fields[0], "island": fields[1], "kind": fields[2], "line": number})
    return rows


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif not macro:
                    continue
                elif len(words) >= 4 and words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                    pins[macro][pin][words[0].lower()] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, pins


# Buffers and inverters are found as the cells with exactly one input and one
# output besides supplies, because repair can size a chain inverter into
# another family (CKINVDC) that no list of names would hold. Clock pins count
# as inputs, so a flop or latch is never one.
def repeaters(pins):
    found = {}
    for macro, macro_pins in pins.items():
        signal = {name: pin["direction"] for name, pin in macro_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        inputs = [name for name, direction in signal.items() if direction == "INPUT"]
        outputs = [name for name, direction in signal.items() if direction == "OUTPUT"]
        if len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
            found[macro] = (inputs[0], outputs[0])
    return found


# ============================================================================
# DEF reader
# ============================================================================

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(m.group(1)) / units, float(m.group(2)) / units, m.group(3), int(m.group(4)), float(m.group(5)) / units)
                      for m in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)", text, re.M)]

    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }

    for entry in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        pin = {"layer": None, "x": None, "y": None}
        if layer and place:
            x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
            pin = {"layer": layer.group(1),
                   "x": float(place.group(2)) / units + (x0 + x1) / 2,
                   "y": float(place.group(3)) / units + (y0 + y1) / 2}
        pin["direction"] = direction.group(1) if direction else None
        design["pins"][match.group(1).replace("\\", "")] = pin

    for entry in statements(text, "BLOCKAGES"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        for rect in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            box = [float(v) / units for v in rect.groups()]
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else "OTHER")
            design["blockages"].append((kind, box))

    for entry in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name.replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]

    # Supply layers by their straps. Via stacks leave short pads on the layers
    # between, which are not counted.
    wire = re.compile(r"(?:NEW|ROUTED|FIXED|COVER)\s+(M\d+)\s+\d+(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                      r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for entry in statements(text, "SPECIALNETS"):
        for match in wire.finditer(entry):
            points = [match.group(i) for i in range(2, 6)]
            x0, y0 = float(points[0]), float(points[1])
            x1 = x0 if points[2] == "*" else float(points[2])
            y1 = y0 if points[3] == "*" else float(points[3])
            if abs(x1 - x0) + abs(y1 - y0) > 2.0 * units:
                design["special_layers"].add(match.group(1))
    return design


# ============================================================================
# Checks
# ============================================================================

def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_outline(design, settings, fail):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if width <= height:
        fail.add("outline", f"die {width:.3f} x {height:.3f} um has its long side east-west, not south")
    ratio = width / height
    target = float(settings["aspect_target"])
    if abs(ratio - target) > float(settings["aspect_tolerance"]) * target:
        fail.add("outline", f"aspect ratio {ratio:.3f}, target {target} within {settings['aspect_tolerance']}")
    for key, value in (("die_width", width), ("die_height", height)):
        if abs(float(settings[key]) - value) > 0.002:
            fail.add("outline", f"{key} {value:.3f} um, the settings give {settings[key]}")
    return ratio


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_macros(design, settings, sizes, fail):
    tile_master = settings["tile_master"]
    tiles = {n: c for n, c in design["components"].items() if c["master"] == tile_master}
    srams = {n: c for n, c in design["components"].items() if c["master"] in (settings["pattern_master"], settings["curve_master"])}
    expected = int(settings["tile_columns"]) * int(settings["tile_rows"])
    if len(tiles) != expected:
        fail.add("macros", f"{len(tiles)} instances of {tile_master}, expected {expected}")
    if len(srams) != 8:
        fail.add("macros", f"{len(srams)} SRAMs, expected 8")

    for name, component in {**tiles, **srams}.items():
        if component["master"] not in sizes:
            fail.add("macros", f"no LEF size for {component['master']}")
            return {}, {}
        if component["status"] not in ("FIXED", "FIRM"):
            fail.add("macros", f"{name} is {component['status']}, not fixed")

    die = design["die"]
    quarter = (die[2] - die[0]) / 4
    for name, component in tiles.items():
        if ORIENT.get(component["orient"]) != "R0":
            fail.add("orientation", f"tile {name} is {ORIENT.get(component['orient'])}, expected R0 with its pins south")
        match = re.search(settings["tile_index_regexp"], name)
        if not match:
            fail.add("macros", f"no port and lane in tile name {name}")
            continue
        port, lane = int(match.group(1)), int(match.group(2))
        box = macro_box(component, sizes)
        centre = (box[0] + box[2]) / 2
        if not lane * quarter <= centre < (lane + 1) * quarter:
            fail.add("macros", f"tile {name} (lane {lane}) stands outside quarter {lane} of the die")
        rows = sorted({round(c["y"], 3) for c in tiles.values()})
        if rows and (component["y"] == rows[0]) != (port < 2):
            fail.add("macros", f"tile {name} (port {port}) is in the wrong row")

    pattern_master = settings["pattern_master"]
    for name, component in srams.items():
        wanted = "R0" if component["master"] == pattern_master else "MY"
        if ORIENT.get(component["orient"]) != wanted:
            fail.add("orientation", f"SRAM {name} is {ORIENT.get(component['orient'])}, expected {wanted} (upright, pins facing logic)")
        box = macro_box(component, sizes)
        if box[3] > float(settings["strip_height"]) + 0.002:
            fail.add("macros", f"SRAM {name} rises above the strip")
    return tiles, srams


def check_channels(tiles, sizes, fail):
    rows = defaultdict(list)
    for component in tiles.values():
        rows[round(component["y"], 3)].append(macro_box(component, sizes))
    worst = 0.0
    for y, boxes in rows.items():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            gap = right[0] - left[2]
            worst = max(worst, gap)
            if gap > SPEC_CHANNEL + 0.001 or gap < 0:
                fail.add("channels", f"tiles at x {left[0]:.3f} and {right[0]:.3f} (row y {y}) are {gap:.3f} um apart, limit {SPEC_CHANNEL}")
    ys = sorted(rows)
    for lower, upper in zip(ys, ys[1:]):
        gap = upper - max(box[3] for box in rows[lower])
        worst = max(worst, gap)
        if gap > SPEC_CHANNEL + 0.001 or gap < 0:
            fail.add("channels", f"tile rows at y {lower} and {upper} are {gap:.3f} um apart, limit {SPEC_CHANNEL}")
    return worst


def check_keepouts(design, settings, tiles, srams, sizes, fail):
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    for name, component in {**tiles, **srams}.items():
        halo = float(settings["tile_halo"] if name in tiles else settings["sram_halo"])
        box = macro_box(component, sizes)
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if not any(covers(b, ring) for b in placement):
            fail.add("keep-outs", f"no placement blockage covers {name} with its {halo} um halo")

    for name, component in tiles.items():
        box = macro_box(component, sizes)
        for layer in settings["tile_blocked_layers"].split():
            layer_boxes = [b for kind, b in design["blockages"] if kind == layer]
            if not any(overlap(b, box) >= 0.95 * (box[2] - box[0]) * (box[3] - box[1]) for b in layer_boxes):
                fail.add("keep-outs", f"tile {name} has no {layer} routing blockage over it")

    # Cells inside a macro's halo
    macros = [macro_box(c, sizes) for c in {**tiles, **srams}.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in tiles or name in srams or component["x"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        if any(overlap(cell, m) > 0 for m in macros):
            intruders += 1
    if intruders:
        fail.add("keep-outs", f"{intruders} cells overlap a macro")


def check_utilization(design, settings, tiles, srams, sizes, fail):
    macro_names = set(tiles) | set(srams)
    cell_area = 0.0
    missing = set()
    for name, component in design["components"].items():
        # Fill and decap cells stand in the space that utilization counts
        if name in macro_names or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        cell_area += width * height
    if missing:
        fail.add("utilization", f"no LEF size for {len(missing)} cell masters, first {sorted(missing)[0]}")
    row_area = sum(int(count) * step * 0.270 for _, _, count, _, step in design["rows"])
    if row_area <= 0:
        fail.add("utilization", "the design has no rows")
        return 0.0
    utilization = cell_area / row_area
    if utilization > float(settings["max_utilization"]):
        fail.add("utilization", f"{utilization:.3f} of the row area, limit {settings['max_utilization']}")
    return utilization


# The ring node's registers stand in its region at the west end of the strip,
# and each output port register in the south band of the quarter that holds
# its pin, as the floorplan's placement regions put them. A register is found
# from its pin through buffers and inverters: the floorplan finds it through
# at most two, and the port buffer and hold repair add up to fourteen more
# (ten on one path of release 1.3). Up to
# release 1.3 the scan swap emptied the regions, and nothing saw it.
def check_regions(design, settings, sizes, lef_pins, repeater_pins, fail):
    components = design["components"]
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    die_width = float(settings["die_width"])
    quarter = die_width / 4.0
    band = float(settings["output_band_height"])
    ring_box = [0.0, 0.0, float(settings["ring_region_width"]),
                float(settings["strip_height"]) - float(settings["tile_halo"])]

    def cell_box(name):
        component = components[name]
        if component["master"] not in sizes or component["x"] is None:
            return None
        width, height = sizes[component["master"]]
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    def outside(name, box):
        cell = cell_box(name)
        if cell is None:
            return f"{name} ({components[name]['master']}) has no place or no LEF size"
        if not covers(box, cell):
            return (f"{name} at ({cell[0]:.2f}, {cell[1]:.2f}) lies outside its region "
                    f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        return None

    ring_pattern = re.compile(fnmatch_regexp(settings["ring_node_pattern"]))
    ring = [n for n, c in components.items() if ring_pattern.fullmatch(n) and is_flop(c["master"])]
    if not ring:
        fail.add("regions", f"no ring node register matches {settings['ring_node_pattern']}")
    ring_out = [problem for problem in (outside(n, ring_box) for n in sorted(ring)) if problem]
    for problem in ring_out[:5]:
        fail.add("regions", f"ring node register {problem}")
    if len(ring_out) > 5:
        fail.add("regions", f"{len(ring_out)} of {len(ring)} ring node registers lie outside its region")

    def output_driver(net):
        for c, p in design["nets"].get(net, []):
            if c in components and lef_pins.get(components[c]["master"], {}).get(p, {}).get("direction") == "OUTPUT":
                return c
        return None

    def port_register(port):
        net = pin_net.get(("PIN", port))
        for _ in range(17):
            driver = output_driver(net) if net else None
            if driver is None:
                return None
            master = components[driver]["master"]
            if is_flop(master):
                return driver
            through = repeater_pins.get(master)
            if not through:
                return None
            net = pin_net.get((driver, through[0]))
        return None

    outputs = sorted(n for n, pin in design["pins"].items()
                     if re.match(r"out\d_", n) and pin["direction"] == "OUTPUT")
    band_out, missing = [], []
    for port in outputs:
        register = port_register(port)
        if register is None:
            missing.append(port)
            continue
        x = design["pins"][port]["x"]
        q = min(3, int(x / quarter)) if x is not None else 0
        problem = outside(register, [q * quarter, 0.0, (q + 1) * quarter, band])
        if problem:
            band_out.append(f"{problem} (port {port})")
    for port in missing[:5]:
        fail.add("regions", f"no output port register found behind {port}")
    if len(missing) > 5:
        fail.add("regions", f"no output port register found behind {len(missing)} of {len(outputs)} output ports")
    for problem in band_out[:5]:
        fail.add("regions", f"output port register {problem}")
    if len(band_out) > 5:
        fail.add("regions", f"{len(band_out)} of {len(outputs)} output port registers lie outside their band")
    return (f"{len(ring) - len(ring_out)} of {len(ring)} ring node registers in the region, "
            f"{len(outputs) - len(band_out) - len(missing)} of {len(outputs)} output port registers in their bands")


def fnmatch_regexp(pattern):
    return "".join(".*" if ch == "*" else "." if ch == "?" else re.escape(ch) for ch in pattern)


def check_pins(design, settings, fail):
    x0, y0, x1, y1 = design["die"]
    expected_edge = {}
    with open(settings["pin_order_file"]) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        expected_edge[row["pin"]] = row
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        row = expected_edge.get(name)
        if row is None:
            fail.add("pins", f"{name} is not in the pin-order file")
            continue
        if pin["layer"] is None:
            fail.add("pins", f"{name} is not placed")
            continue
        edge = ("S" if abs(pin["y"] - y0) < 1 else "N" if abs(pin["y"] - y1) < 1
                else "W" if abs(pin["x"] - x0) < 1 else "E" if abs(pin["x"] - x1) < 1 else "?")
        if edge != row["edge"]:
            fail.add("pins", f"{name} is on edge {edge}, the pin-order file puts it on {row['edge']}")
        if pin["layer"] != row["layer"]:
            fail.add("pins", f"{name} is on {pin['layer']}, the pin-order file gives {row['layer']}")
        offset = pin["x"] if edge in "SN" else pin["y"]
        if edge == row["edge"] and abs(offset - float(row["offset"])) > 0.05:
            fail.add("pins", f"{name} is at {offset:.3f} um, the pin-order file gives {row['offset']}")
        wanted = ("W" if name.startswith("ring") else "N" if name.startswith("scan") else "S")
        if edge != wanted:
            fail.add("pins", f"{name} must be on edge {wanted}, not {edge}")
    absent = [name for name in expected_edge if name not in design["pins"]]
    if absent:
        fail.add("pins", f"{len(absent)} pins of the pin-order file are no ports of the design, first {absent[0]}")


def check_layers(design, settings, fail):
    if settings["max_route_layer"] != SPEC_TOP_LAYER:
        fail.add("routing layers", f"top signal layer {settings['max_route_layer']}, the specification's is {SPEC_TOP_LAYER}")
    for layer in sorted(design["special_layers"]):
        number = int(layer[1:])
        if number in (6, 7):
            fail.add("routing layers", f"supply wires on {layer}, which is kept for signals crossing the tiles")
    if not SPEC_SUPPLY_LAYERS <= design["special_layers"]:
        fail.add("routing layers", f"no supply mesh on {', '.join(sorted(SPEC_SUPPLY_LAYERS - design['special_layers']))}")


# ============================================================================
# Scan chains
# ============================================================================

def is_flop(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", master) is not None


def trace_chains(design, settings, tiles, repeater_pins, fail):
    components = design["components"]
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net

    # A clock is traced back through the tree to its port. With the regions
    # in place the top's tree stood 22 cells deep (trial rg-1);
    # the trace gives up at 64.
    def clock_domain(component_name, depth=0):
        master = components[component_name]["master"]
        clock_pin = "CLK" if (is_flop(master) or master.startswith("ICG")) else "A"
        net = pin_net.get((component_name, clock_pin))
        if net is None or depth > 64:
            return None
        for c, p in design["nets"][net]:
            if c == "PIN":
                return p
        for c, p in design["nets"][net]:
            if c != "PIN" and p in ("Y", "GCLK"):
                return clock_domain(c, depth + 1)
        return None

    # The next link of a chain from a net: a scan input, a tile's chain or
    # the chain's output port, looked for first on the net and then behind
    # the buffers and inverters that repair put on it. A flop's output also
    # feeds its logic, so a link on the net itself comes first.
    def next_link(net, port):
        if net not in design["nets"]:
            return ("lost", None, None)
        frontier, visited = [net], {net}
        for _ in range(64):
            following = []
            for current in frontier:
                for c, p in design["nets"][current]:
                    if (c, p) == ("PIN", port):
                        return ("end", None, None)
                    if c == "PIN" or c not in components:
                        continue
                    if (is_flop(components[c]["master"]) and p == "SI") or (c in tiles and p.startswith("scan_in")):
                        return ("link", c, p)
            for current in frontier:
                for c, p in design["nets"][current]:
                    through = repeater_pins.get(components[c]["master"]) if c in components else None
                    if through and p == through[0]:
                        after = pin_net.get((c, through[1]))
                        if after and after not in visited:
                            visited.add(after)
                            following.append(after)
            frontier = following
        return ("lost", None, None)

    def describe_net(net):
        terms = [f"port {p}" if c == "PIN" else f"{c} {components[c]['master']}/{p}" if c in components else f"{c}/{p}"
                 for c, p in design["nets"].get(net, [])]
        more = f" and {len(terms) - 8} more" if len(terms) > 8 else ""
        return (", ".join(terms[:8]) + more) if terms else "nothing"

    low, high = (int(v) for v in settings["scan_tile_chains"].split())
    pixel = [int(v) for v in settings["scan_pixel_chains"].split()]
    ring = [int(v) for v in settings["scan_ring_chains"].split()]
    expected = ring[1] + 1
    ports = [name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
    if len(ports) != expected:
        fail.add("scan", f"{len(ports)} scan_in ports, expected {expected}")

    # Every chain that is not followed to its scan_out fails, with the net
    # where the trace stopped and the cells on it
    chains = {}
    traced = defaultdict(list)
    for index in range(expected):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        length, domains, last_flop, net, seen = 0, set(), None, start, set()
        tile_links = []
        ended = False
        last_link = f"port scan_in[{index}]"
        problem = None if start else f"starts at scan_in[{index}], which is on no net"
        while net:
            if net in seen:
                problem = f"loops back to net {net} after {last_link}"
                break
            seen.add(net)
            kind, c, p = next_link(net, f"scan_out[{index}]")
            if kind == "end":
                ended = True
                break
            if kind == "lost":
                problem = (f"is lost after {last_link}: net {net} leads to no scan input or scan_out[{index}] "
                           f"(on it {describe_net(net)})")
                break
            if c in tiles:
                tile_links.append((c, p))
                length += int(settings["tile_chain_length"])
                domains.add("pix_clk")
                exit_pin = p.replace("scan_in", "scan_out")
                last_link = f"tile {c} {exit_pin}"
                net = pin_net.get((c, exit_pin))
            else:
                length += 1
                domains.add(clock_domain(c))
                traced[c].append(index)
                last_flop = c
                last_link = f"flop {c}"
                net = pin_net.get((c, "QN")) or pin_net.get((c, "Q"))
            if net is None:
                problem = f"stops at {last_link}, which drives no net"
        if not ended:
            fail.add("scan", f"chain {index} {problem or 'is not traced'}")
        chains[index] = (length, domains, last_flop, ended, tile_links)

    for index, (length, domains, last_flop, ended, tile_links) in sorted(chains.items()):
        if not ended:
            continue
        # Chains of the tile range pass the two tile chains 2(c mod 4) and
        # 2(c mod 4) + 1 of one tile before their top flops, the others none.
        if low <= index <= high:
            first = 2 * (index % 4)
            wanted_links = [f"scan_in[{first}]", f"scan_in[{first + 1}]"]
            if [p for _, p in tile_links] != wanted_links or len({c for c, _ in tile_links}) != 1:
                fail.add("scan", f"chain {index} passes tile chains {tile_links}, expected {wanted_links} of one tile")
        elif tile_links:
            fail.add("scan", f"chain {index} passes tile chains, expected top flops only")
        if length == 0:
            fail.add("scan", f"chain {index} holds no flop")
        if length > int(settings["scan_max_length"]):
            fail.add("scan", f"chain {index} holds {length} flops, limit {settings['scan_max_length']}")
        if len(domains) != 1:
            fail.add("scan", f"chain {index} spans clock domains {sorted(str(d) for d in domains)}")
        wanted = "ring_clk" if ring[0] <= index <= ring[1] else "pix_clk"
        if domains and domains != {wanted}:
            fail.add("scan", f"chain {index} is clocked by {sorted(str(d) for d in domains)}, expected {wanted}")
        if last_flop and re.fullmatch(settings["sync_first_pattern"].replace("*", ".*"), last_flop):
            fail.add("scan", f"chain {index} ends on the synchronizer stage {last_flop}")

    # Spares on no chain, every other scan flop on exactly one
    for name, indices in sorted(traced.items()):
        if name.startswith("spare_"):
            fail.add("scan", f"chain {indices[0]} passes spare flop {name}")
    flops = [name for name, c in components.items() if c["master"].startswith("SDF") and not name.startswith("spare_")]
    untraced = [name for name in flops if not traced.get(name)]
    twice = [name for name in flops if len(traced.get(name, [])) > 1]
    if untraced:
        fail.add("scan", f"{len(untraced)} scan flops on no traced chain, first {untraced[0]}")
    if twice:
        fail.add("scan", f"{len(twice)} scan flops on more than one chain, first {twice[0]}")
    return chains


# ============================================================================
# Spare islands
# ============================================================================

def spare_layout(design, tiles, srams, sizes, lef_pins, row_height):
    pin_net = {term: net for net, terms in design["nets"].items() for term in terms}
    keep_outs = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    for component in {**tiles, **srams}.values():
        box = macro_box(component, sizes)
        west, south, east, north = component["halo"] or (0.0, 0.0, 0.0, 0.0)
        keep_outs.append([box[0] - west, box[1] - south, box[2] + east, box[3] + north])
    layout = {
        "components": design["components"],
        "nets": design["nets"],
        "pin_net": pin_net,
        "ports": {name: pin["direction"] for name, pin in design["pins"].items()},
        "rows": [(x, y, x + int(count) * step, y + row_height) for x, y, count, _, step in design["rows"]],
        "keep_outs": keep_outs,
    }
    cells = {master: {"size": sizes.get(master), "pins": lef_pins.get(master, {})} for master in set(sizes) | set(lef_pins)}
    return layout, cells


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--setup", default="flow/render_top/setup.tcl")
    parser.add_argument("--common", default="flow/lib/common.tcl", help="flow settings with the spare mix")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro and cell sizes")
    parser.add_argument("--no-scan", action="store_true", help="the DEF precedes scan stitching")
    parser.add_argument("--used", metavar="FILE", help="spares used by a change order (TSV)")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    spare = read_spare_settings(args.common)
    sizes, lef_pins = read_lef(args.lef)
    design = read_def(args.def_file)
    fail = Failures()
    used = read_used(args.used, fail) if args.used else None

    ratio = check_outline(design, settings, fail)
    tiles, srams = check_macros(design, settings, sizes, fail)
    channel = check_channels(tiles, sizes, fail) if tiles else 0.0
    check_keepouts(design, settings, tiles, srams, sizes, fail)
    utilization = check_utilization(design, settings, tiles, srams, sizes, fail)
    check_pins(design, settings, fail)
    check_layers(design, settings, fail)
    layout, cells = spare_layout(design, tiles, srams, sizes, lef_pins, spare["row_height"])
    spares = check_spares(layout, cells, spare, settings, repeaters(lef_pins), fail.add, used)
    regions = check_regions(design, settings, sizes, lef_pins, repeaters(lef_pins), fail)
    if args.no_scan:
        print("check_floorplan: scan chains NOT checked (--no-scan)")
    else:
        chains = trace_chains(design, settings, tiles, repeaters(lef_pins), fail)
        lengths = [str(chain[0]) if chain[3] else "lost" for _, chain in sorted(chains.items())]
        print("check_floorplan: chain lengths " + " ".join(lengths))

    print(f"check_floorplan: die {design['die'][2]:.3f} x {design['die'][3]:.3f} um, aspect {ratio:.3f}, "
          f"widest channel {channel:.3f} um, utilization {utilization:.3f}")
    print(f"check_floorplan: spares {spares}")
    if used is not None:
        spare_cells = {name: SPARE_NAME.fullmatch(name) for name in design["components"] if SPARE_NAME.fullmatch(name)}
        named = {row["spare"] for row in used if row["spare"] in spare_cells and spare_cells[row["spare"]].group(3)}
        islands = {spare_cells[name].group(1) for name in named}
        plural = "" if len(islands) == 1 else "s"
        print(f"check_floorplan: spares: {len(named)} used by the change order ({len(islands)} island{plural}), "
              f"{len(spare_cells) - len(named)} unused")
    print(f"check_floorplan: regions {regions}")
    for item in fail.items:
        print(f"FAIL {item}")
    if fail.items:
        print(f"check_floorplan: {len(fail.items)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
