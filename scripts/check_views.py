#!/usr/bin/env python3
# ============================================================================
# check_views.py : pins and corner order of a level's views
# ============================================================================

import argparse
import re
import sys

CORNERS = ("fast", "typical", "slow")

LEF_PIN   = re.compile(r"^\s*PIN\s+(\S+)", re.M)
LEF_USE   = re.compile(r"^\s*USE\s+(POWER|GROUND)\s*;", re.M)
LIB_PIN   = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
LIB_PG    = re.compile(r'^\s*pg_pin\("([^"]+)"\)', re.M)
NUMBER    = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    signal = set()
    for match in LEF_PIN.finditer(text):
        name = match.group(1)
        end = text.index(f"END {name}", match.end())
        if not LEF_USE.search(text, match.end(), end):
            signal.add(name)
    return signal


def lib_pins(path):
    """Signal pins with their worst clock-to-output delay, where they have one."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in LIB_PIN.finditer(text):
        body = text[match.end():block_end(text, match.start())]
        worst = None
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = body[timing.start():block_end(body, timing.start()) + 1]
            if not re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", arc):
                continue
            for table in re.finditer(r"cell_(rise|fall)\([^)]*\)\s*\{", arc):
                values = arc[table.end():block_end(arc, table.start())]
                numbers = [float(value) for value in NUMBER.findall(values.split("values", 1)[-1])]
                if numbers:
                    worst = max([worst] + numbers if worst is not None else numbers)
        pins[match.group(1)] = worst
    if not pins:
        raise ValueError(f"no pin in {path}")
    if not LIB_PG.search(text):
        raise ValueError(f"no supply pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    args = parser.parse_args()

    faults = []
    try:
        lef = lef_pins(args.lef)
        views = {corner: lib_pins(getattr(args, corner)) for corner in CORNERS}
    except (OSError, ValueError) as error:
        sys.exit(f"check_views: FAIL {args.level}: {error}")
    if not lef:
        faults.append(f"no signal pin in {args.lef}")

    # Pins
    for corner, pins in views.items():
        for name in sorted(lef - pins.keys())[:5]:
            faults.append(f"{corner}: LEF pin {name} missing")
        for name in sorted(pins.keys() - lef)[:5]:
            faults.append(f"{corner}: pin {name} not in the LEF")

    # Clock to output rises from fast to typical to slow
    outputs = 0
    for name, fast in views["fast"].items():
        typical = views["typical"].get(name)
        slow = views["slow"].get(name)
        if fast is None and typical is None and slow is None:
            continue
        outputs += 1
        if None in (fast, typical, slow):
            faults.append(f"{name}: clock to output missing at a corner ({fast}, {typical}, {slow})")
        elif not fast <= typical <= slow:
            faults.append(f"{name}: clock to output {fast}, {typical}, {slow} ps not in corner order")
    if outputs == 0:
        faults.append("no clock-to-output arc at any corner")

    for fault in faults[:20]:
        print(f"FAIL {args.level}: {fault}")
    if faults:
        sys.exit(f"check_views: FAIL {args.level}, {len(faults)} faults")
    print(f"check_views: pass {args.level}, {len(lef)} pins, {outputs} timed outputs in corner order")


if __name__ == "__main__":
    main()
