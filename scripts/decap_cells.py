#!/usr/bin/env python3
# ============================================================================
# decap_cells.py : decap and filler cells measured in SPICE
# ============================================================================

import argparse
import csv
import gzip
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DECAP_CELLS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
FILLER_CELLS = ["FILLER", "FILLERxp5"]
REFERENCE_CELL = "INVx1"
FLAVOURS = ["R", "L", "SL"]
FIN_MODELS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
LIBRARY_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Corner: model card, supply (V), temperature (C)
CORNERS = {
    "TT": ("7nm_TT.pm", 0.70, 25),
    "SS": ("7nm_SS.pm", 0.63, 100),
    "FF": ("7nm_FF.pm", 0.77, 0),
}
POWER_CORNER = "TT"

AC_FREQUENCY = 100e6
ESR_FREQUENCY = 1e9
RAMP_STEP = 0.02
RAMP_AGREEMENT = 0.02
REFERENCE_RATIO = 2.0

# The leakage of the smallest cell is a few pA, below the default absolute
# tolerance of 1 pA. The ramp goes back to the default, because its time
# step collapses at the tight one. ngspice takes two threads unless told.
OPTIONS = ".option abstol=1e-15 num_threads=1"

# The extraction joins some nodes with 10 uohm resistors, against which the
# operating point does not converge. They are raised to 1 mohm, the model's
# own contact resistance (rdgeo, rsgeo).
RESISTANCE_FLOOR = 1e-3

# Leakage is read at the VSS return. The supply side crosses the model's
# 1 mohm contacts at 0.7 V, where rounding leaves about 0.1 pA of noise per
# device, so the supply current only checks the return within this bound.
SUPPLY_NOISE_PER_DEVICE = 0.5e-12


class CharacterisationError(Exception):
    pass


def fail(message):
    raise CharacterisationError(message)


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{flavour}"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def require(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path)


# ============================================================================
# Kit netlist
# ============================================================================

def logical_lines(path):
    lines = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw.rstrip())
    return lines


def read_subcircuits(path):
    subcircuits = {}
    current = None
    for line in logical_lines(path):
        words = line.split()
        if not words or line.startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "body": []}
        elif keyword == ".ends":
            current = None
        elif current is not None:
            subcircuits[current]["body"].append(line)
    return subcircuits


def hierarchy(subcircuits, top):
    order = [top]
    for name in order:
        for line in subcircuits[name]["body"]:
            words = line.split()
            if words[0][0] in "xX":
                master = [word for word in words[1:] if "=" not in word][-1]
                if master not in subcircuits:
                    fail(f"{top}: subcircuit {master} is not in the netlist")
                if master not in order:
                    order.append(master)
    return order


# Devices of the OSDI model must be named N..., and the compiled model has no
# W parameter (the fin count sets the width).
def runtime_line(line):
    line = line.split("$", 1)[0].rstrip()
    words = line.split()
    if line[0] in "mM":
        words = ["N" + word if index == 0 else word
                 for index, word in enumerate(words)
                 if not word.lower().startswith("w=")]
    elif line[0] in "rR":
        try:
            resistance = float(words[3])
        except (IndexError, ValueError):
            fail(f"can't read the resistor '{line}'")
        if resistance < RESISTANCE_FLOOR:
            words[3] = f"{RESISTANCE_FLOOR:g}"
    return " ".join(words)


def devices(subcircuits, top):
    found = []
    for line in subcircuits[top]["body"]:
        words = line.split()
        if words[0][0] not in "mM":
            continue
        parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
        found.append({"drain": words[1], "gate": words[2], "source": words[3],
                      "model": words[5].lower(), "fins": int(float(parameters.get("nfin", "1")))})
    for name in hierarchy(subcircuits, top)[1:]:
        if any(line[0] in "mM" for line in subcircuits[name]["body"]):
            fail(f"{top}: devices below the cell level in {name}")
    return found


def write_runtime_netlist(subcircuits, cells, path):
    written = set()
    with open(path, "w") as out:
        out.write("* run-time copy of the kit's cell netlist for the OSDI model\n")
        for cell in cells:
            for name in reversed(hierarchy(subcircuits, cell)):
                if name in written:
                    continue
                written.add(name)
                out.write(f"\n.subckt {name} {' '.join(subcircuits[name]['ports'])}\n")
                for line in subcircuits[name]["body"]:
                    out.write(runtime_line(line) + "\n")
                out.write(".ends\n")


