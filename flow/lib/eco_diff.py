#!/usr/bin/env python3
# =============================================================================
# eco_diff.py : changed logic between two RTL versions, as an ECO plan
# =============================================================================
"""Write the plan of a functional ECO.

Both RTL versions are elaborated to simple gates without optimization, so
that a local RTL change stays local. An endpoint (a register input, a macro
input or an output port) has changed when its fan-in cone differs in
structure. The plan names every changed or new register and holds, for each
changed endpoint, the gates of its cone in the resynthesized netlist. The
layout stage copies those gates into the routed database and sweeps what
they replace.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.setrecursionlimit(1000000)

COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"eco_diff: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# RTL elaboration
# =============================================================================

def elaborate(files, blackboxes, top, out_json):
    read = ["read_slang", "--top", top, "--single-unit", "--ignore-assertions", "--ignore-timing"]
    for module in blackboxes:
        read += ["--blackboxed-module", module]
    script = " ".join(read + files) + "\n" + "\n".join([
        f"hierarchy -top {top}",
        "proc",
        "flatten -noscopeinfo",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {out_json}",
    ]) + "\n"
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-s", script_path],
                            capture_output=True, text=True)
    os.unlink(script_path)
    if result.returncode != 0 or not os.path.exists(out_json):
        fail("elaboration failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])


class Elaborated:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]

        # A register is named by its output wire, the deepest name first, as
        # synthesis names it.
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                full = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                known = self.names.get(bit)
                if known is None or (full.count("."), -len(full)) > (known.count("."), -len(known)):
                    self.names[bit] = full

        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("in", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.memo = {}

    @staticmethod
    def is_register(cell):
        return cell["type"].startswith("$_") and "FF" in cell["type"]

    def signature(self, bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            result = ("undriven",)
        elif source[0] == "in":
            result = source
        else:
            cell = self.cells[source[1]]
            if self.is_register(cell):
                result = ("register", self.names.get(bit, source[1]))
            elif not cell["type"].startswith("$"):
                result = ("macro", source[1], source[2], source[3])
            else:
                self.memo[bit] = ("loop",)
                inputs = [(pin, self.signature(bits[0])) for pin, bits in sorted(cell["connections"].items())
                          if cell["port_directions"][pin] == "input"]
                if cell["type"] in COMMUTATIVE:
                    inputs = sorted((item for _, item in inputs), key=repr)
                result = hash((cell["type"], tuple(inputs)))
        self.memo[bit] = result
        return result

    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if self.is_register(cell):
                register = self.names.get(cell["connections"]["Q"][0], name)
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input" and pin != "C":
                        found[("register", register, pin)] = bits[0]
            elif not cell["type"].startswith("$"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            found[("macro", name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        return found


# =============================================================================
# Resynthesized netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def bus_name(name, width):
    return name if width == 1 else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header_end = text.index(");") + 2
        body = text[header_end:]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.instances = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            self.instances[name] = (master, {pin: clean(net) for pin, net in PIN.findall(pins)})
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if master.startswith("DFF"):
                self.registers[re.sub(r"\$_\w+_$", "", name)] = name

    @staticmethod
    def is_output(master, pin):
        if master.startswith(("render_tile", "fakeram")):
            return pin.startswith(("out_", "scan_out", "rd_out"))
        return pin in OUTPUT_PINS

    @staticmethod
    def is_boundary(master):
        return master.startswith(("DFF", "SDF", "ICG", "render_tile", "fakeram", "TIE"))


    @staticmethod
    def family(master):
        master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
        return re.sub(r"x\d+(p\d+)?f?$", "", master)

    def signatures(self):
        """Structural signature of every net, blind to sizes, thresholds,
        buffers and inverter pairs, with registers, ports and macros by name."""
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            driver = self.driver.get(net)
            if driver is None:
                result = ("port", net)
            else:
                name, pin = driver
                master, pins = self.instances[name]
                kind = self.family(master)
                if master.startswith("TIE"):
                    result = ("tie", kind)
                elif self.is_boundary(master):
                    result = ("pin", re.sub(r"\$_\w+_$", "", name), pin)
                elif kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    result = signature(pins["A"])
                elif kind == "INV":
                    inner = signature(pins["A"])
                    result = inner[1] if isinstance(inner, tuple) and inner[0] == "not" else ("not", inner)
                else:
                    memo[net] = ("loop",)
                    inputs = sorted((repr(signature(n)) for p, n in pins.items() if not self.is_output(master, p)))
                    result = ("gate", kind, pin, hash(tuple(inputs)))
            memo[net] = result
            return result

        for net in list(self.driver):
            signature(net)
        return memo


# =============================================================================
# Plan
# =============================================================================

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="ECO plan from two RTL versions and the new netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", nargs="+", required=True, help="RTL files of the frozen design")
    parser.add_argument("--new", nargs="+", required=True, help="RTL files after the change")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules kept as black boxes")
    parser.add_argument("--models", nargs="*", default=[], help="files that define the black boxes")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the new RTL")
    parser.add_argument("--base-netlist", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--routed-netlist", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="plan, read by the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    base_json = os.path.join(work, "base.json")
    new_json = os.path.join(work, "new.json")
    elaborate(args.base + args.models, args.blackbox, args.top, base_json)
    elaborate(args.new + args.models, args.blackbox, args.top, new_json)
    base = Elaborated(base_json, args.top)
    new = Elaborated(new_json, args.top)

    base_ends = base.endpoints()
    new_ends = new.endpoints()
    removed = sorted(key for key in base_ends if key not in new_ends)
    changed = sorted(key for key in new_ends
                     if key not in base_ends or base.signature(base_ends[key]) != new.signature(new_ends[key]))
    if removed:
        fail(f"{len(removed)} endpoints of the frozen design are gone, which this flow does not patch: {removed[:5]}")
    if not changed:
        fail("no endpoint differs between the two RTL versions")

    netlist = Netlist(args.netlist)

    # Logic of the new cones that the frozen netlist already has, to reuse
    # from the database: the same structure from the same registers. A
    # buffer or inverter is never taken as the reused driver of a gate's
    # output, so that the stage can check the driver's kind.
    base_netlist = Netlist(args.base_netlist)
    base_signatures = base_netlist.signatures()
    new_signatures = netlist.signatures()
    routed = {}
    for match in INSTANCE.finditer(open(args.routed_netlist).read()):
        routed[clean(match.group(2))] = Netlist.family(match.group(1))
    reusable = {}
    for net, signature in base_signatures.items():
        if not isinstance(signature, tuple) or signature[0] not in ("gate", "not"):
            continue
        name, pin = base_netlist.driver[net]
        master = base_netlist.instances[name][0]
        kind = Netlist.family(master)
        if signature[0] == "gate" and kind in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
            continue
        if signature[0] == "not" and kind != "INV":
            continue
        if routed.get(name) != kind:
            continue
        reusable.setdefault(signature, (name, pin, kind))
    base_registers = {key[1] for key in base_ends if key[0] == "register"}

    # Changed endpoints as pins of the new netlist
    endpoints = []
    new_registers = []
    for key in changed:
        if key[0] == "register":
            instance = netlist.registers.get(key[1])
            if instance is None:
                fail(f"register {key[1]} is not in the new netlist")
            if key[1] not in base_registers:
                if instance not in new_registers:
                    new_registers.append(instance)
            endpoints.append(("register", instance, "D"))
        elif key[0] == "macro":
            fail(f"changed macro input {key} is not supported by this flow")
        else:
            fail(f"changed output port {key} is not supported by this flow")
    endpoints = sorted(set(endpoints))

    # Cones back to registers, ports, macros and tie cells
    cone = []
    seen = set()
    sources = {}

    def walk(net):
        if net in seen or net in sources:
            return
        if net in netlist.inputs:
            sources[net] = ("port", net)
            return
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver in the new netlist")
        name, pin = driver
        master, pins = netlist.instances[name]
        if master.startswith("TIE"):
            sources[net] = ("tie", "1" if master.startswith("TIEHI") else "0")
            return
        if netlist.is_boundary(master):
            sources[net] = ("pin", name, pin)
            return
        signature = new_signatures.get(net)
        if signature in reusable:
            base_name, base_pin, kind = reusable[signature]
            sources[net] = ("reuse", base_name, base_pin, kind)
            return
        seen.add(net)
        for input_pin, input_net in sorted(pins.items()):
            if not netlist.is_output(master, input_pin):
                walk(input_net)
        cone.append(name)

    for _, instance, pin in endpoints:
        walk(netlist.instances[instance][1][pin])

    # Cells of the cone in order from sources to endpoints
    lines = [
        "# Generated by flow/lib/eco_diff.py; do not edit.",
        f"set eco_prefix {args.prefix}",
    ]
    # A new register goes next to the register of its module whose data
    # comes from the most of the same registers (commit for hold, say).
    def source_registers(instance):
        found = set()
        stack = [netlist.instances[instance][1]["D"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            if master.startswith("DFF"):
                found.add(name)
            elif not netlist.is_boundary(master):
                stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
        return found

    siblings = {}
    for instance in new_registers:
        module = instance.rsplit(".", 1)[0] + "."
        own_sources = source_registers(instance)
        best, best_score = None, -1.0
        for name in netlist.registers.values():
            if not name.startswith(module) or name in new_registers or "." in name[len(module):]:
                continue
            other = source_registers(name)
            score = len(own_sources & other) / max(1, len(own_sources | other))
            if score > best_score:
                best, best_score = name, score
        if best is None:
            fail(f"new register {instance} has no register of its own module beside it")
        siblings[instance] = best

    for instance in new_registers:
        master, pins = netlist.instances[instance]
        clock = pins["CLK"]
        clock_driver = netlist.driver.get(clock)
        if clock in netlist.inputs:
            clock_source = ("port", clock)
        elif clock_driver and netlist.instances[clock_driver[0]][0].startswith("ICG"):
            clock_source = ("gate", clock_driver[0])
        else:
            fail(f"new register {instance} has a clock ({clock}) that is neither a port nor a clock gate")
        lines.append(f"eco_register {tcl_word(instance)} {master} {clock_source[0]} {tcl_word(clock_source[1])}"
                     f" {tcl_word(siblings[instance])}")
    for net, source in sorted(sources.items()):
        lines.append(f"eco_source {tcl_word(net)} {' '.join(tcl_word(word) for word in source)}")
    for name in cone:
        master, pins = netlist.instances[name]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {tcl_word(name)} {master} {{{connections}}}")
    for kind, instance, pin in endpoints:
        lines.append(f"eco_endpoint {tcl_word(instance)} {pin} {tcl_word(netlist.instances[instance][1][pin])}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    groups = Counter(re.sub(r"\[\d+\]", "[*]", key[1]) for key in changed if key[0] == "register")
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", netlist.instances[name][0]) for name in cone)
    with open(args.report, "w") as handle:
        handle.write("# Generated by flow/lib/eco_diff.py; do not edit.\n")
        handle.write(f"endpoints compared  {len(new_ends)} (frozen design {len(base_ends)})\n")
        handle.write(f"endpoints changed   {len(changed)}\n")
        handle.write(f"registers new       {len(new_registers)}\n")
        handle.write(f"cone cells          {len(cone)}\n")
        handle.write(f"cone sources        {len(sources)}\n")
        handle.write(f"reused nets         {sum(1 for item in sources.values() if item[0] == 'reuse')}\n")
        handle.write("\nchanged registers by name\n")
        for group, count in sorted(groups.items()):
            handle.write(f"  {count:5d}  {group}\n")
        handle.write("\ncone cells by kind\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:5d}  {master}\n")
    print(f"eco_diff: {len(changed)} endpoints changed, {len(new_registers)} new registers, {len(cone)} cone cells")


if __name__ == "__main__":
    main()
