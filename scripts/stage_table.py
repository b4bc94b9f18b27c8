#!/usr/bin/env python3
# ============================================================================
# stage_table.py : routed slack and fanout of the tile's registers
# ============================================================================

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

STAGE_PATTERN    = re.compile(r"_s(\d\d)(?:\[|$|\$|_)")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
SPARE_FLOP       = re.compile(r"spare_i\d+_flop_\d+")
BUS_PATTERN      = re.compile(r"\[\d+\](\$\w*)?$")
OUTPUT_PINS      = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# The layout tool's timer reads some complex AND-OR cells slower than the
# sign-off timer does, by up to about 10 ps a cell. On the worst path of run
# tile-s2 the two differ by 0.9 ps.
SIGNOFF_TOLERANCE_PS = 2.0

# A register is to be cloned when a path that it starts is short of this
# slack and its output reaches at least this many leaf loads.
CLONE_SLACK_PS = SIGNOFF_TOLERANCE_PS
CLONE_LEAVES   = 16

HIGHEST_FANOUT = 20
NEAREST_CLONE  = 5

faults = []


def fail(message):
    sys.exit(f"stage_table: {message}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


# ============================================================================
# Timer output
# ============================================================================

def read_registers(path):
    header = {}
    registers = {}
    repeaters = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "register" and len(fields) == 9:
                name, master, end, start, data_net, loads, leaves, buffers = fields[1:]
                try:
                    registers[name] = {
                        "master": master, "end": number(end), "start": number(start), "data_net": data_net,
                        "loads": int(loads), "leaves": int(leaves), "repeaters": int(buffers),
                    }
                except ValueError:
                    fail(f"{path}:{line_number}: unparsed line")
            elif kind == "repeater" and len(fields) == 2:
                repeaters.add(fields[1])
            elif kind in ("layout", "parasitics", "unannotated") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "worst" and len(fields) == 3:
                header[kind] = (number(fields[1]), fields[2])
            elif kind == "flow_extraction" and len(fields) == 4:
                header[kind] = (fields[1], number(fields[2]), fields[3])
            else:
                fail(f"{path}:{line_number}: unparsed line")
    if not registers:
        fail(f"{path} holds no registers")
    for key in ("layout", "parasitics", "unannotated", "worst"):
        if key not in header:
            fail(f"{path} gives no {key}")
    return header, registers, repeaters


def stage_of(name):
    match = STAGE_PATTERN.search(name)
    return int(match.group(1)) if match else None


# ============================================================================
# Synthesized netlist
# ============================================================================

# Instances with their master and pin connections, and the module's outputs
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            outputs.add(port.strip())
    instances = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path} holds no cells")
    return instances, outputs


# Loads of a register's outputs in the synthesized netlist, and the leaves
# behind its inverters and buffers, counted as on the routed tile
def synthesis_fanout(instances, outputs, repeaters):
    loads_of = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "SI" and net:
                loads_of[net].append(name)

    def leaves(net):
        count = 1 if net in outputs else 0
        for name in loads_of[net]:
            master, pins = instances[name]
            if master in repeaters:
                count += sum(leaves(pins[pin]) for pin in pins if pin in OUTPUT_PINS and pins[pin])
            else:
                count += 1
        return count

    fanout = {}
    for name, (master, pins) in instances.items():
        if not REGISTER_PATTERN.match(master):
            continue
        nets = [pins[pin] for pin in ("QN", "Q") if pins.get(pin)]
        fanout[name] = (sum(len(loads_of[net]) + (net in outputs) for net in nets),
                        sum(leaves(net) for net in nets))
    return fanout


# ============================================================================
# Clones
# ============================================================================

# A register of the layout that synthesis did not write is a clone of the
# register of synthesis that shares its data net.
def find_clones(registers, synthesis):
    originals = defaultdict(list)
    for name, register in registers.items():
        if name in synthesis:
            originals[register["data_net"]].append(name)

    clones = []
    for name, register in sorted(registers.items()):
        if name in synthesis:
            continue
        sharing = originals.get(register["data_net"], [])
        if not sharing:
            faults.append(f"{name}: a register of the layout alone, with no original on its data net")
            continue
        original = sorted(sharing)[0]
        clones.append({
            "original": original,
            "clone": name,
            "before": synthesis[original][1],
            "original_after": registers[original]["leaves"],
            "clone_after": register["leaves"],
            "start": register["start"],
        })
    missing = sorted(set(synthesis) - set(registers))
    for name in missing[:10]:
        faults.append(f"{name}: a register of synthesis that the layout lacks")
    return clones


# ============================================================================
# Checks
# ============================================================================