# ============================================================================
# Cell sizes and reference pin
# ============================================================================

def read_sizes(lef_path):
    sizes = {}
    macro = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
    return sizes


def read_input_capacitance(liberty_path, cell, pin="A"):
    text = gzip.open(liberty_path, "rt").read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} is not in {liberty_path}")
    pin_start = text.find(f"pin ({pin})", start)
    match = re.compile(r"\bcapacitance\s*:\s*([0-9.eE+-]+)").search(text, pin_start)
    if pin_start < 0 or not match:
        fail(f"no capacitance for {cell}/{pin} in {liberty_path}")
    return float(match.group(1))


# ============================================================================
# Decks
# ============================================================================

def node_reference(node):
    if node.upper() == "VSS":
        return "v(ground)"
    if node.upper() == "VDD":
        return "v(supply)"
    return f"v(x1.{node.lower()})"


def cell_deck(cell, ports, cell_devices, corner, models, netlist):
    card, supply, temperature = CORNERS[corner]
    low, high = supply - RAMP_STEP / 2, supply + RAMP_STEP / 2
    pins = " ".join({"VSS": "ground", "VDD": "supply"}[port.upper()] for port in ports)

    node_lines = []
    nodes = sorted({device[terminal] for device in cell_devices
                    for terminal in ("drain", "gate", "source")})
    for index, node in enumerate(nodes):
        node_lines.append(f"let node{index} = {node_reference(node)}")
        node_lines.append(f'echo "node {node} $&node{index}"')

    deck = textwrap.dedent(f"""\
        * {cell} between VDD and VSS at {corner}, {supply:.2f} V, {temperature} C
        .include {models / card}
        .include {netlist}
        .temp {temperature}
        {OPTIONS}

        VSUPPLY supply 0 DC {supply} AC 1 PWL(0 {low} 1n {low} 2n {high} 3n {high})
        VRETURN ground 0 DC 0
        X1 {pins} {cell}

        .control
        op
        let leakage = i(vreturn)
        let supplied = -i(vsupply)
        echo "result leakage_a $&leakage"
        echo "result supply_current_a $&supplied"
        NODES

        ac lin 1 {AC_FREQUENCY} {AC_FREQUENCY}
        let capacitance = real(imag(-i(vsupply)) / (2 * pi * frequency))
        echo "result capacitance_ac_f $&capacitance"

        ac lin 1 {ESR_FREQUENCY} {ESR_FREQUENCY}
        let capacitance = real(imag(-i(vsupply)) / (2 * pi * frequency))
        let resistance = real(1 / (-i(vsupply)))
        echo "result capacitance_ac_1ghz_f $&capacitance"
        echo "result resistance_1ghz_ohm $&resistance"

        option abstol=1e-12
        tran 1p 3n
        meas tran charge integ i(vsupply) from=0.5n to=2.5n
        meas tran current_low find i(vsupply) at=0.9n
        meas tran current_high find i(vsupply) at=2.9n
        let ramp = -(charge - (current_low + current_high) / 2 * 2e-9) / {RAMP_STEP}
        echo "result capacitance_ramp_f $&ramp"
        .endc
        .end
        """)
    return deck.replace("NODES", "\n".join(node_lines))


# One fin of each type in inversion, drain, source and body tied
def fin_deck(flavour, models):
    card, supply, temperature = CORNERS[POWER_CORNER]
    vt = FIN_MODELS[flavour]
    return textwrap.dedent(f"""\
        * one fin of nmos_{vt} and pmos_{vt} in inversion at {POWER_CORNER}
        .include {models / card}
        .temp {temperature}
        {OPTIONS}

        VGATE_N gate_n 0 DC {supply} AC 1
        NFIN_N 0 gate_n 0 0 nmos_{vt} L=20n nfin=1
        VGATE_P gate_p 0 DC 0 AC 1
        VSUPPLY supply 0 DC {supply}
        NFIN_P supply gate_p supply supply pmos_{vt} L=20n nfin=1

        .control
        op
        let nmos = -i(vgate_n)
        let pmos = i(vgate_p)
        echo "result nmos_leakage_a $&nmos"
        echo "result pmos_leakage_a $&pmos"

        ac lin 1 {AC_FREQUENCY} {AC_FREQUENCY}
        let nmos = real(imag(-i(vgate_n)) / (2 * pi * frequency))
        let pmos = real(imag(-i(vgate_p)) / (2 * pi * frequency))
        echo "result nmos_f $&nmos"
        echo "result pmos_f $&pmos"
        .endc
        .end
        """)


