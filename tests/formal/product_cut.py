#!/usr/bin/env python3
# =============================================================================
# product_cut.py : multipliers of a flattened miter cut to free values
# =============================================================================

import argparse
import re
import sys

CELL = re.compile(r"((?:  attribute [^\n]*\n)*)  cell \$mul (\S+)\n(.*?)\n  end\n", re.S)


def fail(message):
    print(f"product_cut: {message}", file=sys.stderr)
    sys.exit(1)


def parse(body):
    parameters = dict(re.findall(r"^    parameter \\(\w+) (\S+)$", body, re.M))
    ports = dict(re.findall(r"^    connect \\(A|B|Y) (.+)$", body, re.M))
    if set(ports) != {"A", "B", "Y"}:
        fail(f"a $mul cell without A, B and Y:\n{body}")
    return parameters, ports


def wire(name, width):
    return f"  wire width {width} \\{name}\n"


def cell(kind, name, parameters, ports):
    lines = [f"  cell ${kind} \\{name}\n"]
    lines += [f"    parameter \\{key} {value}\n" for key, value in parameters.items()]
    lines += [f"    connect \\{key} {value}\n" for key, value in ports.items()]
    return "".join(lines) + "  end\n"


def compare(name, left, right, width):
    return cell("eq", f"{name}_compare", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
                {"A": left, "B": right, "Y": f"\\{name}"}), wire(name, 1)


def both(name, left, right):
    return cell("and", f"{name}_both", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                {"A": left, "B": right, "Y": f"\\{name}"}), wire(name, 1)


def main():
    parser = argparse.ArgumentParser(description="Cut the products of a flattened miter.")
    parser.add_argument("design", help="RTLIL in")
    parser.add_argument("output", help="RTLIL out")
    parser.add_argument("--current", default="current.", help="instance prefix of the current copy")
    parser.add_argument("--release", default="previous.", help="instance prefix of the release copy")
    parser.add_argument("--clock", default="pix_clk", help="clock of the held products")
    parser.add_argument("--hold", default=r"_y_s03", help="operands whose products keep their last value")
    args = parser.parse_args()

    text = open(args.design).read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        fail("the design must be one flattened module")
    cells = {"current": {}, "release": {}}
    for match in CELL.finditer(text):
        parameters, ports = parse(match.group(3))
        operands = f"{ports['A']} | {ports['B']} | {sorted(parameters.items())}"
        if f"\\{args.current}" in operands:
            side = "current"
        elif f"\\{args.release}" in operands:
            side = "release"
        else:
            fail(f"product {match.group(2)} belongs to neither copy: {operands}")
        key = operands.replace(f"\\{args.release}", f"\\{args.current}")
        if key in cells[side]:
            fail(f"two products on the same operands: {operands}")
        cells[side][key] = (match, parameters, ports)

    if set(cells["current"]) != set(cells["release"]):
        fail("the products of the two copies do not pair up")
    if not cells["current"]:
        fail("no products found")

    # Each product of the current copy becomes a free value, and the matching
    # product of the release copy takes that value whenever its operands equal
    # the current ones. A held product also keeps its last value while its
    # operands keep theirs. Any function obeys both rules, so a proof on the
    # cut design holds on the real one.
    added = []
    spans = []
    for number, key in enumerate(sorted(cells["current"])):
        current, current_parameters, current_ports = cells["current"][key]
        release, _, release_ports = cells["release"][key]
        width_a = int(current_parameters["A_WIDTH"])
        width_b = int(current_parameters["B_WIDTH"])
        width_y = int(current_parameters["Y_WIDTH"])
        prefix = f"product_cut_{number}"

        # Current copy: free, or its last value while the operands hold
        current_value = f"\\{prefix}_free"
        added.append(wire(f"{prefix}_free", width_y))
        added.append(cell("anyseq", f"{prefix}_free_source", {"WIDTH": width_y}, {"Y": current_value}))
        if re.search(args.hold, current_ports["A"]) or re.search(args.hold, current_ports["B"]):
            for name, width, signal in (("a", width_a, current_ports["A"]), ("b", width_b, current_ports["B"]),
                                        ("y", width_y, current_ports["Y"])):
                added.append(wire(f"{prefix}_last_{name}", width))
                added.append(cell("dff", f"{prefix}_last_{name}_register", {"WIDTH": width, "CLK_POLARITY": 1},
                                  {"CLK": f"\\{args.clock}", "D": signal, "Q": f"\\{prefix}_last_{name}"}))
            added.extend(compare(f"{prefix}_held_a", current_ports["A"], f"\\{prefix}_last_a", width_a))
            added.extend(compare(f"{prefix}_held_b", current_ports["B"], f"\\{prefix}_last_b", width_b))
            added.extend(both(f"{prefix}_held", f"\\{prefix}_held_a", f"\\{prefix}_held_b"))
            added.append(cell("mux", f"{prefix}_current", {"WIDTH": width_y},
                              {"A": current_value, "B": f"\\{prefix}_last_y", "S": f"\\{prefix}_held",
                               "Y": current_ports["Y"]}))
        else:
            added.append(cell("pos", f"{prefix}_current",
                              {"A_SIGNED": 0, "A_WIDTH": width_y, "Y_WIDTH": width_y},
                              {"A": current_value, "Y": current_ports["Y"]}))

        # Release copy: the current product when the operands agree
        added.append(wire(f"{prefix}_other", width_y))
        added.append(cell("anyseq", f"{prefix}_other_source", {"WIDTH": width_y}, {"Y": f"\\{prefix}_other"}))
        added.extend(compare(f"{prefix}_same_a", release_ports["A"], current_ports["A"], width_a))
        added.extend(compare(f"{prefix}_same_b", release_ports["B"], current_ports["B"], width_b))
        added.extend(both(f"{prefix}_same", f"\\{prefix}_same_a", f"\\{prefix}_same_b"))
        added.append(cell("mux", f"{prefix}_release", {"WIDTH": width_y},
                          {"A": f"\\{prefix}_other", "B": current_ports["Y"], "S": f"\\{prefix}_same",
                           "Y": release_ports["Y"]}))
        spans += [current.span(), release.span()]

    # Drop the multipliers and add the cut logic at the end of the module
    kept = []
    position = 0
    for start, end in sorted(spans):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    text = "".join(kept)
    last = text.rstrip().rfind("\nend")
    if last < 0:
        fail("no module end found")
    # RTLIL wants every wire declared ahead of its first use
    added.sort(key=lambda part: not part.startswith("  wire"))
    text = text[:last + 1] + "".join(added) + text[last + 1:]
    open(args.output, "w").write(text)
    print(f"product_cut: {2 * len(cells['current'])} products cut, "
          f"{sum(1 for part in added if '_last_y_register' in part)} held")


if __name__ == "__main__":
    main()
