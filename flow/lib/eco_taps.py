#!/usr/bin/env python3
# =============================================================================
# eco_taps.py : nets of a routed netlist found by logic function
# =============================================================================

import argparse
import gzip
import random
import re
import sys
import threading

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# =============================================================================
# Netlist and cell functions
# =============================================================================

def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {p.group(1): p.group(2).strip() for p in pin.finditer(body)})
    return cells


def read_functions(paths, masters):
    functions, sequential = {}, set()
    for path in paths:
        depth, cell, pin = 0, None, None
        with open_text(path) as liberty:
            for line in liberty:
                text = re.sub(r"/\*.*?\*/", "", line)
                group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = name if name in masters else None
                    elif depth == 2 and cell and kind == "pin":
                        pin = name
                    elif depth == 2 and cell and kind in ("ff", "latch", "statetable"):
                        sequential.add(cell)
                elif cell and pin and depth == 3:
                    attribute = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
                    if attribute:
                        code = attribute.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = compile(code, f"{cell}.{pin}", "eval")
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return functions, sequential


# =============================================================================
# Simulation
# =============================================================================

# Every net takes a vector of values. The named registers run through all
# their combinations, every other register, port and macro output takes
# random values, and gates are evaluated from their Liberty functions. A
# net whose vector equals the target's in two runs with different random
# values is that function of the named registers alone.
class Simulation:
    def __init__(self, cells, functions, sequential):
        self.cells, self.functions, self.sequential = cells, functions, sequential
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name

    def run(self, leaves, width, seed, roots):
        self.values, self.mask = dict(leaves), (1 << width) - 1
        self.random, self.width = random.Random(seed), width
        for net in roots:
            self.evaluate(net)
        return self.values

    def evaluate(self, net):
        if net in self.values:
            return self.values[net]
        name = self.driver.get(net)
        master, pins = self.cells[name] if name else (None, {})
        outputs = self.functions.get(master, {}) if master not in self.sequential else {}
        if not outputs:
            self.values[net] = self.random.getrandbits(self.width)
            return self.values[net]
        inputs = {pin: self.evaluate(other) for pin, other in pins.items() if pin not in outputs}
        for pin, code in outputs.items():
            if pin in pins:
                self.values[pins[pin]] = eval(code, {}, inputs) & self.mask
        return self.values[net]


# =============================================================================
# Main
# =============================================================================

# A register is named as in the RTL. Synthesis appends its kind (for example
# $_SDFF_PP0_), and a cloned copy has a further number, which is left out.
def register(cells, name):
    kind = re.compile(re.escape(name) + r"\$_[A-Z]+(_[A-Z0-9]+)*_")
    found = [cell for cell in cells if cell == name or kind.fullmatch(cell)]
    if len(found) != 1:
        sys.exit(f"eco_taps: register {name} matches {len(found)} cells")
    return found[0]


def register_net(cells, name):
    pins = cells[register(cells, name)][1]
    if "QN" in pins:
        return pins["QN"], True
    if "Q" in pins:
        return pins["Q"], False
    sys.exit(f"eco_taps: register {name} has no output")


def main():
    parser = argparse.ArgumentParser(description="find nets by their function of named registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spec", required=True, help="Python file defining REGISTERS, ROOTS and TAPS")
    parser.add_argument("--instance", action="append", required=True, help="prefix of one copy, e.g. g_port[0].")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = {}
    exec(open(args.spec).read(), spec)
    cells = read_netlist(args.netlist)
    functions, sequential = read_functions(args.liberty, {master for master, _ in cells.values()})
    simulation = Simulation(cells, functions, sequential)

    lines = [f"# Generated by eco_taps.py from {args.netlist}; do not edit."]
    for prefix in args.instance:
        # Every combination of the named registers appears at least 64 times,
        # against other random values each time, so that a net that also
        # reads other registers cannot match by chance.
        symbols = list(spec["REGISTERS"])
        width = max(1 << len(symbols), 4096)
        leaves, inverted = {}, {}
        for index, symbol in enumerate(symbols):
            net, is_inverted = register_net(cells, prefix + spec["REGISTERS"][symbol])
            vector = 0
            for column in range(width):
                if (column >> index) & 1:
                    vector |= 1 << column
            mask = (1 << width) - 1
            leaves[net] = (~vector & mask) if is_inverted else vector
            inverted[symbol] = vector
        roots = []
        for root in spec["ROOTS"]:
            name = register(cells, prefix + root)
            if "D" not in cells[name][1]:
                sys.exit(f"eco_taps: register {name} has no D input")
            roots.append(cells[name][1]["D"])
        runs = [simulation.run(leaves, width, seed, roots) for seed in (1, 2)]
        mask = (1 << width) - 1
        for tap, expression in spec["TAPS"].items():
            target = eval(expression, {}, dict(inverted)) & mask
            found = sorted(net for net, value in runs[0].items()
                           if value == target and runs[1].get(net) == target)
            if not found:
                sys.exit(f"eco_taps: {prefix}: no net computes {tap} = {expression}")
            # The net nearest the registers: fewest cells behind it, then name
            chosen = min(found, key=lambda net: (cells[simulation.driver[net]][0].startswith("BUF"), net)
                         if net in simulation.driver else (False, net))
            lines.append(f"set eco_tap({prefix},{tap}) {{{chosen}}}")
            print(f"{prefix}{tap}: {chosen} ({len(found)} nets)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


# The evaluation recurses through deep cones, so it runs in a thread with a
# large stack, and the thread's exit status is passed on.
def guarded(status):
    try:
        main()
    except SystemExit as stop:
        status.append(stop.code)
    except BaseException as error:
        status.append(f"eco_taps: {error!r}")


if __name__ == "__main__":
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(200000)
    status = []
    worker = threading.Thread(target=guarded, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 0)