def check_parasitics(args, header):
    if not os.path.isfile(args.parasitics):
        faults.append(f"parasitics {args.parasitics} not found")
    if header["parasitics"] != args.parasitics:
        faults.append(f"the timer read {header['parasitics']}, not {args.parasitics}")
    if header["unannotated"] != "0":
        faults.append(f"{header['unannotated']} routed nets without parasitics")


# Sign-off's worst setup slack in the functional mode at SS, in ps
def signoff_worst(path):
    try:
        figures = json.load(open(path))["figures"]
        return 1000 * float(figures["setup_slack_func_SS_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"no functional SS setup slack in {path} ({error})")
        return None


def total_capacitance_pf(path):
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    unit = None
    total = 0.0
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*C_UNIT"):
                    value, name = line.split()[1:3]
                    unit = float(value) * scale[name.upper()]
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
    except (OSError, ValueError, KeyError, IndexError) as error:
        faults.append(f"cannot read the capacitance of {path} ({error})")
        return None
    if unit is None:
        faults.append(f"{path} gives no capacitance unit")
        return None
    return total * unit


def figures_of(name, registers, synthesis, label):
    register = registers.get(name)
    before = synthesis.get(name)
    if before is None:
        faults.append(f"{label} {name}: no fanout at synthesis")
    if register is None:
        faults.append(f"{label} {name}: no routed fanout")
    elif register["start"] is None:
        faults.append(f"{label} {name}: no setup slack on the paths it starts")
    return register, before


# ============================================================================
# Document
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(text, character):
    return [text, character * len(text), ""]


# Sentences as one wrapped paragraph; literals are never split.
def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 75, break_long_words=False, break_on_hyphens=False) + [""]


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def basis_text(args, header, worst, worst_end, compared):
    text = paragraph(
        f"The routed tile of run {args.run} was timed with the layout tool's static",
        "timer at the slow corner (SS, 0.63 V, 100 C, the kit's SS NLDM libraries",
        "of all three thresholds), in the functional mode of the tile's",
        "constraints: ``scan_en`` held at 0, the propagated clock tree, 28 ps of",
        "setup uncertainty, and late and early derates of 5% on cells and nets,",
        "with clock reconvergence pessimism removed.")
    if args.source == "signoff":
        text += paragraph(
            "The parasitics are those that the tile's sign-off run extracted",
            f"(``{header['parasitics']}``), read with the layout that sign-off",
            f"exported with them (``{header['layout']}``). Every net with routed",
            "metal is annotated.")
    else:
        text += paragraph(
            f"The parasitics are the layout flow's own extraction (``{header['parasitics']}``)",
            f"of ``{header['layout']}``, not sign-off's, so these figures are not",
            "compared with sign-off. Every net with routed metal is annotated.")

    if compared is not None:
        signoff, flow = compared
        sentences = [
            f"Sign-off reports a worst setup slack of {signoff:+.1f} ps in the same mode",
            f"and corner, and this timing finds {worst:+.1f} ps at ``{worst_end}``.",
            f"The {abs(worst - signoff):.1f} ps between them is within the",
            f"{SIGNOFF_TOLERANCE_PS:.1f} ps allowed. Both read the same layout, parasitics",
            "and constraints, so the remainder lies in the two timers' delay",
            "calculation.",
        ]
        if flow is not None:
            flow_spef, flow_worst, flow_end, flow_pf, signoff_pf = flow
            share = 100 * (flow_pf / signoff_pf - 1)
            sentences += [
                f"The layout flow's own extraction of the same layout (``{flow_spef}``)",
                f"reads {share:.1f}% more wire capacitance ({flow_pf:.2f} pF against",
                f"{signoff_pf:.2f} pF), so with the same timer it gives {flow_worst:+.1f} ps",
                f"at ``{flow_end}``.",
            ]
        text += paragraph(*sentences)
    return text


def write_document(args, header, registers, synthesis, clones, spares):
    endpoints = [(name, register["end"]) for name, register in registers.items()
                 if register["end"] is not None]
    for name, register in sorted(registers.items()):
        if register["end"] is None:
            faults.append(f"{name}: no setup slack at its data input")
    if not endpoints:
        fail("no register has a setup slack")

    # Stages
    by_stage = defaultdict(list)
    for name, slack in endpoints:
        by_stage[stage_of(name)].append((slack, name))
    stages = sorted(stage for stage in by_stage if stage is not None)
    if not stages:
        faults.append("no register carries a stage suffix _sNN")
    for stage in sorted(set(range(1, max(stages, default=0) + 1)) - set(stages)):
        faults.append(f"stage {stage:02d} has no register endpoint")
    stage_rows = []
    for stage in stages + ([None] if None in by_stage else []):
        slack, name = min(by_stage[stage])
        label = f"{stage:02d}" if stage is not None else "none"
        stage_rows.append([label, f"{len(by_stage[stage]):,}", f"{slack:.1f}", f"``{name}``"])

    # Sign-off and the flow's extraction
    worst, worst_end = header["worst"]
    if worst is None:
        faults.append("no worst setup slack")
        worst = min(slack for _, slack in endpoints)
    compared = None
    if args.source == "signoff":
        signoff = signoff_worst(args.signoff_report)
        if signoff is not None:
            if abs(worst - signoff) > SIGNOFF_TOLERANCE_PS:
                faults.append(f"worst setup slack {worst:.1f} ps, sign-off {signoff:.1f} ps, "
                              f"more than {SIGNOFF_TOLERANCE_PS:.1f} ps apart")
            flow = None
            if "flow_extraction" in header:
                flow_spef, flow_worst, flow_end = header["flow_extraction"]
                flow_pf = total_capacitance_pf(flow_spef)
                signoff_pf = total_capacitance_pf(args.parasitics)
                if None not in (flow_worst, flow_pf, signoff_pf):
                    flow = (flow_spef, flow_worst, flow_end, flow_pf, signoff_pf)
            compared = (signoff, flow)

    # Table registers by bus
    buses = defaultdict(list)
    for name in synthesis:
        if name.startswith("tables."):
            buses[BUS_PATTERN.sub("", name)].append(name)
    if not buses:
        faults.append("no table register (tables.*) in the synthesized netlist")
    bus_rows = []
    for bus, names in sorted(buses.items()):
        figures = [figures_of(name, registers, synthesis, "table register") for name in names]
        known = [(register, before) for register, before in figures if register and before]
        if len(known) < len(names):
            continue
        starts = [register["start"] for register, _ in known if register["start"] is not None]
        bus_rows.append([f"``{bus}``", len(names),
                         max(before[0] for _, before in known), max(before[1] for _, before in known),
                         max(register["loads"] for register, _ in known),
                         max(register["leaves"] for register, _ in known),
                         slack_text(min(starts) if starts else None)])

    # Highest fanout
    # A clone has no figures at synthesis of its own.
    clone_names = {clone["clone"] for clone in clones}
    ranked = sorted(registers, key=lambda name: (-registers[name]["leaves"], name))[:HIGHEST_FANOUT]
    fanout_rows = []
    for name in ranked:
        if name in clone_names:
            register, before = registers[name], ("clone", "clone")
        else:
            register, before = figures_of(name, registers, synthesis, "high-fanout register")
        if before is None:
            before = ("none", "none")
        fanout_rows.append([f"``{name}``", before[0], before[1], register["loads"], register["leaves"],
                            register["repeaters"], slack_text(register["start"])])

    # Clone criterion
    candidates = sorted((register["start"], name) for name, register in registers.items()
                        if register["leaves"] >= CLONE_LEAVES and register["start"] is not None)
    cloned = {clone["original"] for clone in clones}
    for slack, name in candidates:
        if slack < CLONE_SLACK_PS and name in synthesis and name not in cloned:
            faults.append(f"{name}: starts {slack:.1f} ps with {registers[name]['leaves']} leaves "
                          f"and has no clone")
    widest = sum(1 for register in registers.values() if register["leaves"] >= CLONE_LEAVES)

    text = [
        ".. " + "=" * 75,
        ".. stage_table.rst : routed slack and fanout of the tile's registers",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/stage_table.py (make stage-table) from the routed",
        f".. tile {header['layout']}. Do not edit.",
        "",
        "================",
        "Tile Stage Table",
        "================",
        "",
    ]
    text += paragraph(
        "The tile's pipeline registers carry their stage in the suffix ``_sNN``.",
        "This table gives the routed worst setup slack of every stage, the fanout",
        "and slack of the table registers and of the tile's highest-fanout",
        "registers, and the registers cloned from placed timing.")
    text += [""]

    text += heading("1 Timing Basis", "=")
    text += basis_text(args, header, worst, worst_end, compared)
    text += [""]

    text += heading("2 Setup Slack by Stage", "=")
    text += paragraph(
        "Every register data input is an endpoint, counted in the stage that its",
        "register's suffix names. Registers without a suffix (table registers, the",
        "table bus and reset registers) are counted in the row marked none. The",
        f"{len(spares)} spare flops of the layout (``spare_iNN_flop_n``) have their",
        "inputs tied low and time no path, so they are left out of every table of",
        "this document. The worst slack of each stage over the tile's",
        f"{len(endpoints):,} register endpoints is listed below.")
    text += [rst_table(["Stage", "Endpoints", "Worst slack (ps)", "Worst endpoint"], stage_rows), "", ""]

    text += heading("3 Fanout", "=")
    text += paragraph(
        "Fanout is counted in two ways. Net loads are the loads on the register's",
        "own output net. Leaves are the loads behind the buffer and inverter tree",
        "on that net, which in the synthesized netlist is the inverter behind",
        "each QN flop and on the routed tile also holds what placement and repair",
        "inserted. Scan inputs, and repeaters that feed scan inputs alone, are not",
        "counted, because the functional mode holds ``scan_en`` at 0. Start slack",
        "is the worst setup slack of the paths that a register starts, in the",
        "timing of section 1.")

    text += heading("3.1 Table registers", "-")
    max_table_leaves = max((row[5] for row in bus_rows), default=0)
    text += paragraph(
        "The palette, curve segment and object slot registers are written over",
        "the table bus during blanking and feed the evaluators, compositor and",
        f"curve. No table register reaches more than {max_table_leaves} leaves. Their",
        "figures are given below by bus, each the largest or the worst over the",
        "bus's bits.")
    text += [rst_table(["Bus", "Bits", "Synthesis net loads", "Synthesis leaves",
                        "Routed net loads", "Routed leaves", "Worst start slack (ps)"], bus_rows), ""]

    text += heading("3.2 Highest-fanout registers", "-")
    text += paragraph(
        f"The {len(fanout_rows)} registers with the most routed leaves are listed below,",
        "with the repeaters in their routed trees.")
    text += [rst_table(["Register", "Synthesis net loads", "Synthesis leaves", "Routed net loads",
                        "Routed leaves", "Repeaters", "Start slack (ps)"], fanout_rows), "", ""]

    text += heading("4 Registers Cloned from Placed Timing", "=")
    text += paragraph(
        "A register is to be cloned when a path that it starts has less than",
        f"{CLONE_SLACK_PS:.1f} ps of setup slack (the tolerance against sign-off) and",
        f"its output reaches {CLONE_LEAVES} or more leaves, so that a copy for each group",
        "of loads can shorten the path. The criterion is applied to the routed",
        "timing of section 1.")
    if clones:
        text += paragraph(
            "A register of the routed tile that synthesis did not write is a clone,",
            "and its original is the register that shares its data net. The clones",
            "are listed below with the leaves before and after.")
        text += [rst_table(["Original", "Leaves before", "Clone", "Leaves after (original, clone)",
                            "Start slack (ps)"],
                           [[f"``{c['original']}``", c["before"], f"``{c['clone']}``",
                             f"{c['original_after']}, {c['clone_after']}", slack_text(c["start"])]
                            for c in clones]), ""]
    else:
        lowest = f"{candidates[0][0]:.1f} ps" if candidates else "none"
        text += paragraph(
            f"No register meets the criterion. Of the {widest:,} registers with",
            f"{CLONE_LEAVES} or more leaves, the lowest start slack is {lowest}. The",
            f"{min(NEAREST_CLONE, len(candidates))} nearest to the criterion are listed below.")
        text += [rst_table(["Register", "Routed leaves", "Start slack (ps)"],
                           [[f"``{name}``", registers[name]["leaves"], f"{slack:.1f}"]
                            for slack, name in candidates[:NEAREST_CLONE]]), ""]
        text += paragraph(
            f"Spare flops aside, the routed tile holds the same {len(registers):,} registers",
            "under the same names as the synthesized netlist, so none was cloned.")

    for clone in clones:
        print(f"stage_table: clone {clone['clone']} of {clone['original']}, fanout {clone['before']} "
              f"before, {clone['original_after']} and {clone['clone_after']} after")
    return "\n".join(text), stage_rows, bus_rows


def main():
    parser = argparse.ArgumentParser(description="Write the tile's stage table.")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--source", choices=("signoff", "flow"), required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.source == "signoff" and not args.signoff_report:
        fail("sign-off parasitics need --signoff-report")

    header, registers, repeaters = read_registers(args.registers)
    if not repeaters:
        fail(f"{args.registers} names no buffer or inverter")

    # Spare flops are added by the layout, off every path
    spares = sorted(name for name in registers if SPARE_FLOP.fullmatch(name))
    for name in spares:
        del registers[name]
    print(f"stage_table: {len(spares)} spare flops left out, {len(registers):,} registers timed")

    check_parasitics(args, header)
    instances, outputs = read_netlist(args.synth)
    synthesis = synthesis_fanout(instances, outputs, repeaters)
    clones = find_clones(registers, synthesis)
    text, stage_rows, bus_rows = write_document(args, header, registers, synthesis, clones, spares)
    for row in stage_rows:
        print(f"stage {row[0]:>4}  endpoints {row[1]:>6}  worst {row[2]:>8} ps")
    print(f"worst {header['worst'][0]} ps, parasitics {header['parasitics']}")

    if faults:
        for fault in faults[:50]:
            print(f"FAIL {fault}")
        print(f"STAGE TABLE FAIL: {len(faults)} faults")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"STAGE TABLE PASS: {len(stage_rows)} stages, {len(bus_rows)} table buses, "
          f"{len(clones)} clones, written to {args.out}")


if __name__ == "__main__":
    main()
