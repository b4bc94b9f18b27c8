#!/usr/bin/env python3
# ============================================================================
# power_report.py : sign-off power by class, unit, stage and clock
# ============================================================================

import argparse
import hashlib
import gzip
import json
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

SUM_TOLERANCE_PCT = 0.5
SPLIT_TOLERANCE_PCT = 0.1
QUIET_FRACTION = 0.01

# Spare cells are classed by instance name. At the top, a tile's spares are
# part of the tile's own figure.
SPARE = re.compile(r"spare_i\d+_")
SPARES = "spare cells"


def fail(message):
    raise SystemExit(f"POWER REPORT FAIL: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if math.isnan(value) or math.isinf(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ----------------------------------------------------------------------------
# Sign-off tables
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(need(path)) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is not {' '.join(header)}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{line_number}: expected 6 fields, got {len(fields)}")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(value, where) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{where}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{where}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_clock_groups(path):
    clock_cells = set()
    clocks = {}
    with open(need(path)) as log:
        for line in log:
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clock_cells.add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clocks[fields[1]] = number(fields[2], path) * 1e9
    if not clocks:
        fail(f"{path} names no clock")
    return clock_cells, clocks


def read_macro_mw(config):
    """power.macro_mw of a sign-off configuration and its includes."""
    table = {}
    pending = [Path(config)]
    while pending:
        path = need(pending.pop())
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [path.parent / name for name in ([include] if isinstance(include, str) else include)]
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            table.setdefault(master, float(value))
    return table


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+)"?\s*;')
LOAD_UNIT = re.compile(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)')


