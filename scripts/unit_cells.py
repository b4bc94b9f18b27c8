#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells and registers of the synthesized top by unit
# ============================================================================

import argparse
import gzip
import hashlib
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

# Units in table order, with their copies and the instance names that they
# own. Every register and clock gate must match exactly one pattern.
LOADER = r"g_port\[\d+\]\.u_table_loader\."
SORT = r"(u_sort\.|slot_object\[)"
DIVIDER = r"(u_circle_terms\.|terms_|slot_scale\[)"
MOTION = r"(motion_|moved_|working\[|slot_kind\[)"
GLUE = "other and glue"
SHARED = "unattributed (shared)"

# Spare cells are placed by the layout after synthesis and named by island.
# They belong to no unit and take no part in the cones.
SPARE = re.compile(r"spare_i(\d+)_")
SPARES = "spare cells"

UNITS = [
    ("raster", 4, r"g_port\[\d+\]\.u_raster\."),
    ("stream loader", 1, r"u_stream_loader\."),
    ("ring node", 1, r"(u_ring_node|u_ring_access)\."),
    ("register file", 4, r"g_port\[\d+\]\.u_registers\.(?!g_palette\[|g_object\[)"),
    ("staging set", 4, r"g_port\[\d+\]\.u_registers\.(g_palette|g_object)\["),
    ("table loader", 4, LOADER + f"(?!{SORT}|{DIVIDER}|{MOTION})"),
    ("sort", 4, LOADER + SORT),
    ("divider", 4, LOADER + DIVIDER),
    ("motion", 4, LOADER + MOTION),
    ("gamut matrix", 1, r"u_gamut\."),
    ("tile feed", 4, r"g_port\[\d+\]\.u_tile_feed\."),
    ("mark delay", 4, r"g_port\[\d+\]\.u_mark_delay\."),
    ("strip registers", 1, r"u_strip_registers\."),
    ("output port registers", 1, r"u_output_registers\."),
    ("reset synchronizers", 1, r"u_reset\."),
    (GLUE, 1, r"g_port\[\d+\]\.(u_pattern_memory|u_curve_store)\."),
]
UNIT_PATTERNS = [(pattern, unit) for unit, _, pattern in UNITS]

# Top ports and macro pins by unit. Clocks belong to none.
CLOCK_PORTS = {"pix_clk", "ring_clk"}
PORT_UNITS = [
    (r"out\d+_", "output port registers"),
    (r"load_axis_", "stream loader"),
    (r"ring_(in|out)_", "ring node"),
    (r"link\d+_", "raster"),
    (r"(pix|ring)_rst_n$", "reset synchronizers"),
    (r"scan_", GLUE),
]
MEMORY_PINS = [(r"(ce|we|addr|wd)_in$|rd_out$", GLUE)]
MACRO_PIN_UNITS = {
    "render_tile": [(r"(in|cfg)_", "tile feed"), (r"rst$", "reset synchronizers"),
                    (r"out_pixel$", "strip registers"), (r"scan_", GLUE)],
    "fakeram_256x64": MEMORY_PINS,
    "fakeram7_256x32": MEMORY_PINS,
}

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"

faults = []


def fail(message):
    sys.exit(f"unit_cells: {message}")


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of(name, table):
    units = [unit for pattern, unit in table if re.match(pattern, name)]
    if len(units) != 1:
        faults.append(f"{name} matches {len(units)} units")
        return None
    return units[0]


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            try:
                lines = handle.read().splitlines()
            except (OSError, EOFError, UnicodeDecodeError) as error:
                fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        found = 0
        for line in lines:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = {"kind": "logic", "pins": {}, "area": None, "functions": {}}
                cells[match.group(1)] = cell
                pin = None
                found += 1
                continue
            if cell is None:
                continue

            match = re.match(r'(pin|bus|pg_pin)\s*\(\s*"?([^"()]+?)"?\s*\)', text)
            if match:
                pin = None if match.group(1) == "pg_pin" else match.group(2)
                if pin:
                    cell["pins"].setdefault(pin, {"direction": None, "clock": False})
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin:
                cell["pins"][pin]["direction"] = match.group(1)
            elif pin and re.match(r"clock\s*:\s*true", text):
                cell["pins"][pin]["clock"] = True
            elif pin and re.match(r'function\s*:\s*"', text):
                cell["functions"][pin] = text.split('"')[1].replace(" ", "").strip("()")
            elif cell["area"] is None and re.match(r"area\s*:", text):
                cell["area"] = float(text.split(":")[1].strip(" ;"))
            elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                cell["kind"] = "register"
            elif text.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            elif re.match(r"memory\s*\(|is_macro_cell\s*:\s*true", text):
                cell["kind"] = "macro"
        if not found:
            fail(f"{path}: no cell")
    return cells


