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


# Cells of a netlist with the loads and driver of every net, and its
# buffers and inverters
def read_graph(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    instances, _ = read_netlist(path)
    pins = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            output = pin in OUTPUT_PINS
            pins[master][pin] = {"direction": "OUTPUT" if output else "INPUT", "use": "SIGNAL"}
            if net and output:
                drivers[net] = (name, pin)
            elif net:
                loads[net].append((name, pin))
    return {"instances": instances, "loads": loads, "drivers": drivers, "through": repeaters(pins)}


# The next scan input or scan_out port behind a net. The buffers and
# inverters between two links (port buffers, hold repair and the chain's end
# cell) are passed. A flop's output also feeds its logic, so a link on the
# net itself comes first, and two links at one depth are a fault.
def next_link(graph, net):
    instances, loads, through = graph["instances"], graph["loads"], graph["through"]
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


# Each chain from scan_in[k] through the flops' SI and QN to scan_out[k],
# with the flops that it passes. A chain that does not reach its own
# scan_out keeps the flops found up to its fault.
def trace_netlist(path, graph=None):
    graph = graph or read_graph(path)
    instances = graph["instances"]
    with open(path) as handle:
        text = handle.read()
    chains = scan_width(text, path, "scan_in")
    if scan_width(text, path, "scan_out") != chains:
        fail(f"{path}: scan_in and scan_out differ in width")

    members, faults = {}, []
    for chain in range(chains):
        net, flops, last = f"scan_in[{chain}]", [], f"port scan_in[{chain}]"
        members[chain] = flops
        while True:
            kind, found = next_link(graph, net)
            if kind == "port" and found == f"scan_out[{chain}]":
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
    return members, faults


def netlist_lengths(args):
    members, faults = trace_netlist(args.netlist)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{args.netlist}: {len(faults)} of {len(members)} chains not traced")
    found = {chain: len(flops) for chain, flops in members.items()}
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/scan_sim.py lengths from {args.netlist}; do not edit.\n")
        for chain, length in sorted(found.items()):
            out.write(f"chain {chain} length {length}\n")
    print(f"scan_sim: {len(found)} chains traced in {args.netlist}, "
          f"{min(found.values())} to {max(found.values())} flops")


# ============================================================================
# Spare flops
# ============================================================================

# The spare stage runs after stitching and ties SI, SE and D of every spare
# flop to its island's tie-low net, so no report lists them. A spare flop is
# off the chains when a tie cell feeds its SI and its outputs reach no scan
# input or scan_out port. Repair may not buffer the tie nets, so the cell
# on a spare's SI must be the tie cell itself.
SPARE_FLOP = re.compile(r"spare_i(\d+)_flop_\d+")
TIE_CELL   = re.compile(r"TIE(HI|LO)x\w+_ASAP7_75t_(R|L|SL)")


def spare_faults(graph, name):
    instances, drivers = graph["instances"], graph["drivers"]
    connections = instances[name][1]
    faults = []
    net = connections.get("SI")
    driver = drivers.get(net) if net else None
    if not net:
        faults.append(f"spare flop {name} has no scan input net")
    elif driver is None:
        faults.append(f"spare flop {name} takes its scan input from {net}, which no cell drives")
    elif not TIE_CELL.fullmatch(instances[driver[0]][0]):
        faults.append(f"spare flop {name} takes its scan input from {driver[0]} ({driver[1]})")
    for pin, net in sorted(connections.items()):
        if pin not in OUTPUT_PINS or not net:
            continue
        kind, found = next_link(graph, net)
        if kind in ("port", "flop"):
            faults.append(f"spare flop {name} reaches the scan input of {found} from {pin}")
        elif kind == "branch":
            faults.append(f"spare flop {name} {found} from {pin}")
    return faults


# The spare flops of one level, and every scan flop of its netlist either
# on a chain of its report or a spare flop by name. Chains are traced only
# in a netlist whose chains do not pass macros.
def level_spares(netlist, report, traced):
    graph = read_graph(netlist)
    flops = {name for name, (master, _) in graph["instances"].items() if master.startswith("SDF")}
    spare = sorted(name for name in flops if SPARE_FLOP.fullmatch(name))
    listed = {}
    for chain, entry in read_report(report).items():
        for member in entry["members"]:
            listed[member.replace("\\", "")] = chain

    faults = []
    for name in spare:
        faults += spare_faults(graph, name)
        if name in listed:
            faults.append(f"spare flop {name} is listed on chain {listed[name]} of {report}")
    if traced:
        members, _ = trace_netlist(netlist, graph)
        for chain, names in sorted(members.items()):
            for position, name in enumerate(names):
                if SPARE_FLOP.fullmatch(name):
                    faults.append(f"spare flop {name} is on chain {chain}, link {position + 1} of {len(names)}")

    # Flop totals, spare flops taken out by name
    design = flops - set(spare)
    unlisted = sorted(design - listed.keys())
    absent = sorted(listed.keys() - design)
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops of {netlist} that are no spare are on no chain of {report}, "
                      f"first {unlisted[0]}")
    if absent:
        faults.append(f"{len(absent)} flops on the chains of {report} are not in {netlist}, first {absent[0]}")
    islands = len({SPARE_FLOP.fullmatch(name).group(1) for name in spare})
    print(f"scan_sim: {netlist}: {len(flops):,} scan flops, {len(listed):,} on the chains of {report} "
          f"and {len(spare)} spare flops in {islands} island{'' if islands == 1 else 's'}")
    return spare, faults


