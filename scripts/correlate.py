#!/usr/bin/env python3
# =============================================================================
# correlate.py : layout flow parasitics and timing against sign-off
# =============================================================================

import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 10)]


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Layout
# =============================================================================

def lef_vias(path):
    """Cut layer of every fixed via of the technology LEF."""
    vias = {}
    name = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "LAYER" and words[1] in CUTS:
            vias[name] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


def def_routes(path, vias):
    """Length per layer (um) and vias per cut layer of every routed net."""
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = 1.0 / int(units[1])

    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for block in (section[1].split(";") if section else []):
        name = re.search(r"-\s+(\S+)", block)
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+|\+ RECT (V\d)", block)
        if name and cut:
            vias[name[1]] = cut[1] or cut[2]

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no NETS section")
    start = text.count("\n", 0, section.start(1)) + 1
    nets = {}
    for number, statement in statements(section[1], start):
        words = statement.split()
        if words[0] != "-":
            raise InputError(f"{path}:{number}: unparsed net statement {statement[:60]!r}")
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        nets[plain(words[1])] = (lengths, cuts)
        routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement, maxsplit=1)
        if len(routing) == 1:
            continue
        for part in re.split(r"\bNEW\s+", routing[1]):
            part = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\s+.*", "", part).strip()
            if part:
                wire(part, lengths, cuts, vias, scale, f"{path}:{number}")
    return nets


def statements(body, start):
    """DEF statements of a section, each with the line that it starts on."""
    number = start
    pending, first = [], start
    for line in body.splitlines():
        if not pending:
            first = number
        pending.append(line)
        number += 1
        if line.rstrip().endswith(";"):
            yield first, " ".join(pending).rstrip()[:-1]
            pending = []
    if pending and " ".join(pending).strip():
        raise InputError(f"line {first}: unterminated net statement")