def is_buffer_or_tie(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(outputs) != 1:
        return False
    function = cell["functions"].get(outputs[0])
    if not inputs:
        return function in ("0", "1")
    return len(inputs) == 1 and function == inputs[0]


# ============================================================================
# Netlist and register record
# ============================================================================

def net_bits(expression, path, line):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += net_bits(part, path, line)
        return bits
    if re.fullmatch(r"\d*'[bh][01xz]+", expression):
        return [None]
    if not re.fullmatch(rf"({IDENTIFIER})( ?\[\d+\])?", expression):
        fail(f"{path}:{line}: unparsed connection {expression[:60]}")
    return [expression.replace(" ", "").lstrip("\\")]


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    ports = {}
    instances = []
    module = None
    line = 1
    for statement in text.split(";"):
        start = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = " ".join(statement.split())
        if body.startswith("endmodule"):
            if module is None:
                fail(f"{path}:{start}: endmodule outside a module")
            module = "ended"
            body = body[len("endmodule"):].strip()
        if not body:
            continue

        match = re.fullmatch(rf"module ({IDENTIFIER}) ?\((.*)\)", body)
        if match:
            if module is not None:
                fail(f"{path}:{start}: a second module, but the netlist must be flat")
            module = match.group(1)
            continue
        if module in (None, "ended"):
            fail(f"{path}:{start}: unparsed statement outside the module")

        match = re.fullmatch(rf"(input|output|inout|wire) ?(\[(\d+):(\d+)\])? ?((?:{IDENTIFIER})(?: ?, ?(?:{IDENTIFIER}))*)", body)
        if match:
            kind, _, high, low, names = match.groups()
            if kind == "wire":
                continue
            for name in re.split(r" ?, ?", names):
                if high is None:
                    bits = [name]
                else:
                    first, last = sorted((int(high), int(low)))
                    bits = [f"{name}[{index}]" for index in range(first, last + 1)]
                ports[name] = (kind, bits)
            continue

        match = re.fullmatch(rf"({IDENTIFIER}) ({IDENTIFIER}) ?\((.*)\)", body)
        if not match:
            fail(f"{path}:{start}: unparsed statement {body[:60]}")
        master, name, connections = match.groups()
        pins = {}
        for connection in re.split(r", ?(?=\.)", connections.strip()) if connections.strip() else []:
            pin_match = re.fullmatch(r"\.(\w+) ?\((.*)\)", connection.strip())
            if not pin_match:
                fail(f"{path}:{start}: unparsed connection {connection[:60]}")
            pins[pin_match.group(1)] = net_bits(pin_match.group(2), path, start)
        instances.append((master, name.lstrip("\\"), pins, start))
    if module != "ended":
        fail(f"{path}: no complete module")
    return ports, instances


# Spare cells of a routed netlist, found by instance name alone
def read_spares(path):
    with open_text(path) as handle:
        text = handle.read()
    return [(master, name) for master, name in
            re.findall(r"^\s*([A-Za-z]\w*)\s+(spare_i\d+_\w+)\s*\(", text, re.M)]


def read_record(path):
    kept = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("kept", "removed"):
                fail(f"{path}:{number}: unparsed line")
            source, fate, instance = fields[:3]
            if fate == "kept":
                kept[instance] = source
    return kept


# ============================================================================
# Attribution
# ============================================================================

def attribute(ports, instances, cells, kept):
    names = [unit for unit, _, _ in UNITS]
    bit = {unit: 1 << index for index, unit in enumerate(names)}
    drivers = {}
    loads = defaultdict(list)
    start_mask = defaultdict(int)
    end_mask = defaultdict(int)
    owner = {}
    kinds = []

    # Clock gates that synthesis makes from enables carry no unit in their
    # names. Each takes the unit of the registers that its clock reaches.
    clock_units = defaultdict(set)
    for master, name, pins, line in instances:
        cell = cells.get(master)
        if cell is None or cell["kind"] != "register":
            continue
        units = [unit for pattern, unit in UNIT_PATTERNS if re.match(pattern, name)]
        for pin, bits in pins.items():
            data = cell["pins"].get(pin)
            if data is not None and data["clock"] and len(units) == 1:
                for net in bits:
                    clock_units[net].add(units[0])

    def gate_unit(name, pins, cell):
        if any(re.match(pattern, name) for pattern, _ in UNIT_PATTERNS):
            return unit_of(name, UNIT_PATTERNS)
        units = set()
        for pin, bits in pins.items():
            data = cell["pins"].get(pin)
            if data is not None and data["direction"] == "output":
                for net in bits:
                    units |= clock_units.get(net, set())
        if len(units) != 1:
            faults.append(f"clock gate {name} clocks registers of {len(units)} units")
            return None
        return units.pop()

    # Start and end points
    for index, (master, name, pins, line) in enumerate(instances):
        cell = cells.get(master)
        if cell is None:
            fail(f"line {line}: cell {master} is in no Liberty file")
        kind = cell["kind"]
        if SPARE.match(name):
            kind = "spare"
            owner[index] = SPARES
        kinds.append(kind)
        if kind == "register":
            owner[index] = unit_of(name, UNIT_PATTERNS)
        elif kind == "gate":
            owner[index] = gate_unit(name, pins, cell)
        for pin, bits in pins.items():
            data = cell["pins"].get(pin)
            if data is None or data["direction"] not in ("input", "output"):
                fail(f"line {line}: {master} has no signal pin {pin}")
            unit = None
            if data["clock"]:
                pass
            elif kind == "macro":
                if master not in MACRO_PIN_UNITS:
                    fail(f"line {line}: macro {master} has no pin table")
                unit = unit_of(pin, MACRO_PIN_UNITS[master])
            elif kind in ("register", "gate"):
                unit = owner[index]

            for net in bits:
                if net is None:
                    continue
                if data["direction"] == "output":
                    if net in drivers:
                        faults.append(f"net {net} has two drivers")
                    drivers[net] = index
                    if unit and kind != "gate":
                        start_mask[net] |= bit[unit]
                elif kind == "logic":
                    loads[net].append(index)
                elif unit:
                    end_mask[net] |= bit[unit]

    for port, (direction, bits) in ports.items():
        unit = None if port in CLOCK_PORTS else unit_of(port, PORT_UNITS)
        for net in bits:
            if direction == "output":
                end_mask[net] |= bit[unit] if unit else 0
            else:
                start_mask[net] |= bit[unit] if unit else 0
                if net in drivers:
                    faults.append(f"input port {net} is also driven by a cell")

    # Registers against the register record
    registers = {instances[index][1] for index, kind in enumerate(kinds) if kind == "register"}
    for name in sorted(registers - set(kept))[:20]:
        faults.append(f"register {name} is not kept in the register record")
    for name in sorted(set(kept) - registers)[:20]:
        faults.append(f"register {kept[name]} of the register record is not in the netlist")

    # Logic cells in topological order
    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    inputs = {index: [] for index in logic}
    outputs = {index: [] for index in logic}
    for index in logic:
        master, _, pins, _ = instances[index]
        for pin, bits in pins.items():
            side = outputs if cells[master]["pins"][pin]["direction"] == "output" else inputs
            side[index] += [net for net in bits if net is not None]

    waiting = dict.fromkeys(logic, 0)
    for index in logic:
        for net in inputs[index]:
            driver = drivers.get(net)
            if driver is None and net not in start_mask:
                faults.append(f"net {net} has no driver")
            elif driver is not None and kinds[driver] == "logic":
                waiting[index] += 1
    queue = deque(index for index in logic if waiting[index] == 0)
    order = []
    while queue:
        index = queue.popleft()
        order.append(index)
        for net in outputs[index]:
            for load in loads[net]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    queue.append(load)
    if len(order) != len(logic):
        faults.append(f"combinational loop through {len(logic) - len(order)} cells")
        return None

    # Cones
    fan_in = {}
    for index in order:
        mask = 0
        for net in inputs[index]:
            driver = drivers.get(net)
            logic_driver = driver is not None and kinds[driver] == "logic"
            mask |= fan_in[driver] if logic_driver else start_mask[net]
        fan_in[index] = mask
    fan_out = {}
    for index in reversed(order):
        mask = 0
        for net in outputs[index]:
            mask |= end_mask[net]
            for load in loads[net]:
                mask |= fan_out[load]
        fan_out[index] = mask

    rules = Counter()
    for index in logic:
        if bin(fan_out[index]).count("1") == 1:
            owner[index] = names[fan_out[index].bit_length() - 1]
            rules["fan-out"] += 1
        elif bin(fan_in[index]).count("1") == 1:
            owner[index] = names[fan_in[index].bit_length() - 1]
            rules["fan-in"] += 1
        else:
            owner[index] = SHARED
            rules["shared"] += 1
    return owner, kinds, rules


# ============================================================================
# Document
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_row(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Cells of the synthesized top by unit")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--run", required=True, help="run that the netlist belongs to")
    parser.add_argument("--spares", help="routed netlist of the same run, for its spare cells")
    parser.add_argument("--out", help="reStructuredText include to write")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    ports, instances = read_netlist(args.netlist)
    kept = read_record(args.registers)
    spare_cells = read_spares(args.spares) if args.spares else []
    result = attribute(ports, instances, cells, kept)
    if faults or result is None:
        for fault in faults:
            print(f"FAIL {fault}")
        fail(f"{len(faults)} faults in {args.netlist}")
    owner, kinds, rules = result
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]

    # Rows
    rows = {unit: Counter() for unit, _, _ in UNITS}
    rows[SHARED] = Counter()
    rows[SPARES] = Counter()
    macros = Counter()
    buffers_ties = 0
    for index, (master, name, _, _) in enumerate(instances):
        if kinds[index] == "macro":
            macros[master] += 1
            continue
        row = rows[owner[index]]
        row["cells"] += 1
        row[cells[master]["kind"]] += 1
        row["area"] += cells[master]["area"] or 0.0
        if kinds[index] != "spare":
            buffers_ties += is_buffer_or_tie(cells[master])
    own = sum(row["cells"] for row in rows.values())
    if own + sum(macros.values()) != len(instances):
        fail("the rows do not add up to the netlist's instances")

    # Spare cells of the routed netlist
    if spare_cells and rows[SPARES]["cells"]:
        fail(f"both {args.netlist} and {args.spares} hold spare cells")
    spare_source = args.spares if spare_cells else args.netlist
    for master, name in spare_cells:
        cell = cells.get(master)
        if cell is None:
            fail(f"{args.spares}: spare cell {name} is of {master}, which no Liberty file describes")
        rows[SPARES]["cells"] += 1
        rows[SPARES][cell["kind"]] += 1
        rows[SPARES]["area"] += cell["area"] or 0.0
    names = [name for master, name in spare_cells] or \
            [name for index, (_, name, _, _) in enumerate(instances) if kinds[index] == "spare"]
    islands = len({SPARE.match(name).group(1) for name in names})
    spare = rows[SPARES]
    design = Counter()
    for unit, row in rows.items():
        if unit != SPARES:
            design.update(row)
    total = design + spare
    cell_count = total["cells"]

    copies = {unit: count for unit, count, _ in UNITS}
    table = []
    for unit, row in rows.items():
        if unit == SHARED and not row["cells"]:
            continue
        label = f"{unit} (x{copies[unit]})" if copies.get(unit, 1) > 1 else unit
        table.append([label, f"{row['register']:,}", f"{row['gate']:,}", f"{row['logic']:,}",
                      f"{row['cells']:,}", f"{100.0 * row['cells'] / cell_count:.1f}", f"{row['area']:,.1f}"])
    table.append(["total", f"{total['register']:,}", f"{total['gate']:,}", f"{total['logic']:,}",
                  f"{cell_count:,}", "100.0", f"{total['area']:,.1f}"])
    text_table = rst_table(["Unit", "Registers", "Clock gates", "Logic cells", "Cells", "Share %",
                            "Area (um2)"], table)

    macro_list = ", ".join(f"{count} {master}" for master, count in macros.most_common())
    summary = (f"The synthesized netlist of run {args.run} holds {len(instances):,} instances: "
               f"{macro_list}, and {design['cells']:,} cells of the top's own. Of these, "
               f"{design['register']:,} are registers, {design['gate']:,} are clock gates and "
               f"{buffers_ties} are buffers or tie cells.")
    if spare["cells"]:
        where = "The layout of the same run adds" if spare_cells else "The netlist also holds"
        summary += (f" {where} {spare['cells']:,} spare cells in {islands} islands, {spare['register']} "
                    f"of them flops. They are found by their instance names (``spare_iNN_*``) in "
                    f"{spare_source}, form the spare cells row and are counted in no unit.")
    else:
        summary += (f" No spare cell (instance ``spare_iNN_*``) was found in {spare_source}, so the spare "
                    f"cells row is empty.")
    summary += (" Decap, filler and tap cells have no Liberty view and are not counted, nor are the "
                "tiles' own cells, their spares included. The cells are listed below by unit.")
    cones = (f"Of the {design['logic']:,} logic cells of the units, {rules['fan-out']:,} were counted by "
             f"their fan-out cone and {rules['fan-in']:,} by their fan-in cone. The other "
             f"{rules['shared']:,} are in the unattributed row.")
    origin = [f".. Generated by scripts/unit_cells.py (make unit-cells) from {args.netlist}",
              f".. (sha256 {digest}...) and its register record. Do not edit."]
    if args.spares:
        origin[1] = f".. (sha256 {digest}...), its register record and the spare cells of"
        origin.append(f".. {args.spares}. Do not edit.")
    text = [
        ".. " + "=" * 75,
        ".. top_cells.rst : synthesized cells of the top by unit",
        ".. " + "=" * 75,
        "",
        *origin,
        "",
        textwrap.fill(summary, 76),
        "",
        text_table,
        "",
        textwrap.fill(cones, 76),
        "",
    ]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    print(text_table)
    print(f"{design['cells']:,} own cells of the units, {spare['cells']:,} spare cells from {spare_source}, "
          f"{len(instances):,} instances, netlist sha256 {digest}")


if __name__ == "__main__":
    main()