class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.capacitance = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    masters = {}
    voltage = None
    for path in paths:
        scale = 1.0
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        with open_text(need(path)) as text:
            for line in text:
                if cell is None and "capacitive_load_unit" in line:
                    match = LOAD_UNIT.search(line)
                    unit = match.group(2).lower()
                    scale = float(match.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit]
                if voltage is None and "nom_voltage" in line:
                    voltage = float(ATTRIBUTE.match(line).group(2))
                match = CELL.match(line)
                if match:
                    cell = masters.setdefault(match.group(1), Master(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = PIN.match(line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                        cell.sequential = True
                    elif "clock_gating_integrated_cell" in line:
                        cell.clock_gate = True
                    elif pin is not None:
                        match = ATTRIBUTE.match(line)
                        if match:
                            key, value = match.group(1), match.group(2).strip()
                            if key == "direction":
                                cell.direction[pin] = value
                            elif key == "capacitance":
                                cell.capacitance[pin] = float(value) * scale
                            elif key == "clock" and value == "true":
                                cell.clock_pins.append(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if voltage is None:
        fail("no Liberty file gives nom_voltage")
    return masters, voltage


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        for part in expression[1:-1].split(","):
            parts += split_nets(part)
        return parts
    if not expression or "'" in expression:
        return [None]
    return [plain(expression)]


def read_netlist(path, masters):
    """Instances as {name: (master, {pin: [nets]})}, for the module of the file."""
    text = need(path).read_text()
    instances = {}
    ports = {}
    position = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        position += 1
        if not words:
            continue
        keyword = words[0]
        if keyword in ("module", "endmodule", "wire"):
            continue
        if keyword in ("input", "output", "inout"):
            body = words[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = (width.group(3) if width else body).split(",")
            for name in names:
                name = plain(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ({statement.strip()[:60]})")
        master = keyword
        rest = words[1].strip() if len(words) > 1 else ""
        if rest.startswith("\\"):
            end = re.search(r"\s", rest)
            name, rest = rest[1:end.start()], rest[end.start():]
        else:
            match = re.match(r"(\S+?)\s*(\(.*)", rest, re.S)
            if not match:
                fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            name, rest = match.group(1), match.group(2)
        rest = rest.strip()
        if not (rest.startswith("(") and rest.endswith(")")):
            fail(f"{path}: unparsed instance '{statement.strip()[:80]}'")
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", rest[1:-1]):
            pins[match.group(1)] = split_nets(match.group(2))
        if master not in masters:
            if pins:
                fail(f"{path}: instance {name} is of {master}, which no Liberty file describes")
            continue
        instances[name] = (master, pins)
    return instances, ports


class Graph:
    def __init__(self, instances, ports, masters):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = masters[master].direction
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} in Liberty (instance {name})")
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))


# ----------------------------------------------------------------------------
# Activity and parasitics
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as text:
        for line_number, line in enumerate(text, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{line_number}: unparsed activity line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = number(match.group(2), f"{path}:{line_number}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_spef_caps(path, nets):
    """Total capacitance in fF of the named nets and whether it holds pin caps."""
    names = {}
    caps = {}
    pin_cap_none = False
    scale = None
    with open(need(path)) as text:
        for line in text:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in nets:
                    caps[name] = float(fields[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and scale is not None and not caps:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif line.startswith("*DESIGN_FLOW") and '"PIN_CAP NONE"' in line:
                pin_cap_none = True
    missing = sorted(nets - caps.keys())
    if missing:
        fail(f"{path} has no D_NET for clock net {missing[0]} ({len(missing)} in all)")
    return caps, pin_cap_none


# ----------------------------------------------------------------------------
# Register clock-pin power from a scratch timer session
# ----------------------------------------------------------------------------

SPLIT_BODY = r"""
set scene [sta::cmd_scene]
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[info exists ::power::clock_pin([get_property $inst ref_name])]} { lappend registers $inst }
}
set table [open registers_split.tsv w]
puts $table "instance\tpart\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] full {*}[sta::instance_power $inst $scene]] \t]
}

# Quiet data side
# Only the density is cleared. The duty stays, because it weights the state-dependent tables of the clock pin.
# The duty is taken from the annotation, because asking the timer for a pin's activity after a change
# propagates the whole design again.
foreach inst $registers {
    set clock_pin $::power::clock_pin([get_property $inst ref_name])
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq $clock_pin} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} { error "no activity for $name" }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}
foreach inst $registers {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] clock {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "REGISTERS [llength $registers]"
"""


def split_script(power_tcl, power_folder, clock_pins):
    text = need(power_tcl).read_text()
    cut = text.find("set table [open instances.tsv w]")
    if cut < 0 or "source $::so::annotate" not in text[:cut]:
        fail(f"{power_tcl} does not have the layout this script expects (read, annotate, table)")
    head = text[:cut].replace("source ports.sdc", f"source {{{power_folder / 'ports.sdc'}}}")
    masters = " ".join(f"{{{master}}} {pin}" for master, pin in sorted(clock_pins.items()))
    return (head + "namespace eval ::power {}\n" + f"array set ::power::clock_pin [list {masters}]\n" + SPLIT_BODY
            + '\n} ::so::error]} { puts "Error: $::so::error"; exit 1 }\nputs "SCRIPT FINISHED"\n')


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def register_split(args, clock_pins, out):
    power_folder = Path(args.signoff).resolve() / "power"
    script = out / "register_split.tcl"
    script.write_text("# Generated by scripts/power_report.py from sign-off's power/power.tcl\n"
                      + split_script(power_folder / "power.tcl", power_folder, clock_pins))
    table = out / "registers_split.tsv"
    stamp = out / "register_split.stamp"
    inputs = [script] + [Path(args.signoff) / part for part in
                         ("layout/final.odb", "parasitics/TT.spef", "activity/activity.tcl", "power/ports.sdc")]
    signature = "\n".join(f"{path} {digest(path)}" for path in map(need, inputs))
    if not (table.is_file() and stamp.is_file() and stamp.read_text() == signature):
        stamp.unlink(missing_ok=True)
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script.name]
        with open(out / "register_split.log", "w") as log:
            result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT)
        log_text = (out / "register_split.log").read_text()
        if result.returncode != 0 or "SCRIPT FINISHED" not in log_text:
            fail(f"the register split run failed, see {out / 'register_split.log'}")
        stamp.write_text(signature)
    full, clock = {}, {}
    with open(table) as rows:
        if rows.readline().split("\t")[:2] != ["instance", "part"]:
            fail(f"{table}:1: unexpected header")
        for line_number, line in enumerate(rows, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("full", "clock"):
                fail(f"{table}:{line_number}: unparsed line")
            values = tuple(number(value, f"{table}:{line_number}") for value in fields[2:])
            (full if fields[1] == "full" else clock)[fields[0]] = values
    return full, clock


# ----------------------------------------------------------------------------
# Units and stages
# ----------------------------------------------------------------------------

def source_name(instance):
    return instance.split("$", 1)[0]


def unit_of(name, level_kind):
    if level_kind == "tile":
        match = re.match(r"(evaluator|curve)\[(\d+)\]\.", name)
        if match:
            return f"{match.group(1)}[{match.group(2)}]"
        for prefix in ("compositor", "tables"):
            if name.startswith(prefix + "."):
                return prefix
        if name.startswith("table_"):
            return "tables"
        return "input/misc"
    match = re.match(r"g_port\[\d+\]\.(g_lane\[\d+\]\.)?(\w+)", name)
    if match:
        return f"g_port[*].{match.group(1) and 'g_lane[*].' or ''}{match.group(2)}"
    match = re.match(r"(u_\w+?)(\.|$)", name)
    if match:
        return match.group(1)
    return "other"


def stage_of(name):
    match = re.search(r"_s(\d\d)(\[|$|\.)", name)
    return f"s{match.group(1)}" if match else "none"


def cone_shares(graph, instances, sinks, logic):
    """Share of each logic cell's power per sink key, by backward cones."""
    keys_of = defaultdict(set)
    for key, pins in sinks.items():
        seen = set()
        queue = deque(pins)
        while queue:
            net = queue.popleft()
            driver = graph.driver.get(net)
            if driver is None or driver[0] is None:
                continue
            cell = driver[0]
            if cell in seen or cell not in logic:
                continue
            seen.add(cell)
            keys_of[cell].add(key)
            for nets in instances[cell][1].values():
                for input_net in nets:
                    if input_net is not None and graph.driver.get(input_net, (None,))[0] != cell:
                        queue.append(input_net)
    return keys_of


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(title, columns, rows, note=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(column)] + [len(row[index]) for row in cells]) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    text = [title, "-" * len(title), ""]
    if note:
        text += [note, ""]
    text += [rule, line(columns), rule] + [line(row) for row in cells] + [rule, ""]
    return "\n".join(text)


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Split a level's sign-off power by class, unit, stage and clock.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--kind", choices=("tile", "top"), help="unit naming; from --level if not given")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True, help="routed netlist matching the sign-off layout")
    parser.add_argument("--registers", required=True, help="synthesis register records")
    parser.add_argument("--config", help="sign-off configuration holding power.macro_mw")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened macro whose power comes from its own run's report.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    kind = args.kind or ("tile" if args.level.endswith("tile") else "top")
    signoff = Path(args.signoff)
    out = Path(args.out)

    # Sign-off's totals and classes
    figures = read_report(signoff / "report.json")
    rows = read_instances(signoff / "power" / "instances.tsv")
    clock_cells, clocks = read_clock_groups(signoff / "power" / "clocks.log")
    macro_runs = {}
    for item in args.macro:
        master, _, report = item.partition("=")
        macro_runs[master] = read_report(report)["power_mw"] / 1e3
    macro_mw = read_macro_mw(args.config) if args.config else {}
    missing = clock_cells - rows.keys()
    if missing:
        fail(f"clock cell {sorted(missing)[0]} of clocks.log is not in instances.tsv")

    power_tcl = need(signoff / "power" / "power.tcl").read_text()
    libraries = [signoff / "power" / name for name in re.findall(r'"([^"]+\.lib(?:\.gz)?)"', power_tcl)]
    masters, voltage = read_liberty(libraries)
    # Fill, tap and decap cells have no Liberty view and must carry no power
    physical = set()
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell not in masters:
            if internal or switching or leakage:
                fail(f"{name} ({cell}) has power in instances.tsv but no Liberty view")
            physical.add(name)
    physical_kinds = defaultdict(int)
    for name in physical:
        cell = rows[name][0]
        group = next((group for prefix, group in (("DECAP", "decap"), ("FILLER", "filler"), ("TAPCELL", "tap"))
                      if cell.startswith(prefix)), "other")
        physical_kinds[group] += 1
    spares = {name for name in rows if SPARE.match(name) and name not in physical}
    macro_masters = {name for name, master in masters.items()
                     if name in macro_runs or name in macro_mw or name.startswith("fakeram")}
    register_masters = {name for name, master in masters.items()
                        if master.sequential and not master.clock_gate and name not in macro_masters}
    clock_pins = {}
    for name in register_masters:
        if len(masters[name].clock_pins) != 1:
            fail(f"register {name} has {len(masters[name].clock_pins)} clock pins in Liberty")
        clock_pins[name] = masters[name].clock_pins[0]

    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in physical:
            continue
        if name in spares:
            key = SPARES
        elif name in clock_cells:
            key = "clock gates" if masters[cell].clock_gate else "clock buffers"
        elif cell in register_masters:
            key = "registers"
        elif cell in macro_masters:
            key = f"macro {cell}"
        else:
            key = "combinational"
        entry = classes[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    for master, watts in macro_runs.items():
        entry = classes[f"macro {master}"]
        copies = entry[3]
        if copies == 0:
            fail(f"--macro {master}: no instance of {master} in instances.tsv")
        if entry[0] + entry[1] + entry[2] > 1e-12:
            fail(f"--macro {master}: instances.tsv already gives it power, it would count twice")
        entry[4] += copies * watts
    for master, added in macro_mw.items():
        entry = classes.get(f"macro {master}")
        if entry is None:
            fail(f"power.macro_mw names {master}, which has no instance")
        entry[4] += entry[3] * added / 1e3
    total = sum(entry[0] + entry[1] + entry[2] + entry[4] for entry in classes.values())
    expected = figures["power_mw"] / 1e3
    if abs(total - expected) > SUM_TOLERANCE_PCT / 100 * expected:
        fail(f"classes add up to {total * 1e3:.3f} mW, report.json gives power_mw {expected * 1e3:.3f} mW "
             f"({(total - expected) / expected * 100:+.2f} %, limit {SUM_TOLERANCE_PCT} %)")
    out.mkdir(parents=True, exist_ok=True)

    # Netlist, activity and register records
    instances, ports = read_netlist(args.netlist, masters)
    leaf = set(instances)
    powered = set(rows) - physical
    if leaf != powered:
        extra = sorted(leaf ^ powered)
        fail(f"netlist and instances.tsv differ in {len(extra)} instances, e.g. {extra[0]}")
    graph = Graph(instances, ports, masters)
    activity = read_activity(signoff / "activity" / "activity.tcl")
    records = {}
    with open(need(args.registers)) as table:
        for line_number, line in enumerate(table, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.registers}:{line_number}: expected 6 fields")
            if fields[1] == "kept":
                records[fields[2]] = fields[0]

    # Clock network and gating
    registers = sorted(name for name in leaf if instances[name][0] in register_masters and name not in spares)
    spare_flops = sorted(name for name in spares if instances[name][0] in register_masters)
    clock_roots = {port for port in clocks if port in ports}
    if len(clock_roots) != len(clocks):
        fail(f"clock sources {sorted(set(clocks) - clock_roots)} are not ports of the netlist")
    clock_nets = set(clock_roots)
    for cell in clock_cells:
        master = masters[instances[cell][0]]
        for pin, nets in instances[cell][1].items():
            if master.direction.get(pin) == "output":
                clock_nets.update(net for net in nets if net is not None)

    def trace(net):
        """Root clock and the clock gate on the way, following buffers back."""
        gate = None
        for _ in range(64):
            cell, pin = graph.driver.get(net, (None, None))
            if cell is None:
                return pin, gate
            master = masters[instances[cell][0]]
            if master.clock_gate:
                gate = gate or cell
                net = instances[cell][1][master.clock_pins[0]][0]
            elif cell in clock_cells:
                inputs = [nets[0] for pin, nets in instances[cell][1].items()
                          if master.direction.get(pin) == "input" and nets and nets[0] is not None]
                if len(inputs) != 1:
                    fail(f"clock cell {cell} has {len(inputs)} connected inputs")
                net = inputs[0]
            else:
                fail(f"clock net {net} is driven by {cell} ({master.name}), outside the clock network")
        fail(f"clock net {net}: no root within 64 cells")

    register_info = {}
    for name in registers:
        pin = clock_pins[instances[name][0]]
        net = instances[name][1][pin][0]
        root, gate = trace(net)
        if root not in clocks:
            fail(f"register {name} is clocked from {root}, which is no clock of clocks.log")
        source = records.get(name, source_name(name))
        register_info[name] = dict(root=root, gate=gate, net=net, source=source,
                                   unit=unit_of(source, kind), stage=stage_of(source))

    # Register clock-pin power, spare flops included
    full, clock_part = register_split(args, clock_pins, out)
    clocked = set(registers) | set(spare_flops)
    if set(full) != clocked or set(clock_part) != clocked:
        fail(f"the register split covers {len(full)} registers, the netlist has {len(registers)} "
             f"and {len(spare_flops)} spare flops")
    split_full = sum(sum(values[:3]) for values in full.values())
    table_full = sum(sum(rows[name][1:]) for name in clocked)
    if abs(split_full - table_full) > SPLIT_TOLERANCE_PCT / 100 * table_full:
        fail(f"the split session gives the registers {split_full * 1e3:.3f} mW, instances.tsv {table_full * 1e3:.3f} mW")
    for name in clocked:
        if sum(clock_part[name][:2]) > sum(full[name][:2]) * (1 + 1e-6) + 1e-12:
            fail(f"register {name}: clock-pin power exceeds its whole power")

    # Per-register figures
    for name, info in register_info.items():
        _, internal, switching, leakage = rows[name]
        clock_internal = clock_part[name][0] + clock_part[name][1]
        info.update(total=internal + switching + leakage, leakage=leakage, clock=clock_internal,
                    data=internal + switching - clock_internal)
        cycles = activity.get(info["root"])
        if cycles is None:
            fail(f"activity.tcl has no activity for clock port {info['root']}")
        data_density = activity.get(f"{name}.D")
        if data_density is None:
            fail(f"activity.tcl has no activity for {name}.D")
        info["data_rate"] = data_density / (cycles / 2)

    text = [f"Power of {args.level}",
            "=" * len(f"Power of {args.level}"), "",
            f"Generated by scripts/power_report.py from {signoff} (sign-off power run: TT, workload activity).",
            f"Netlist {args.netlist}, register records {args.registers}.", ""]

    # 1 Classes
    register_clock = sum(info["clock"] for info in register_info.values())
    register_leakage = sum(info["leakage"] for info in register_info.values())
    register_data = sum(info["data"] for info in register_info.values())
    class_rows = []
    order = ["clock buffers", "clock gates"]
    for key in order:
        entry = classes.get(key, [0.0, 0.0, 0.0, 0, 0.0])
        class_rows.append((f"clock network: {key}", entry[3], mw(entry[0]), mw(entry[1]), mw(entry[2]),
                           mw(entry[0] + entry[1] + entry[2])))
    clock_internal = sum(clock_part[name][0] for name in registers)
    clock_switching = sum(clock_part[name][1] for name in registers)
    class_rows.append(("clock network: register clock pins", len(registers), mw(clock_internal),
                       mw(clock_switching), mw(0), mw(register_clock)))
    entry = classes["registers"]
    class_rows.append(("registers: data side", entry[3], mw(entry[0] - clock_internal),
                       mw(entry[1] - clock_switching), mw(register_leakage), mw(register_data + register_leakage)))
    entry = classes["combinational"]
    class_rows.append(("combinational logic", entry[3], mw(entry[0]), mw(entry[1]), mw(entry[2]),
                       mw(entry[0] + entry[1] + entry[2])))
    entry = classes.get(SPARES, [0.0, 0.0, 0.0, 0, 0.0])
    spare_clock_internal = sum(clock_part[name][0] for name in spare_flops)
    spare_clock_switching = sum(clock_part[name][1] for name in spare_flops)
    spare_clock = spare_clock_internal + spare_clock_switching
    class_rows.append(("spare cells: flop clock pins", len(spare_flops), mw(spare_clock_internal),
                       mw(spare_clock_switching), mw(0), mw(spare_clock)))
    class_rows.append(("spare cells: the rest", entry[3], mw(entry[0] - spare_clock_internal),
                       mw(entry[1] - spare_clock_switching), mw(entry[2]),
                       mw(entry[0] + entry[1] + entry[2] - spare_clock)))
    for key in sorted(k for k in classes if k.startswith("macro ")):
        entry = classes[key]
        master = key[6:]
        own = entry[0] + entry[1] + entry[2]
        if own > 0:
            class_rows.append((f"{key} (Liberty)", entry[3], mw(entry[0]), mw(entry[1]), mw(entry[2]), mw(own)))
        if master in macro_runs:
            class_rows.append((f"{key} (own run, {mw(macro_runs[master])} mW each)", entry[3], "", "", "",
                               mw(entry[4])))
        elif entry[4] > 0:
            class_rows.append((f"{key} (power.macro_mw)", entry[3], "", "", "", mw(entry[4])))
    class_rows.append(("sum", "", "", "", "", mw(total)))
    class_rows.append(("report.json power_mw", "", "", "", "", mw(expected)))
    text.append(rst_table(
        "1 Power by class", ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], class_rows,
        "The clock network holds the cells that sign-off's clock grouping lists (buffers and clock gates) and the "
        "registers' clock-pin power. The clock-pin power was found in a scratch OpenROAD session "
        "(register_split.tcl in the output folder) that loads what power/power.tcl loads, clears the toggle "
        "density of every register pin but the clock pin (duty kept), and reports the registers again. "
        "The data side is the rest of the registers' internal and switching power, and their leakage. The "
        "switching power of the clock nets, register clock pins included, is the driving buffers' and gates'. "
        "Spare cells (instances ``spare_iNN_*``) are classed by name alone, in two rows: the clock-pin power of the "
        "spare flops, found in the same session, and the rest of the spare cells' power, mostly leakage. They "
        "are in no register, clock-pin or combinational row."))
    text.append(f"The split session gives the registers and spare flops {split_full * 1e3:.3f} mW before the "
                f"change, against {table_full * 1e3:.3f} mW in instances.tsv.\n")
    spare_leakage = classes.get(SPARES, [0.0, 0.0, 0.0, 0, 0.0])[2]
    text.append(f"The {len(spares):,} spare cells, {len(spare_flops)} of them flops, leak "
                f"{spare_leakage * 1e6:.4f} uW in all, and the spare flops' clock pins take "
                f"{spare_clock * 1e6:.3f} uW.\n")
    others = f" and {physical_kinds['other']:,} other cells" if physical_kinds["other"] else ""
    text.append(f"The {physical_kinds['decap']:,} decap cells (``decap_<n>``, ``DECAPx*``) have no Liberty view, so "
                f"sign-off's power leaves out their leakage, and so does every table of this report. The release "
                f"record gives it apart. The {physical_kinds['filler']:,} filler and {physical_kinds['tap']:,} "
                f"tap cells{others} have no Liberty view either and carry no power in instances.tsv.\n")

    # 2, 3 Units
    logic = {name for name in leaf if name not in clock_cells and instances[name][0] not in register_masters
             and instances[name][0] not in macro_masters and name not in spares}
    sinks = defaultdict(list)
    stage_sinks = defaultdict(list)
    for name, info in register_info.items():
        for pin, nets in instances[name][1].items():
            if pin != clock_pins[instances[name][0]] and masters[instances[name][0]].direction.get(pin) == "input":
                sinks[info["unit"]] += [net for net in nets if net is not None]
                stage_sinks[info["stage"]] += [net for net in nets if net is not None]
    for name in leaf:
        master = instances[name][0]
        if master in macro_masters or name in clock_cells and masters[master].clock_gate:
            unit = f"inputs of {master}" if master in macro_masters else unit_of(name, kind)
            for pin, nets in instances[name][1].items():
                if masters[master].direction.get(pin) == "input" and pin not in masters[master].clock_pins:
                    sinks[unit] += [net for net in nets if net is not None]
    for port, direction in ports.items():
        if direction == "output":
            sinks["output ports"].append(port)
            stage_sinks["output ports"].append(port)
    shares = cone_shares(graph, instances, sinks, logic)

    # Spare cells as one unit
    spare_flop_power = sum(sum(rows[name][1:]) for name in spare_flops)
    spare_gate_power = sum(sum(rows[name][1:]) for name in spares) - spare_flop_power
    spare_gated = 0
    for name in spare_flops:
        nets = instances[name][1].get(clock_pins[instances[name][0]])
        if not nets or nets[0] is None:
            fail(f"spare flop {name} has no clock net")
        spare_gated += trace(nets[0])[1] is not None

    def unit_rows(key_name, key_sinks, key_shares):
        totals = defaultdict(lambda: defaultdict(float))
        for name, info in register_info.items():
            entry = totals[info[key_name]]
            entry["registers"] += 1
            entry["gated"] += info["gate"] is not None
            entry["register_mw"] += info["total"]
            entry["clock_mw"] += info["clock"]
        unattributed = 0.0
        for name in logic:
            power = sum(rows[name][1:])
            keys = key_shares.get(name)
            if not keys:
                unattributed += power
                continue
            for key in keys:
                totals[key]["logic_mw"] += power / len(keys)
        result = []
        for key in sorted(totals, key=lambda k: (not totals[k]["registers"], k)):
            entry = totals[key]
            result.append((key, int(entry["registers"]), int(entry["gated"]),
                           int(entry["registers"] - entry["gated"]), mw(entry["clock_mw"]),
                           mw(entry["register_mw"]), mw(entry["logic_mw"]),
                           mw(entry["register_mw"] + entry["logic_mw"])))
        result.append((SPARES, len(spare_flops), spare_gated, len(spare_flops) - spare_gated, mw(spare_clock),
                       mw(spare_flop_power), mw(spare_gate_power), mw(spare_flop_power + spare_gate_power)))
        result.append(("no register or port reached", "", "", "", "", "", mw(unattributed), mw(unattributed)))
        return result

    columns = ["unit", "registers", "gated", "every cycle", "clock pins mW", "registers mW", "logic mW",
               "total mW"]
    cone_note = ("Logic is counted with the registers, macro inputs and output ports whose input cones hold it, "
                 "split evenly where a cell feeds several. Clock buffers and gates are left out (table 1). "
                 "Registers mW is the registers' whole power, clock pins included. The spare cells row holds "
                 "the spare flops as registers and the other spare cells as logic, and no cone passes them.")
    text.append(rst_table(f"2 Power by unit", columns, unit_rows("unit", sinks, shares), cone_note))
    if kind == "tile":
        stage_shares = cone_shares(graph, instances, stage_sinks, logic)
        text.append(rst_table("3 Power by pipeline stage (_sNN of the register name)",
                              ["stage"] + columns[1:], unit_rows("stage", stage_sinks, stage_shares), cone_note))
    else:
        own = figures["power_mw"] - figures["macro_power_mw"]
        text.append(f"The top's own cells: power_mw - macro_power_mw = {figures['power_mw']:.3f} - "
                    f"{figures['macro_power_mw']:.3f} = {own:.3f} mW.\n")

    # Gates
    gate_rows = defaultdict(lambda: [set(), 0, 0.0])
    for info in register_info.values():
        key = f"{unit_of(info['gate'], kind)} gates" if info["gate"] else f"none ({info['root']} every cycle)"
        gate_rows[key][0].add(info["gate"])
        gate_rows[key][1] += 1
        gate_rows[key][2] += info["total"]
    text.append(rst_table("Registers by clock gate", ["clock gates", "gates", "registers", "registers mW"],
                          [(key, len(gates - {None}), count, mw(power))
                           for key, (gates, count, power) in sorted(gate_rows.items())]))

    # 4 Clock tree cost
    clock_loads = defaultdict(float)
    caps, pin_cap_none = read_spef_caps(signoff / "parasitics" / "TT.spef", clock_nets)
    for net in clock_nets:
        for cell, pin in graph.loads.get(net, []):
            if cell is None:
                continue
            master = masters[instances[cell][0]]
            cap = master.capacitance.get(pin, 0.0)
            if cell in spares:
                clock_loads["spare flop clock pins"] += cap
            elif instances[cell][0] in register_masters:
                clock_loads["register clock pins"] += cap
            elif master.clock_gate:
                clock_loads["clock gate inputs"] += cap
            elif cell in clock_cells:
                clock_loads["buffer inputs"] += cap
            elif instances[cell][0] in macro_masters:
                clock_loads["macro clock pins"] += cap
            else:
                clock_loads["other loads"] += cap
    pin_total = sum(clock_loads.values())
    spef_total = sum(caps.values())
    wire = spef_total if pin_cap_none else spef_total - pin_total
    buffers = classes.get("clock buffers", [0.0] * 5)
    gates = classes.get("clock gates", [0.0] * 5)
    network = sum(buffers[:3]) + sum(gates[:3]) + register_clock
    clocked = len(register_info)
    cap_rows = [(key, f"{value:.1f}") for key, value in sorted(clock_loads.items())]
    cap_rows += [("wire", f"{wire:.1f}"), ("sum", f"{pin_total + wire:.1f}")]
    text.append(rst_table(
        "4 Clock network capacitance", ["part", "fF"], cap_rows,
        f"Clock nets are the clock ports and the outputs of the clock cells ({len(clock_nets)} nets). Pin "
        f"capacitance is from Liberty. Wire is the SPEF total of these nets"
        + (" (the SPEF states PIN_CAP NONE, so its totals hold no pin capacitance)." if pin_cap_none
           else " less the pin capacitance.")))
    root_density = max(activity[root] for root in clock_roots)
    pin_switch = 0.0
    for name, info in register_info.items():
        cap = masters[instances[name][0]].capacitance[clock_pins[instances[name][0]]]
        pin_switch += 0.5 * cap * 1e-15 * voltage ** 2 * activity.get(f"{name}.{clock_pins[instances[name][0]]}", 0.0)
    driven = pin_total + wire
    buffer_internal_per_ff = buffers[0] / driven if driven else 0.0
    floor_buffers = buffer_internal_per_ff * clock_loads["register clock pins"]
    floor = pin_switch + floor_buffers
    cost_rows = [
        ("clock network power (table 1)", mw(network)),
        ("clocked registers", clocked),
        ("per register (uW)", f"{network / clocked * 1e6:.3f}"),
        ("buffers' internal power", mw(buffers[0])),
        ("clock gates' internal power", mw(gates[0])),
        ("switching power of the clock nets", mw(buffers[1] + gates[1])),
        ("register clock pins' internal power", mw(register_clock)),
        ("register clock pins' switching (C V^2 f / 2)", mw(pin_switch)),
        ("floor: pin switching + least buffer power", mw(floor)),
        ("floor + register clock pins' internal power", mw(floor + register_clock)),
    ]
    text.append(rst_table(
        "Clock tree cost", ["item", "value"], cost_rows,
        f"Supply {voltage} V from Liberty, root toggle rate {root_density / 2e9:.4f} GHz from the activity. "
        "The floor counts the register clock pins' switching at each pin's own clock activity, and buffer "
        "internal power at the present tree's rate per fF driven ("
        f"{buffer_internal_per_ff * 1e6:.4f} uW/fF) applied to the register clock-pin capacitance alone, so it "
        "assumes a tree with no wire, no clock gates and no buffer inputs to drive. It is a lower bound, not a "
        "design. The registers' own clock-pin internal power is added on the last line, because no tree removes it. "
        f"The {len(spare_flops)} spare flops are not among the clocked registers, but the buffers' power includes "
        "driving their clock pins."))

    # 5 Clocked without need
    quiet = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for info in register_info.values():
        if info["gate"] is not None:
            continue
        entry = quiet[info["unit"]]
        entry[3] += 1
        if info["data_rate"] < QUIET_FRACTION:
            entry[0] += 1
            entry[1] += info["total"]
            entry[2] += info["clock"]
    quiet_rows = [(unit, entry[3], entry[0], mw(entry[2]), mw(entry[1])) for unit, entry in sorted(quiet.items())]
    quiet_rows.append(("sum", sum(e[3] for e in quiet.values()), sum(e[0] for e in quiet.values()),
                       mw(sum(e[2] for e in quiet.values())), mw(sum(e[1] for e in quiet.values()))))
    text.append(rst_table(
        "5 Registers clocked every cycle whose data input rarely changes",
        ["unit", "every cycle", "D below 1 %", "their clock pins mW", "their power mW"], quiet_rows,
        "A register counts when its D pin toggles in fewer than 1 % of its clock's cycles in the workload "
        "activity (activity/activity.tcl, D density over half the clock port's density)."))

    report = "\n".join(text)
    (out / "power_report.rst").write_text(report)
    with open(out / "registers.tsv", "w") as table:
        table.write("# Generated by scripts/power_report.py\n")
        table.write("instance\tsource\tunit\tstage\tclock\tgate\tclock_pins_w\tdata_w\tleakage_w\td_per_cycle\n")
        for name in registers:
            info = register_info[name]
            table.write(f"{name}\t{info['source']}\t{info['unit']}\t{info['stage']}\t{info['root']}\t"
                        f"{info['gate'] or '-'}\t{info['clock']:.6g}\t{info['data']:.6g}\t{info['leakage']:.6g}\t"
                        f"{info['data_rate']:.4g}\n")
    print(report)
    print(f"POWER REPORT PASS {args.level}: classes add up to {total * 1e3:.3f} mW against {expected * 1e3:.3f} mW, "
          f"{len(spares)} spare cells ({len(spare_flops)} flops) in a class of their own, "
          f"{physical_kinds['decap']} decap cells without Liberty view and power")


if __name__ == "__main__":
    main()
