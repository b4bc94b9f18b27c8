#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : expected chain lengths and the shift log verdict
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from check_floorplan import repeaters
from stage_table import OUTPUT_PINS, read_netlist

# Cycles past the longest chain, so that every chain shows this many bits
MARGIN = 256


def fail(message):
    sys.exit(f"scan_sim: {message}")


# ============================================================================
# Chain reports
# ============================================================================

# A chain header and its member lines, with the fields of the header
def read_report(path):
    chains = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = dict(re.findall(r"\b(clock|tile|top|length) (\S+)", line))
                pair = re.search(r"\bchains (\d+) (\d+)", line)
                if pair:
                    fields["chains"] = (int(pair.group(1)), int(pair.group(2)))
                if "clock" not in fields or "length" not in fields:
                    fail(f"{path}:{number}: unparsed chain header")
                current = int(line.split()[1])
                chains[current] = {"fields": fields, "members": [], "header": line.strip()}
            else:
                member = re.match(r"\s+(\d+)\s+(\S+)\s+(same|inverted)$", line)
                if current is None or not member:
                    fail(f"{path}:{number}: unparsed line")
                chains[current]["members"].append(member.group(2))
    if not chains:
        fail(f"{path} holds no chains")
    return chains


def tile_lengths(path):
    lengths = {}
    for chain, entry in read_report(path).items():
        stated = int(entry["fields"]["length"])
        if stated != len(entry["members"]):
            fail(f"{path}: chain {chain} states {stated} flops and lists {len(entry['members'])}")
        lengths[chain] = stated
    return lengths


# Top chains through a tile pass both of its chains, then the top flops.
# Every chain whose stated length differs from that sum is listed.
def top_lengths(path, tiles):
    lengths, faults = {}, []
    for chain, entry in read_report(path).items():
        fields = entry["fields"]
        own = len(entry["members"])
        if "top" in fields and int(fields["top"]) != own:
            fail(f"{path}: chain {chain} states {fields['top']} top flops and lists {own}")
        length = own
        parts = f"{own} top flops"
        if "tile" in fields:
            if "chains" not in fields:
                fail(f"{path}: chain {chain} names a tile but not its chains")
            low, high = fields["chains"]
            if low not in tiles or high not in tiles:
                fail(f"{path}: chain {chain} passes tile chains {low} and {high}, which the tile lacks")
            length += tiles[low] + tiles[high]
            parts = f"tile chains {low} ({tiles[low]}) and {high} ({tiles[high]}) and {parts}"
        stated = int(fields["length"])
        if stated != length:
            faults.append(f"chain {chain}: the report states length {stated}, {parts} add up to {length}")
        lengths[chain] = length
    return lengths, faults


def expect(args):
    tiles = tile_lengths(args.tile)
    if args.top:
        lengths, faults = top_lengths(args.top, tiles)
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            fail(f"{args.top}: {len(faults)} of {len(lengths)} chains state a length other than their flops")
        clocks = {chain: entry["fields"]["clock"] for chain, entry in read_report(args.top).items()}
    else:
        lengths = tiles
        clocks = {chain: entry["fields"]["clock"] for chain, entry in read_report(args.tile).items()}
    if sorted(lengths) != list(range(len(lengths))):
        fail(f"chains are not numbered 0 to {len(lengths) - 1}")
    table = {"chains": [{"chain": chain, "clock": clocks[chain], "length": lengths[chain]}
                        for chain in sorted(lengths)],
             "cycles": max(lengths.values()) + MARGIN}
    with open(args.out, "w") as out:
        json.dump(table, out, indent=1)
    with open(args.cycles, "w") as out:
        out.write(f"{table['cycles']}\n")
    print(f"scan_sim: {len(lengths)} chains, longest {max(lengths.values())}, "
          f"{table['cycles']} shift cycles")


# ============================================================================
# Netlist chains
# ============================================================================

def scan_width(text, path, port):
    match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.M)
    if not match:
        fail(f"{path}: no port {port}")
    return int(match.group(1)) + 1