def spares(args):
    if bool(args.tile_netlist) != bool(args.tile_report):
        fail("--tile-netlist and --tile-report go together")
    own, faults = level_spares(args.netlist, args.report, traced=not args.tile_netlist)
    names = list(own)
    if args.tile_netlist:
        tile, tile_faults = level_spares(args.tile_netlist, args.tile_report, traced=True)
        faults += tile_faults
        with open(args.tile_netlist) as handle:
            module = re.search(r"^\s*module\s+(\S+?)\s*\(", handle.read(), re.M)
        if not module:
            fail(f"{args.tile_netlist}: no module")
        with open(args.netlist) as handle:
            copies = [name.lstrip("\\") for name in
                      re.findall(rf"^\s*{re.escape(module.group(1))}\s+(\S+)\s*\(", handle.read(), re.M)]
        if not copies:
            fail(f"{args.netlist} holds no instance of {module.group(1)}")
        names += [f"{copy}/{name}" for copy in copies for name in tile]
        print(f"scan_sim: {len(own)} spare flops of the level's own and {len(copies)} x {len(tile)} "
              f"in the instances of {module.group(1)}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{len(faults)} faults of the spare flops")
    if not names:
        fail(f"{args.netlist} holds no spare flop (spare_iNN_flop_n)")
    with open(args.out, "w") as out:
        json.dump({"spare_flops": names}, out, indent=1)
    print(f"scan_sim: {len(names)} spare flops, none in a chain")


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
    try:
        spare = json.load(open(args.spares))["spare_flops"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no spare flop list in {args.spares} ({error})")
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
    print(f"SCAN SHIFT {verdict}: {len(chains) - faults} of {len(chains)} chains, {len(rows)} cycles, "
          f"{len(spare)} spare flops, none in a chain")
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

    command = commands.add_parser("spares", help="spare flops by name, none on a chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True, help="chain report of the same level")
    command.add_argument("--tile-netlist", help="netlist of the tile that the level instantiates")
    command.add_argument("--tile-report")
    command.add_argument("--out", required=True)
    command.set_defaults(run=spares)

    command = commands.add_parser("check", help="compare the shift log with the lengths")
    command.add_argument("--expect", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--spares", required=True, help="spare flop list of the spares command")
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
