#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys

CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s+\S")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ============================================================================
# Netlist
# ============================================================================

def used_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = CELL_PATTERN.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = cells.get(name, False) or not line.rstrip().endswith("();")
    return cells


# ============================================================================
# Liberty
# ============================================================================

# Groups are tracked by brace depth: cell at 1, pin and ff at 2.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        depth, cell, pin = 0, None, None
        with open_text(path) as liberty:
            for line in liberty:
                text = re.sub(r"/\*.*?\*/", "", line)
                group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "order": [], "ff": None, "gate": False}) \
                            if name in wanted else None
                    elif depth == 2 and cell is not None and kind == "pin":
                        pin = name
                        if name not in cell["pins"]:
                            cell["pins"][name] = {"direction": None, "function": None}
                            cell["order"].append(name)
                    elif depth == 2 and cell is not None and kind == "ff":
                        cell["ff"] = {"state": [part.strip() for part in name.split(",")]}
                elif cell is not None:
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute:
                        key, value = attribute.groups()
                        if depth == 3 and pin is not None and key in ("direction", "function"):
                            cell["pins"][pin][key] = value.strip()
                        elif depth == 3 and cell["ff"] is not None and key in ("clocked_on", "next_state"):
                            cell["ff"][key] = value.strip()
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return cells


def verilog_expression(function, cell):
    if re.search(r"[^A-Za-z0-9_ !*+^()]", function):
        sys.exit(f"cell_models: {cell}: operator outside ! * + ^ in '{function}'")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b[01]\b", lambda m: "1'b" + m.group(0), expression)


# ============================================================================
# Models
# ============================================================================

def model(name, cell):
    pins = [p for p in cell["order"] if cell["pins"][p]["direction"] in ("input", "output")]
    inputs = [p for p in pins if cell["pins"][p]["direction"] == "input"]
    outputs = [p for p in pins if cell["pins"][p]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pins)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")

    # The kit's clock gate latches the enables while the clock is low.
    if cell["gate"]:
        if sorted(pins) != ["CLK", "ENA", "GCLK", "SE"]:
            sys.exit(f"cell_models: {name}: clock gate pins {pins}")
        lines += ["  reg enable;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;"]
    elif cell["ff"] is not None:
        state = cell["ff"]["state"]
        clock = cell["ff"].get("clocked_on", "")
        if not re.fullmatch(r"\w+", clock) or "next_state" not in cell["ff"]:
            sys.exit(f"cell_models: {name}: flop clock '{clock}' is not a plain pin")
        used = " ".join(cell["pins"][pin]["function"] or "" for pin in outputs)
        both = len(state) > 1 and re.search(rf"\b{state[1]}\b", used)
        lines += [f"  reg {', '.join(state if both else state[:1])};",
                  f"  always @(posedge {clock}) begin",
                  f"    {state[0]} <= {verilog_expression(cell['ff']['next_state'], name)};"]
        if both:
            lines.append(f"    {state[1]} <= ~({verilog_expression(cell['ff']['next_state'], name)});")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'], name)};")
    else:
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if not function:
                sys.exit(f"cell_models: {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that netlists use.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlists)
    cells = read_liberty(args.lib, set(wanted))
    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(model(name, cells[name]))
        elif not wanted[name]:
            models.append(f"module {name} ();\nendmodule")
        else:
            sys.exit(f"cell_models: no Liberty view of {name}")

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} models in {args.out}")


if __name__ == "__main__":
    main()