def run_deck(ngspice, folder, stem, text, expected):
    deck = folder / f"{stem}.sp"
    log = folder / f"{stem}.log"
    deck.write_text(text)
    completed = subprocess.run([ngspice, "-b", deck.name], cwd=folder,
                               capture_output=True, text=True, timeout=600)
    output = completed.stdout + completed.stderr
    log.write_text(output)
    if completed.returncode != 0:
        fail(f"{deck}: ngspice exited with {completed.returncode} (see {log})")

    # A failed convergence aid can still print an operating point.
    errors = [line for line in output.splitlines()
              if re.match(r"\s*error", line, re.I) or re.search(r"\bfailed\b", line, re.I)]
    if errors:
        fail(f"{deck}: {errors[0].strip()} (see {log})")

    results, nodes = {}, {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("result", "node"):
            try:
                value = float(words[2])
            except ValueError:
                fail(f"{deck}: can't read '{line.strip()}'")
            (results if words[0] == "result" else nodes)[words[1]] = value
    missing = [name for name in expected if name not in results]
    if missing:
        fail(f"{deck}: no value for {', '.join(missing)} (see {log})")
    for name in expected:
        if not math.isfinite(results[name]) or results[name] <= 0:
            fail(f"{deck}: {name} = {results[name]:g} is not positive")
    ignored = set(re.findall(r"unrecognized parameter \((\w+)\)", output))
    return results, nodes, ignored


# ============================================================================
# Fins in inversion
# ============================================================================

def active_fins(cell_devices, nodes, supply, cell):
    def voltage(node):
        if node.upper() == "VSS":
            return 0.0
        if node.upper() == "VDD":
            return supply
        if node not in nodes:
            fail(f"{cell}: no operating point for node {node}")
        return nodes[node]

    counts = {"nmos": 0, "pmos": 0}
    for device in cell_devices:
        gate = voltage(device["gate"])
        channel = [voltage(device["drain"]), voltage(device["source"])]
        kind = device["model"][:4]
        if kind == "nmos" and gate - min(channel) > supply / 2:
            counts["nmos"] += device["fins"]
        elif kind == "pmos" and max(channel) - gate > supply / 2:
            counts["pmos"] += device["fins"]
    if counts["nmos"] + counts["pmos"] == 0:
        fail(f"{cell}: no device in inversion at the operating point")
    return counts


# ============================================================================
# Document
# ============================================================================

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def significant(value, digits=3):
    if value == 0:
        return "0"
    decimals = max(0, digits - 1 - math.floor(math.log10(abs(value))))
    return f"{value:.{decimals}f}"


def wrap(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def write_document(path, run, rows, fillers, fins, kit_files, ignored, ngspice_version):
    card, supply, temperature = CORNERS[POWER_CORNER]
    typical = [row for row in rows if row["corner"] == POWER_CORNER]
    flavours = sorted({row["flavour"] for row in rows}, key=FLAVOURS.index)
    largest = max((row for row in typical if row["flavour"] == flavours[0]),
                  key=lambda row: row["capacitance_ff"])
    others = [corner for corner in CORNERS if corner != POWER_CORNER
              and any(row["corner"] == corner for row in rows)]

    ramp_spread = max(abs(row["capacitance_ramp_ff"] / row["capacitance_ff"] - 1) for row in rows)
    high_spread = max(abs(row["capacitance_1ghz_ff"] / row["capacitance_ff"] - 1) for row in typical)
    supply_spread = max(abs(row["supply_current_pa"] - row["leakage_pa"]) for row in rows)
    fin_share = [100 * row["fin_estimate_ff"] / row["capacitance_ff"] for row in typical]
    gate_spread = max(abs(row["gate_leakage_pa"] / row["leakage_pa"] - 1) for row in typical)
    per_fin = [row["capacitance_ff"] / row["active_fins"] * 1e3 for row in typical]

    parts = [textwrap.dedent(f"""\
        .. ===========================================================================
        .. decap_cells.rst : decap and filler cells of the kit
        .. ===========================================================================

        .. Generated by scripts/decap_cells.py (make decap-cells) from the kit's cell
        .. netlists and BSIM-CMG models, at {POWER_CORNER}, {supply:.2f} V, {temperature} C. Do not edit.

        ======================
        Decap and Filler Cells
        ======================
        """)]

    # Typical corner
    parts.append(section(1, "Decap Cells"))
    parts.append(wrap(f"""
        A decap cell of the kit holds NMOS and PMOS fins tied across the supply,
        so that each gate sees the opposite rail through the other device. The
        gates are in inversion, and their capacitance stands between VDD and VSS
        behind the on-resistance of the tie. The cells have no Liberty view, so
        the figures below were simulated in {ngspice_version} from the kit's
        extracted cell netlists, parasitics included, and its BSIM-CMG model
        cards. They are from run {run}."""))
    parts.append("")
    parts.append(wrap(f"""
        Each cell is listed below at {POWER_CORNER}, {supply:.2f} V and
        {temperature} C, the corner of the power sign-off. Capacitance is the
        small-signal value of an AC analysis at {AC_FREQUENCY / 1e6:.0f} MHz
        (C = Im(I) / 2 pi f V). Leakage is the current at the VSS return in the
        DC operating point, and its power is that current times the supply.
        Series resistance is Re(1 / Y) at {ESR_FREQUENCY / 1e9:.0f} GHz. Fins
        gives the fins in inversion at the operating point against all fins of
        the cell."""))
    parts.append("")
    headers = ["Cell", "Area (um2)", "Fins", "C (fF)", "fF/um2", "Leakage (pA)",
               "Leakage (nW)", "nW/fF", "Series R (kohm)"]
    table = [[row["cell"], f"{row['area_um2']:.4f}", f"{row['active_fins']}/{row['fins']}",
              f"{row['capacitance_ff']:.3f}", f"{row['ff_per_um2']:.2f}",
              significant(row["leakage_pa"]), significant(row["leakage_nw"]),
              significant(row["nw_per_ff"]), f"{row['resistance_ohm'] / 1e3:.2f}"]
             for row in typical]
    parts.append(rst_table(headers, table))
    parts.append("")
    parts.append(wrap(f"""
        The largest cell, {largest['cell']}, gives {largest['capacitance_ff']:.2f} fF
        in {largest['area_um2']:.4f} um2. Density rises with cell size, because
        every cell spends the same width at its edges. The capacitance at
        {ESR_FREQUENCY / 1e9:.0f} GHz is within {significant(high_spread * 100, 2)}%
        of the value at {AC_FREQUENCY / 1e6:.0f} MHz on every cell, so the tie's
        resistance does not limit the cells below that frequency."""))
    partial = sorted({row["cell"].split("_")[0] for row in typical if row["active_fins"] < row["fins"]})
    if partial:
        parts.append("")
        parts.append(wrap(f"""
            In {' and '.join(partial)} half of the fins are diode-connected and
            off, and add only their overlap capacitance."""))
    parts.append("")

    # Cross-checks
    parts.append(section(2, "Cross-checks"))
    parts.append(wrap(f"""
        Every cell was also measured by the charge drawn while the supply ramps
        by {RAMP_STEP * 1e3:.0f} mV about its value over 1 ns, less the leakage.
        Ramp and AC agree within {significant(ramp_spread * 100, 2)}% on every
        cell and corner (the script fails above {RAMP_AGREEMENT * 100:.0f}%).
        {largest['cell']}, for example, gives {largest['capacitance_ff']:.4f} fF
        by AC and {largest['capacitance_ramp_ff']:.4f} fF by the ramp. The
        current drawn at VDD agrees with the VSS return within
        {significant(supply_spread, 2)} pA, the rounding noise of the model's
        1 mohm contacts at the supply voltage."""))
    parts.append("")
    parts.append(wrap(f"""
        A single fin of each type, in inversion with drain, source and body tied
        (L = 20 nm, nfin = 1), gives the gate capacitance and gate current below
        at {POWER_CORNER}. The fins in inversion account for
        {min(fin_share):.0f}% to {max(fin_share):.0f}% of each cell's
        capacitance, and the rest is the extracted wiring and contacts and the
        overlap of fins that are off. Their gate current matches each cell's
        leakage within {significant(gate_spread * 100, 2)}%, so the leakage is
        gate tunnelling. As a
        check on magnitude, the kit's Liberty gives {REFERENCE_CELL}, whose fins
        are those of DECAPx1, an input capacitance per fin listed in the last
        column. The cells give {min(per_fin):.0f} to {max(per_fin):.0f} aF per
        fin in inversion, and the script fails beyond a factor of
        {REFERENCE_RATIO:.0f} either way."""))
    parts.append("")
    headers = ["Flavour", "NMOS (aF/fin)", "PMOS (aF/fin)", "NMOS (pA/fin)", "PMOS (pA/fin)",
               f"{REFERENCE_CELL} input (aF/fin)"]
    table = [[flavour, f"{fins[flavour]['nmos_f'] * 1e18:.1f}", f"{fins[flavour]['pmos_f'] * 1e18:.1f}",
              significant(fins[flavour]["nmos_leakage_a"] * 1e12),
              significant(fins[flavour]["pmos_leakage_a"] * 1e12),
              f"{fins[flavour]['reference_af']:.1f}"] for flavour in flavours]
    parts.append(rst_table(headers, table))
    parts.append("")

    number = 3
    if others:
        parts.append(section(number, "Other Corners"))
        corner_text = " and ".join(f"{corner} ({CORNERS[corner][1]:.2f} V, {CORNERS[corner][2]} C)"
                                   for corner in others)
        parts.append(wrap(f"""
            The same measurements at {corner_text} are listed below. The
            parasitics are the kit's typical extraction at every corner."""))
        parts.append("")
        headers = ["Cell"]
        for corner in others:
            headers += [f"{corner} C (fF)", f"{corner} leakage (pA)", f"{corner} nW/fF"]
        table = []
        for base in typical:
            line = [base["cell"]]
            for corner in others:
                match = [row for row in rows if row["cell"] == base["cell"] and row["corner"] == corner]
                line += [f"{match[0]['capacitance_ff']:.3f}", significant(match[0]["leakage_pa"]),
                         significant(match[0]["nw_per_ff"])]
            table.append(line)
        parts.append(rst_table(headers, table))
        parts.append("")
        number += 1

    # Filler cells
    parts.append(section(number, "Filler Cells"))
    absent = all(not filler["in_netlist"] for filler in fillers)
    parts.append(wrap(f"""
        The kit's cell netlists hold {'no subcircuit' if absent else 'no devices'}
        for the filler cells, so they add no device capacitance and no leakage.
        Their rail capacitance is not extracted and is not counted."""))
    parts.append("")
    parts.append(rst_table(["Cell", "Area (um2)", "Devices", "C (fF)", "Leakage (pA)"],
                           [[filler["cell"], f"{filler['area_um2']:.4f}", "none", "0", "0"]
                            for filler in fillers]))
    parts.append("")
    number += 1

    # Kit files
    parts.append(section(number, "Kit Files"))
    parts.append(wrap(f"""
        The script reads the files below at run time, from the ASAP7 PDK and
        from the flow's ASAP7 platform. It copies the cells from
        the netlist into its build folder, with each device renamed for the
        OSDI model and without its W parameter, which that model does not take.
        The copy raises the extraction's 10 uohm joints to
        {RESISTANCE_FLOOR * 1e3:g} mohm, the model's own contact resistance,
        because the operating point does not converge against them."""))
    if ignored:
        parts.append("")
        parts.append(wrap(f"""
            The compiled model ignores these parameters of the model cards:
            {', '.join(sorted(ignored))}."""))
    parts.append("")
    parts.append(rst_table(["Folder", "File", "SHA-256 (first 16)"], kit_files))
    parts.append("")

    Path(path).write_text("\n".join(parts))


# ============================================================================
# Main
# ============================================================================

def characterise(arguments):
    ngspice = shutil.which(arguments.ngspice)
    if ngspice is None:
        fail(f"ngspice not found ({arguments.ngspice})")
    version = subprocess.run([ngspice, "-v"], capture_output=True, text=True, timeout=60).stdout
    version_match = re.search(r"(ngspice-\S+)", version)
    if not version_match:
        fail(f"{ngspice} -v printed no version")

    kit = Path(arguments.kit)
    platform = Path(arguments.platform)
    models = kit / "models" / "ngspice"
    osdi = require(kit / "models" / "osdi" / "bsimcmg.osdi")
    for corner in arguments.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        require(models / CORNERS[corner][0])

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    kit_files = [["PDK", f"models/osdi/{osdi.name}", digest(osdi)]]
    kit_files += [["PDK", f"models/ngspice/{CORNERS[corner][0]}", digest(models / CORNERS[corner][0])]
                  for corner in arguments.corners]

    # Netlists, sizes and decks by flavour
    jobs = []
    cells = {}
    fillers = []
    references = {}
    for flavour in arguments.flavours:
        netlist = require(kit / "netlist" / f"asap7sc7p5t_28_{flavour}.sp")
        lef = require(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        liberty = require(platform / "lib" / "NLDM" /
                          f"asap7sc7p5t_INVBUF_{LIBRARY_TAGS[flavour]}_{POWER_CORNER}_nldm_220122.lib.gz")
        kit_files.append(["PDK", f"netlist/{netlist.name}", digest(netlist)])
        kit_files.append(["platform", f"lef/{lef.name}", digest(lef)])
        kit_files.append(["platform", f"lib/NLDM/{liberty.name}", digest(liberty)])
        subcircuits = read_subcircuits(netlist)
        sizes = read_sizes(lef)

        reference = cell_name(REFERENCE_CELL, flavour)
        if reference not in subcircuits:
            fail(f"{reference} is not in {netlist}")
        reference_fins = sum(device["fins"] for device in devices(subcircuits, reference))
        references[flavour] = read_input_capacitance(liberty, reference) / reference_fins * 1e3

        folder = build / flavour
        folder.mkdir(exist_ok=True)
        (folder / ".spiceinit").write_text(f"osdi {osdi}\n")
        names = [cell_name(base, flavour) for base in arguments.cells]
        for name in names:
            if name not in subcircuits:
                fail(f"{name} is not in {netlist}")
            if name not in sizes:
                fail(f"{name} has no SIZE in {lef}")
        runtime = folder / "cells.sp"
        write_runtime_netlist(subcircuits, names, runtime)

        for name in names:
            cell_devices = devices(subcircuits, name)
            if not cell_devices:
                fail(f"{name} holds no devices")
            ports = subcircuits[name]["ports"]
            if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
                fail(f"{name} has ports {ports}, expected VDD and VSS")
            width, height = sizes[name]
            cells[name] = {"flavour": flavour, "devices": cell_devices, "area": width * height}
            for corner in arguments.corners:
                jobs.append((name, corner, folder, f"{name}_{corner}",
                             cell_deck(name, ports, cell_devices, corner, models, runtime.name)))

        for base in FILLER_CELLS:
            name = cell_name(base, flavour)
            if name not in sizes:
                fail(f"{name} has no SIZE in {lef}")
            if name in subcircuits and devices(subcircuits, name):
                fail(f"{name} holds devices in {netlist}")
            width, height = sizes[name]
            fillers.append({"cell": name, "flavour": flavour, "area_um2": width * height,
                            "in_netlist": name in subcircuits})
        jobs.append((None, POWER_CORNER, folder, f"fin_{POWER_CORNER}", fin_deck(flavour, models)))

    # Simulation
    cell_results = ["leakage_a", "supply_current_a", "capacitance_ac_f", "capacitance_ac_1ghz_f",
                    "resistance_1ghz_ohm", "capacitance_ramp_f"]
    fin_results = ["nmos_f", "pmos_f", "nmos_leakage_a", "pmos_leakage_a"]

    def run(job):
        name, corner, folder, stem, text = job
        return run_deck(ngspice, folder, stem, text, cell_results if name else fin_results)

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outcomes = list(pool.map(run, jobs))

    # Results
    ignored = set()
    fins = {}
    rows = []
    for (name, corner, folder, stem, text), (results, nodes, ignored_here) in zip(jobs, outcomes):
        ignored |= ignored_here
        if name is None:
            fins[folder.name] = dict(results, reference_af=references[folder.name])
            continue
        cell = cells[name]
        supply = CORNERS[corner][1]
        counts = active_fins(cell["devices"], nodes, supply, name)
        capacitance = results["capacitance_ac_f"] * 1e15
        ramp = results["capacitance_ramp_f"] * 1e15
        if abs(ramp / capacitance - 1) > RAMP_AGREEMENT:
            fail(f"{name} at {corner}: ramp gives {ramp:.4f} fF against {capacitance:.4f} fF by AC")
        tolerance = SUPPLY_NOISE_PER_DEVICE * len(cell["devices"])
        if abs(results["supply_current_a"] - results["leakage_a"]) > tolerance:
            fail(f"{name} at {corner}: {results['supply_current_a']:.4g} A at VDD"
                 f" against {results['leakage_a']:.4g} A at the VSS return")
        leakage_nw = results["leakage_a"] * supply * 1e9
        rows.append({
            "cell": name, "flavour": cell["flavour"], "corner": corner,
            "supply_v": supply, "temperature_c": CORNERS[corner][2],
            "area_um2": cell["area"],
            "fins": sum(device["fins"] for device in cell["devices"]),
            "active_fins": counts["nmos"] + counts["pmos"],
            "active_nmos_fins": counts["nmos"], "active_pmos_fins": counts["pmos"],
            "capacitance_ff": capacitance,
            "capacitance_1ghz_ff": results["capacitance_ac_1ghz_f"] * 1e15,
            "capacitance_ramp_ff": ramp,
            "resistance_ohm": results["resistance_1ghz_ohm"],
            "leakage_pa": results["leakage_a"] * 1e12,
            "supply_current_pa": results["supply_current_a"] * 1e12,
            "leakage_nw": leakage_nw,
            "ff_per_um2": capacitance / cell["area"],
            "nw_per_ff": leakage_nw / capacitance,
        })

    # Fin and Liberty references
    for row in rows:
        reference = fins[row["flavour"]]
        row["fin_estimate_ff"] = (row["active_nmos_fins"] * reference["nmos_f"]
                                  + row["active_pmos_fins"] * reference["pmos_f"]) * 1e15
        row["gate_leakage_pa"] = (row["active_nmos_fins"] * reference["nmos_leakage_a"]
                                  + row["active_pmos_fins"] * reference["pmos_leakage_a"]) * 1e12
        ratio = row["capacitance_ff"] / row["active_fins"] * 1e3 / reference["reference_af"]
        if not 1 / REFERENCE_RATIO <= ratio <= REFERENCE_RATIO:
            fail(f"{row['cell']} at {row['corner']}: {ratio:.2f} times the input capacitance"
                 f" per fin of {REFERENCE_CELL} in the kit's Liberty")

    # CSV and document
    fields = ["cell", "flavour", "corner", "supply_v", "temperature_c", "area_um2", "fins",
              "active_fins", "capacitance_ff", "capacitance_1ghz_ff", "capacitance_ramp_ff",
              "resistance_ohm", "leakage_pa", "supply_current_pa", "leakage_nw", "ff_per_um2",
              "nw_per_ff"]
    with open(build / "decap_cells.csv", "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({field: f"{value:.6g}" if isinstance(value, float) else value
                             for field, value in row.items()})
        for filler in fillers:
            writer.writerow({"cell": filler["cell"], "flavour": filler["flavour"],
                             "area_um2": f"{filler['area_um2']:.6g}", "fins": 0, "active_fins": 0,
                             "capacitance_ff": 0, "leakage_pa": 0, "leakage_nw": 0, "ff_per_um2": 0})

    if arguments.doc:
        write_document(arguments.doc, arguments.run, rows, fillers, fins, kit_files, ignored,
                       version_match.group(1))

    for row in rows:
        if row["corner"] == POWER_CORNER:
            print(f"{row['cell']:22} {row['capacitance_ff']:7.4f} fF (ramp {row['capacitance_ramp_ff']:7.4f})"
                  f" {row['leakage_pa']:7.3f} pA {row['ff_per_um2']:6.2f} fF/um2"
                  f" fins {row['active_fins']}/{row['fins']}")
    print(f"DECAP CELLS PASS: {len(rows)} measurements in {build / 'decap_cells.csv'}")


def main():
    parser = argparse.ArgumentParser(description="Measure the kit's decap cells in ngspice")
    parser.add_argument("--build", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--cells", nargs="+", default=DECAP_CELLS)
    parser.add_argument("--flavours", nargs="+", default=FLAVOURS, choices=FLAVOURS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", default="a local build")
    arguments = parser.parse_args()
    if POWER_CORNER not in arguments.corners:
        parser.error(f"--corners must include {POWER_CORNER}")
    try:
        characterise(arguments)
    except (CharacterisationError, OSError, subprocess.SubprocessError) as error:
        print(f"DECAP CELLS FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