# Each chain from scan_in[k] through the flops' SI and QN to scan_out[k]. The
# buffers and inverters between two links (port buffers, hold repair and the
# chain's end cell) are passed. A flop's output also feeds its logic, so a
# link on the net itself comes first, and two links at one depth are a fault.
def trace_netlist(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    instances, _ = read_netlist(path)
    with open(path) as handle:
        text = handle.read()
    chains = scan_width(text, path, "scan_in")
    if scan_width(text, path, "scan_out") != chains:
        fail(f"{path}: scan_in and scan_out differ in width")

    pins = defaultdict(dict)
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            output = pin in OUTPUT_PINS
            pins[master][pin] = {"direction": "OUTPUT" if output else "INPUT", "use": "SIGNAL"}
            if net and not output:
                loads[net].append((name, pin))
    through = repeaters(pins)

    def next_link(net):
        frontier, visited = [net], {net}
        while frontier:
            links = [name for current in frontier for name, pin in loads[current] if pin == "SI"]
            ports = [current for current in frontier if re.fullmatch(r"scan_out\[\d+\]", current)]
            if len(links) + len(ports) > 1:
                return "branch", f"reaches {', '.join(ports + links)}"
            if ports:
                return "port", ports[0]
            if links:
                return "flop", links[0]
            following = []
            for current in frontier:
                for name, pin in loads[current]:
                    master, connections = instances[name]
                    if master in through and pin == through[master][0]:
                        after = connections.get(through[master][1])
                        if after and after not in visited:
                            visited.add(after)
                            following.append(after)
            frontier = following
        return "lost", "reaches no scan input or scan_out port"

    lengths, faults = {}, []
    for chain in range(chains):
        net, flops, last = f"scan_in[{chain}]", [], f"port scan_in[{chain}]"
        while True:
            kind, found = next_link(net)
            if kind == "port" and found == f"scan_out[{chain}]":
                lengths[chain] = len(flops)
                break
            if kind == "port":
                faults.append(f"chain {chain} ends at {found} after {last}")
            elif kind == "flop" and found in flops:
                faults.append(f"chain {chain} loops back to {found} after {last}")
            elif kind == "flop":
                flops.append(found)
                last = f"flop {found}"
                net = instances[found][1].get("QN")
                if net:
                    continue
                faults.append(f"chain {chain} stops at {last}, which drives no QN net")
            else:
                faults.append(f"chain {chain} {found} after {last} (net {net})")
            break
    return lengths, faults


def netlist_lengths(args):
    found, faults = trace_netlist(args.netlist)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{args.netlist}: {len(faults)} of {len(found) + len(faults)} chains not traced")
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/scan_sim.py lengths from {args.netlist}; do not edit.\n")
        for chain, length in sorted(found.items()):
            out.write(f"chain {chain} length {length}\n")
    print(f"scan_sim: {len(found)} chains traced in {args.netlist}, "
          f"{min(found.values())} to {max(found.values())} flops")


# ============================================================================
# Log verdict
# ============================================================================

def read_log(path, chains):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().split()
        if header[:1] != ["chains"] or int(header[1]) != chains:
            fail(f"{path}: the log is not of {chains} chains")
        finished = False
        for number, line in enumerate(handle, 2):
            if line.strip() == "done":
                finished = True
                break
            words = line.split()
            if len(words) != 3 or int(words[0]) != len(rows) or len(words[1]) != chains or len(words[2]) != chains:
                fail(f"{path}:{number}: unparsed line")
            rows.append((words[1][::-1], words[2][::-1]))
    if not finished:
        fail(f"{path}: the log ends before the last cycle")
    return rows


def matches(inputs, outputs, delay, invert):
    flip = {"0": "1", "1": "0"}
    for cycle in range(delay, len(outputs)):
        want = flip.get(inputs[cycle - delay]) if invert else inputs[cycle - delay]
        if outputs[cycle] != want:
            return False
    return True


# The delay and polarity that the output follows, if any, over at least
# MARGIN / 2 cycles
def diagnose(inputs, outputs):
    for delay in range(0, len(outputs) - MARGIN // 2):
        for invert in (False, True):
            if matches(inputs, outputs, delay, invert):
                return delay, invert
    return None


def check(args):
    table = json.load(open(args.expect))
    chains = table["chains"]
    rows = read_log(args.log, len(chains))
    if len(rows) < table["cycles"]:
        fail(f"{args.log}: {len(rows)} cycles logged, {table['cycles']} needed")

    faults = 0
    for entry in chains:
        chain, length = entry["chain"], entry["length"]
        inputs = "".join(row[0][chain] for row in rows)
        outputs = "".join(row[1][chain] for row in rows)
        if matches(inputs, outputs, length, False):
            print(f"pass  chain {chain:2d}  {entry['clock']:8s}  length {length}")
            continue
        faults += 1
        found = diagnose(inputs, outputs)
        unknown = outputs[length:].count("x") + outputs[length:].count("z")
        if found is None:
            cause = f"follows no delay of its input ({unknown} unknown bits after cycle {length})"
        elif found[1]:
            cause = f"passes its input inverted after {found[0]} cycles"
        else:
            cause = f"passes its input after {found[0]} cycles"
        print(f"FAIL  chain {chain:2d}  {entry['clock']:8s}  length {length}: {cause}")

    verdict = "FAIL" if faults else "PASS"
    print(f"SCAN SHIFT {verdict}: {len(chains) - faults} of {len(chains)} chains, {len(rows)} cycles")
    sys.exit(1 if faults else 0)


# ============================================================================
# Bad netlist
# ============================================================================

# Skips one flop of a chain: the flop after it takes the skipped flop's scan
# input. The chain is then one flop short and passes its input inverted.
def skip(args):
    entry = read_report(args.report)[args.chain]
    if args.position + 1 >= len(entry["members"]):
        fail(f"chain {args.chain} has no flop after position {args.position}")
    skipped, next_flop = (name.replace("\\", "") for name in entry["members"][args.position:args.position + 2])
    text = open(args.netlist).read()

    def scan_input(name):
        match = re.search(r"\s\\" + re.escape(name) + r"\s+\([^;]*?\.SI\(([^)]*)\)", text)
        if not match:
            fail(f"{args.netlist}: no flop {name} with a scan input")
        return match

    source = scan_input(skipped).group(1)
    target = scan_input(next_flop)
    text = text[:target.start(1)] + source + text[target.end(1):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"scan_sim: chain {args.chain} skips {skipped} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation: expected lengths and verdict.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect", help="chain lengths from the stitching reports")
    command.add_argument("--tile", required=True)
    command.add_argument("--top")
    command.add_argument("--out", required=True)
    command.add_argument("--cycles", required=True, help="file for the shift cycle count")
    command.set_defaults(run=expect)

    command = commands.add_parser("lengths", help="chain lengths traced in a tile netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=netlist_lengths)

    command = commands.add_parser("check", help="compare the shift log with the lengths")
    command.add_argument("--expect", required=True)
    command.add_argument("--log", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("skip", help="write a netlist with one flop taken out of a chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=skip)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