def wire(part, lengths, cuts, vias, scale, where):
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
    layer = tokens.pop(0)
    if layer not in lengths:
        raise InputError(f"{where}: unknown routing layer {layer}")
    point = None
    while tokens:
        token = tokens.pop(0)
        if token in ("TAPER", "STYLE") or token == "MASK":
            if token != "TAPER":
                tokens.pop(0)
            continue
        if token == "TAPERRULE":
            tokens.pop(0)
            continue
        if token == "RECT":
            tokens.pop(0)
            continue
        if token == "VIRTUAL":
            point = None
            tokens.pop(0)
            continue
        if token.startswith("("):
            values = token.strip("() ").split()
            if len(values) not in (2, 3):
                raise InputError(f"{where}: unparsed point {token}")
            x = point[0] if values[0] == "*" else int(values[0]) * scale
            y = point[1] if values[1] == "*" else int(values[1]) * scale
            if point is not None:
                lengths[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            continue
        if token in vias:
            cuts[vias[token]] += 1
            continue
        raise InputError(f"{where}: unparsed routing word {token}")


# =============================================================================
# Parasitics
# =============================================================================

def spef_nets(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names, nets = {}, {}
    section = None
    net = None
    units = {}
    with need(path).open() as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = (float(words[1]), words[2])
                continue
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
                net = [float(words[2]), 0.0]
                nets[plain(names.get(words[1], words[1]))] = net
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                section, net = None, None
                continue
            if section == "map" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
                continue
            if section in ("*CONN",) and head in ("*I", "*P", "*N"):
                continue
            if section == "*CAP" and len(words) in (3, 4):
                continue
            if section == "*RES" and len(words) == 4:
                net[1] += float(words[3])
                continue
            if section in (None, "map") and head.startswith("*") and head in HEADER_WORDS:
                section = "ports" if head == "*PORTS" else None
                continue
            if section == "ports":
                continue
            raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise InputError(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


HEADER_WORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*PORTS",
                "*POWER_NETS", "*GROUND_NETS"}


# =============================================================================
# Unit values
# =============================================================================

def layer_values(path):
    """Unit values that the flow's estimates use: ohm/um and fF/um by layer, ohm by cut."""
    layers, cuts = {}, {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith("set_layer_rc"):
            continue
        words = dict(zip(line.split()[1::2], line.split()[2::2]))
        if "-layer" in words:
            layers[words["-layer"]] = (float(words["-resistance"]) * 1e3, float(words["-capacitance"]))
        elif "-via" in words:
            cuts[words["-via"]] = float(words["-resistance"]) * 1e3
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not layers:
        raise InputError(f"{path}: no set_layer_rc line")
    return layers, cuts


def fit(rows, columns):
    """Least squares without intercept over the columns that have data."""
    used = [column for column in columns if any(row[0][column] for row in rows)]
    size = len(used)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for values, target in rows:
        vector = [values[column] for column in used]
        for i in range(size):
            if vector[i]:
                for j in range(size):
                    matrix[i][j] += vector[i] * vector[j]
                matrix[i][size] += vector[i] * target
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        if abs(matrix[i][i]) < 1e-30:
            raise InputError(f"fit is singular at {used[i]}")
        for k in range(size):
            if k != i:
                factor = matrix[k][i] / matrix[i][i]
                for j in range(i, size + 1):
                    matrix[k][j] -= factor * matrix[i][j]
    result = dict.fromkeys(columns, 0.0)
    result.update({used[i]: matrix[i][size] / matrix[i][i] for i in range(size)})
    return result


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# =============================================================================
# Timing and power
# =============================================================================

def flow_timing(log):
    found = re.findall(r"^FINAL: wns (\S+) ps, tns (\S+) ps, hold (\S+) ps", need(log).read_text(), re.M)
    if not found:
        raise InputError(f"{log}: no FINAL slack line")
    return [float(value) for value in found[-1]]


def report_slack(path):
    found = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", need(path).read_text(), re.M)
    if not found:
        raise InputError(f"{path}: no slack line")
    return min(float(value) for value in found) * 1e3


def flow_power(path):
    text = need(path).read_text()
    groups = {}
    for group in ("Macro", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no {group} line")
        groups[group] = [float(value) * 1e3 for value in match.groups()]
    return groups


# =============================================================================
# Report
# =============================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines) + "\n"


def correlate(args):
    level = args.level
    flow = Path(args.flow)
    signoff = Path(args.signoff)
    figures = json.loads(need(signoff / "report.json").read_text())["figures"]

    routes = def_routes(flow / "final.def", lef_vias(args.tech_lef))
    flow_nets = spef_nets(args.flow_spef or flow / "final.spef")
    signoff_nets = {corner: spef_nets(signoff / "parasitics" / f"{corner}.spef") for corner in ("SS", "TT", "FF")}
    estimate_layers, estimate_cuts = layer_values(args.rc)

    for name, nets in [("flow", flow_nets)] + list(signoff_nets.items()):
        missing = [net for net in nets if net not in routes]
        if missing:
            raise InputError(f"{name} SPEF net {missing[0]} and {len(missing) - 1} more are not in the DEF")

    # Unit values fitted to each extraction
    def rows(nets, index, cuts_apart):
        result = []
        for net, values in nets.items():
            lengths, cuts = routes[net]
            if not any(lengths.values()):
                continue
            columns = dict(lengths)
            if cuts_apart:
                columns.update(cuts)
            else:
                columns["vias"] = sum(cuts.values())
            result.append((columns, values[index]))
        return result

    capacitance_columns = LAYERS + ["vias"]
    resistance_columns = LAYERS + CUTS
    fitted = {}
    for name, nets in (("flow", flow_nets), ("signoff", signoff_nets["SS"])):
        fitted[name] = (fit(rows(nets, 0, False), capacitance_columns),
                        fit(rows(nets, 1, True), resistance_columns))

    length = {layer: sum(routes[net][0][layer] for net in flow_nets) for layer in LAYERS}
    cut_count = {cut: sum(routes[net][1][cut] for net in flow_nets) for cut in CUTS}

    out = [f"Correlation of {level}: layout flow {flow} against sign-off {signoff}\n"]

    layer_rows = []
    for layer in LAYERS:
        estimate_r, estimate_c = estimate_layers.get(layer, (0.0, 0.0))
        flow_c, signoff_c = fitted["flow"][0][layer], fitted["signoff"][0][layer]
        flow_r, signoff_r = fitted["flow"][1][layer], fitted["signoff"][1][layer]
        layer_rows.append([
            layer, f"{length[layer]:.0f}", f"{figures.get(f'wire_length_{layer}_um', float('nan')):.0f}",
            f"{estimate_c:.4f}", f"{flow_c * 1e3:.4f}", f"{signoff_c * 1e3:.4f}",
            f"{length[layer] * estimate_c * 1e-3:.3f}", f"{length[layer] * flow_c:.3f}", f"{length[layer] * signoff_c:.3f}",
            ratio(estimate_c * 1e-3, signoff_c), ratio(flow_c, signoff_c),
            f"{estimate_r:.1f}", f"{flow_r:.1f}", f"{signoff_r:.1f}",
        ])
    via_c = (fitted["flow"][0]["vias"], fitted["signoff"][0]["vias"])
    out.append(table(
        "Wire per routing layer. Length is from the DEF; unit values are set_layer_rc's (estimate) and least-squares fits of\n"
        "each SPEF's net capacitance and resistance to the net's length per layer and vias (flow, sign-off SS).",
        ["layer", "length um", "so length", "est fF/um", "flow fF/um", "so fF/um", "est pF", "flow pF", "so pF",
         "est/so", "flow/so", "est ohm/um", "flow ohm/um", "so ohm/um"], layer_rows))
    out.append(f"Fitted capacitance per via: flow {via_c[0] * 1e3:.4f} fF, sign-off {via_c[1] * 1e3:.4f} fF\n")

    cut_rows = [[cut, f"{cut_count[cut]}", f"{estimate_cuts.get(cut, 0.0):.1f}",
                 f"{fitted['flow'][1][cut]:.1f}", f"{fitted['signoff'][1][cut]:.1f}"] for cut in CUTS if cut_count[cut]]
    out.append(table("Vias per cut layer, with resistance per via in ohm (estimate, flow fit, sign-off fit).",
                     ["cut", "vias", "est ohm", "flow ohm", "so ohm"], cut_rows))

    totals = [["flow", f"{sum(value[0] for value in flow_nets.values()):.3f}",
               f"{sum(value[1] for value in flow_nets.values()) / 1e6:.3f}", f"{len(flow_nets)}"]]
    for corner, nets in signoff_nets.items():
        totals.append([f"sign-off {corner}", f"{sum(value[0] for value in nets.values()):.3f}",
                       f"{sum(value[1] for value in nets.values()) / 1e6:.3f}", f"{len(nets)}"])
    totals.append(["est (set_layer_rc)", f"{sum(length[l] * estimate_layers.get(l, (0, 0))[1] for l in LAYERS) * 1e-3:.3f}",
                   f"{(sum(length[l] * estimate_layers.get(l, (0, 0))[0] for l in LAYERS) + sum(cut_count[c] * estimate_cuts.get(c, 0) for c in CUTS)) / 1e6:.3f}",
                   "wires only"])
    out.append(table("Net totals of each SPEF (resistance summed over every resistor).",
                     ["source", "C pF", "R Mohm", "nets"], totals))

    net_rows = []
    for corner, nets in signoff_nets.items():
        for index, what in ((0, "capacitance"), (1, "resistance")):
            ratios = [flow_nets[net][index] / nets[net][index] for net in flow_nets
                      if net in nets and flow_nets[net][index] > 0 and nets[net][index] > 0]
            if not ratios:
                raise InputError(f"no net has {what} in both files")
            net_rows.append([f"{what} flow/{corner}", f"{len(ratios)}", f"{statistics.median(ratios):.3f}",
                             f"{quantile(ratios, 0.05):.3f}", f"{quantile(ratios, 0.95):.3f}"])
    estimate = {net: (sum(lengths[l] * estimate_layers.get(l, (0, 0))[1] for l in LAYERS) * 1e-3,
                      sum(lengths[l] * estimate_layers.get(l, (0, 0))[0] for l in LAYERS)
                      + sum(cuts[c] * estimate_cuts.get(c, 0) for c in CUTS))
                for net, (lengths, cuts) in routes.items()}
    for index, what in ((0, "capacitance"), (1, "resistance")):
        ratios = [estimate[net][index] / signoff_nets["SS"][net][index] for net in signoff_nets["SS"]
                  if estimate[net][index] > 0 and signoff_nets["SS"][net][index] > 0]
        net_rows.append([f"{what} est/SS", f"{len(ratios)}", f"{statistics.median(ratios):.3f}",
                         f"{quantile(ratios, 0.05):.3f}", f"{quantile(ratios, 0.95):.3f}"])
    out.append(table("Per-net ratio of the flow's SPEF, and of set_layer_rc on the routed lengths (est), to sign-off's.",
                     ["ratio", "nets", "median", "p5", "p95"], net_rows))

    wns, tns, hold = flow_timing(args.flow_log or flow / "logs" / "final.log")
    timing = signoff / "timing" / "func"
    so_setup = figures["setup_slack_func_SS_ns"] * 1e3
    so_hold = figures["hold_slack_ns"] * 1e3
    timing_rows = [
        ["worst setup", f"{wns:.1f}", f"{so_setup:.1f}", f"{report_slack(timing / 'SS' / 'setup.rpt'):.1f}", f"{wns - so_setup:+.1f}"],
        ["worst hold", f"{hold:.1f}", f"{so_hold:.1f}", f"{min(report_slack(timing / corner / 'hold.rpt') for corner in ('SS', 'TT', 'FF')):.1f}", f"{hold - so_hold:+.1f}"],
    ]
    out.append(table("Worst slack in ps: the flow's final report (slow and fast corners, no derate) against sign-off's\n"
                     "report.json (func SS setup, every mode and corner for hold) and its own func reports.",
                     ["slack", "flow", "sign-off", "so report", "flow - so"], timing_rows))

    if args.power:
        power = flow_power(args.power)
        internal, switching, leakage, total = power["Total"]
        timer = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        power_rows = [[what, f"{mine:.3f}", f"{theirs:.3f}", ratio(mine, theirs)] for what, mine, theirs in (
            ("internal", internal, figures["internal_power_mw"]), ("switching", switching, figures["switching_power_mw"]),
            ("leakage", leakage, figures["leakage_power_mw"]), ("cells and views", total, timer),
            ("macros", power["Macro"][3], figures["macro_power_mw"]), ("power_mw", total, figures["power_mw"]))]
        out.append(table("Power in mW at TT on sign-off's activity: the flow on its own SPEF against sign-off's figures.\n"
                         "Sign-off's power_mw also counts each hardened tile at its own run's power, which the flow's\n"
                         "timer does not, so at the top the comparable total is the row of cells and views.",
                         ["power", "flow", "sign-off", "flow/so"], power_rows))

    report = "\n".join(out)
    if args.out:
        Path(args.out).write_text(f"Generated by scripts/correlate.py.\n\n{report}")
    print(report)


def ratio(mine, theirs):
    return f"{mine / theirs:.3f}" if theirs else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("flow", help="level folder of the layout flow (final.def, final.spef, logs/final.log)")
    parser.add_argument("signoff", help="sign-off folder of the level")
    parser.add_argument("--rc", required=True, help="the flow's set_layer_rc script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--flow-spef", help="in place of the flow folder's final.spef")
    parser.add_argument("--flow-log", help="in place of the flow folder's logs/final.log")
    parser.add_argument("--power", help="report_power output of flow/lib/correlate.tcl")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        correlate(args)
    except (InputError, KeyError, ValueError) as error:
        print(f"correlate: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
