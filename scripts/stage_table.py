#!/usr/bin/env python3
# ============================================================================
# stage_table.py : routed setup slack by tile pipeline stage
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

STAGE_PATTERN = re.compile(r"_s(\d\d)(?:\[|$|\$|_)")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

faults = []


def fail(message):
    sys.exit(f"stage_table: {message}")


# ============================================================================
# Endpoints
# ============================================================================

def read_endpoints(path):
    endpoints = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"\{?([^{}]+?)\}? (\S+) (\S+)", line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name, master, slack = match.groups()
            try:
                value = float(slack)
            except ValueError:
                value = None
            if value is None or abs(value) > 1e6:
                faults.append(f"{name}: no setup slack ({slack})")
                continue
            endpoints.append((name, master, value))
    if not endpoints:
        fail(f"{path} holds no endpoints")
    return endpoints


def stage_of(name):
    match = STAGE_PATTERN.search(name)
    return int(match.group(1)) if match else None


# ============================================================================
# Netlists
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


# Loads of every net: input pins of cells, apart from scan inputs, and
# output ports
def net_loads(instances, outputs):
    loads = defaultdict(int)
    for master, pins in instances.values():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "SI" and net:
                loads[net] += 1
    for port in outputs:
        loads[port] += 1
    return loads


def registers(instances):
    return {name: pins for name, (master, pins) in instances.items() if REGISTER_PATTERN.match(master)}


def output_net(pins):
    return pins.get("QN") or pins.get("Q") or ""


# A register of the layout that synthesis did not write is a clone of the
# register that shares its data input.
def find_clones(synth_path, final_path):
    synth, synth_outputs = read_netlist(synth_path)
    final, final_outputs = read_netlist(final_path)
    synth_registers, final_registers = registers(synth), registers(final)
    synth_loads, final_loads = net_loads(synth, synth_outputs), net_loads(final, final_outputs)

    by_data = defaultdict(list)
    for name, pins in final_registers.items():
        if name in synth_registers:
            by_data[pins.get("D")].append(name)

    clones = []
    for name, pins in sorted(final_registers.items()):
        if name in synth_registers:
            continue
        originals = by_data.get(pins.get("D"), [])
        if not originals:
            faults.append(f"{name}: a register of the layout alone, with no original on its data input")
            continue
        original = originals[0]
        clones.append({
            "original": original,
            "clone": name,
            "before": synth_loads[output_net(synth_registers[original])],
            "original_after": final_loads[output_net(final_registers[original])],
            "clone_after": final_loads[output_net(pins)],
        })
    missing = sorted(set(synth_registers) - set(final_registers))
    for name in missing[:10]:
        faults.append(f"{name}: a register of synthesis that the layout lacks")
    return clones, len(synth_registers), len(final_registers)


# ============================================================================
# Table
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_table(args, endpoints, clones, synth_count, final_count):
    by_stage = defaultdict(list)
    for name, master, slack in endpoints:
        by_stage[stage_of(name)].append((slack, name))
    stages = sorted(stage for stage in by_stage if stage is not None)
    gaps = sorted(set(range(1, max(stages) + 1)) - set(stages)) if stages else []
    if not stages:
        faults.append("no register carries a stage suffix _sNN")
    for stage in gaps:
        faults.append(f"stage {stage:02d} has no register endpoint")

    rows = []
    for stage in stages + ([None] if None in by_stage else []):
        slack, name = min(by_stage[stage])
        label = f"{stage:02d}" if stage is not None else "none"
        rows.append([label, f"{len(by_stage[stage]):,}", f"{slack:.1f}", f"``{name}``"])
    worst = min(slack for _, _, slack in endpoints)

    text = [
        ".. " + "=" * 75,
        ".. stage_table.rst : routed setup slack of the tile pipeline stages",
        ".. " + "=" * 75,
        "",
        f".. Written by scripts/stage_table.py (make stage-table) from {args.database}.",
        "",
        "=============================",
        "Tile Stage Table",
        "=============================",
        "",
        "1 Setup Slack by Stage",
        "======================",
        "",
        "The routed tile was timed in the functional mode at the slow corner",
        "(SS, 0.63 V, 100 C) with its extracted parasitics, its propagated clock",
        "tree and the derates of its constraints. Every register data input is an",
        "endpoint, and it is counted in the stage that its register's suffix",
        "``_sNN`` names. Registers without a suffix (table registers, the reset",
        "pipeline and the bus registers) are counted in the row marked none.",
        "",
        f"The worst slack of each stage is listed below. The tile's worst setup",
        f"slack is {worst:.1f} ps over {len(endpoints):,} endpoints.",
        "",
        rst_table(["Stage", "Endpoints", "Worst slack (ps)", "Worst endpoint"], rows),
        "",
        "",
        "2 Registers Cloned from Placed Timing",
        "=====================================",
        "",
    ]
    if clones:
        text += [
            "A register of the routed netlist that synthesis did not write is a",
            "clone, and its original is the register that shares its data input.",
            "Fanout counts the loads of the register's output net, apart from scan",
            "inputs. The clones are listed below.",
            "",
            rst_table(["Original", "Fanout before", "Clone", "Fanout after (original, clone)"],
                      [[f"``{c['original']}``", c["before"], f"``{c['clone']}``",
                        f"{c['original_after']}, {c['clone_after']}"] for c in clones]),
        ]
    else:
        text += [
            f"No register was cloned. The routed netlist holds the same {final_count:,}",
            f"registers under the same names as the synthesized netlist ({synth_count:,}),",
            "so placement and its repairs met timing with buffers and sizing alone.",
        ]
    text.append("")

    for clone in clones:
        print(f"stage_table: clone {clone['clone']} of {clone['original']}, fanout {clone['before']} "
              f"before, {clone['original_after']} and {clone['clone_after']} after")
    return "\n".join(text), rows


def main():
    parser = argparse.ArgumentParser(description="Write the tile's stage table.")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    endpoints = read_endpoints(args.endpoints)
    clones, synth_count, final_count = find_clones(args.synth, args.final)
    text, rows = write_table(args, endpoints, clones, synth_count, final_count)
    for row in rows:
        print(f"stage {row[0]:>4}  endpoints {row[1]:>6}  worst {row[2]:>8} ps")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"STAGE TABLE FAIL: {len(faults)} faults")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"STAGE TABLE PASS: {len(rows)} rows, {len(clones)} clones, written to {args.out}")


if __name__ == "__main__":
    main()
