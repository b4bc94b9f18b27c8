#!/usr/bin/env python3
# ============================================================================
# spares_bad_def.py : generates a DEF with planted spare-cell faults
# ============================================================================

import argparse
import re
import sys

# Fault and its argument count
FAULTS = {
    "drop_island": 1,
    "drop_cell":   1,
    "rename":      2,
    "master":      2,
    "move":        3,
    "connect":     3,
    "stitch":      1,
}

TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def stop(message):
    sys.exit(f"spares_bad_def: {message}")


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in FAULTS or len(words) - 1 != FAULTS[words[0]]:
                stop(f"{path}:{number}: cannot parse '{line.strip()}'")
            faults.append(words)
    if not faults:
        stop(f"{path} holds no fault")
    return faults


# ============================================================================
# DEF sections
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;[^\n]*\n(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        stop(f"no {name} section")
    return match, [s for s in match.group(1).split(";") if s.strip()]


class Layout:
    def __init__(self, text):
        self.text = text
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.component_match, statements = section(text, "COMPONENTS")
        self.components = {}
        for statement in statements:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                stop(f"cannot parse component '{statement.strip()[:80]}'")
            self.components[match.group(1)] = [match.group(2), statement]

        # Nets keep their wiring text, which the check does not read
        self.net_match, statements = section(text, "NETS")
        self.nets = {}
        for statement in statements:
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                stop(f"cannot parse net '{statement.strip()[:80]}'")
            body = match.group(2)
            plus = body.find("+")
            head, rest = (body, "") if plus < 0 else (body[:plus], body[plus:])
            self.nets[match.group(1)] = [TERM.findall(head), rest]

    def net_of(self, cell, pin):
        for net, (terms, _) in self.nets.items():
            if (cell, pin) in terms:
                return net
        return None

    def detach(self, cell, pin):
        net = self.net_of(cell, pin)
        if net:
            self.nets[net][0].remove((cell, pin))
        return net

    def attach(self, cell, pin, net):
        if net not in self.nets:
            stop(f"no net {net}")
        self.nets[net][0].append((cell, pin))

    def remove_cells(self, names):
        for name in names:
            del self.components[name]
        doomed = set(names)
        for net in list(self.nets):
            terms = self.nets[net][0]
            kept = [term for term in terms if term[0] not in doomed]
            if not kept:
                del self.nets[net]
            elif len(kept) != len(terms):
                self.nets[net][0] = kept

    def cell(self, name):
        if name not in self.components:
            stop(f"no cell {name}")
        return self.components[name]

    def write(self, path, header):
        components = "\n".join(statement.lstrip("\n") + ";" for _, statement in self.components.values())
        nets = "\n".join(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in terms) + (f" {rest}" if rest else "") + ";"
                         for net, (terms, rest) in self.nets.items())
        text = self.text
        start, end = self.net_match.span()
        text = text[:start] + f"NETS {len(self.nets)} ;\n{nets}\nEND NETS" + text[end:]
        start, end = self.component_match.span()
        text = text[:start] + f"COMPONENTS {len(self.components)} ;\n{components}\nEND COMPONENTS" + text[end:]
        with open(path, "w") as handle:
            handle.write(f"# {header}\n")
            handle.write(text)


# ============================================================================
# Faults
# ============================================================================

def is_flop(layout, name):
    return name in layout.components and layout.components[name][0].startswith("SDF") and not name.startswith("spare_")


# The spare goes between two flops of a chain: its SI takes the link net
# and its QN drives the next flop's SI.
def stitch(layout, spare):
    layout.cell(spare)
    for net, (terms, _) in layout.nets.items():
        sources = [c for c, p in terms if p == "QN" and is_flop(layout, c)]
        sinks = [c for c, p in terms if p == "SI" and is_flop(layout, c)]
        if sources and sinks:
            break
    else:
        stop("no net links two flops of a chain")
    layout.nets[net][0].remove((sinks[0], "SI"))
    layout.detach(spare, "SI")
    layout.attach(spare, "SI", net)
    layout.detach(spare, "QN")
    layout.nets[f"{spare}_scan"] = [[(spare, "QN"), (sinks[0], "SI")], "+ USE SIGNAL "]
    return f"{spare} between {sources[0]} and {sinks[0]}"


def apply(layout, fault):
    kind, arguments = fault[0], fault[1:]
    if kind == "drop_island":
        names = [name for name in layout.components if name.startswith(arguments[0] + "_")]
        if not names:
            stop(f"no cells of island {arguments[0]}")
        layout.remove_cells(names)
        return f"{len(names)} cells of {arguments[0]}"
    if kind == "drop_cell":
        layout.cell(arguments[0])
        layout.remove_cells(arguments)
        return arguments[0]
    if kind == "rename":
        old, new = arguments
        master, statement = layout.cell(old)
        del layout.components[old]
        layout.components[new] = [master, statement.replace(f"- {old} ", f"- {new} ", 1)]
        for terms, _ in layout.nets.values():
            terms[:] = [(new if c == old else c, p) for c, p in terms]
        return f"{old} to {new}"
    if kind == "master":
        name, master = arguments
        old, statement = layout.cell(name)
        layout.components[name] = [master, statement.replace(f"- {name} {old} ", f"- {name} {master} ", 1)]
        return f"{name} from {old} to {master}"
    if kind == "move":
        name = arguments[0]
        dx, dy = (round(float(value) * layout.units) for value in arguments[1:])
        master, statement = layout.cell(name)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            stop(f"{name} is not placed")
        moved = f"{place.group(1)} ( {int(place.group(2)) + dx} {int(place.group(3)) + dy} )"
        layout.components[name] = [master, statement[:place.start()] + moved + statement[place.end():]]
        return f"{name} by ({arguments[1]}, {arguments[2]}) um"
    if kind == "connect":
        name, pin, net = arguments
        layout.cell(name)
        old = layout.detach(name, pin)
        layout.attach(name, pin, net)
        return f"{name} {pin} from {old} to {net}"
    return stitch(layout, arguments[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF with spare islands")
    parser.add_argument("faults", help="faults, one a line")
    parser.add_argument("out", help="DEF to write")
    args = parser.parse_args()

    faults = read_faults(args.faults)
    with open(args.def_file) as handle:
        layout = Layout(handle.read())
    for fault in faults:
        print(f"spares_bad_def: {fault[0]} {apply(layout, fault)}")
    layout.write(args.out, f"Generated by scripts/spares_bad_def.py from {args.def_file} and {args.faults}")


if __name__ == "__main__":
    main()
