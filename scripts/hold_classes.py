#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : worst hold slack by boundary class
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Endpoint classes, first match wins
CLASSES = [
    ("tile pins",      re.compile(r"\.u_tile/")),
    ("memories",       re.compile(r"\.u_macro/")),
    ("crossings",      re.compile(r"\.meta\$")),
    ("output ports",   re.compile(r"^(out\d_|load_axis_tready|ring_out_|scan_out)")),
    ("scan input",     re.compile(r"/SI$")),
    ("ring domain",    re.compile(r"^u_ring_node\.")),
    ("top registers",  re.compile(r"/(D|SE|ENA)$")),
]


def endpoint_class(endpoint):
    for name, pattern in CLASSES:
        if pattern.search(endpoint):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="sign-off timing tables, MODE/CORNER/sta.tsv")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    for path in args.tables:
        rows = []
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or fields[1] != "min":
                        continue
                    if len(fields) < 7:
                        sys.exit(f"hold_classes: unparsed line in {path}: {line.strip()}")
                    rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
        except OSError as error:
            sys.exit(f"hold_classes: {error}")
        if not rows:
            sys.exit(f"hold_classes: no hold slack in {path}")

        worst = defaultdict(lambda: (float("inf"), "", ""))
        count = defaultdict(int)
        for slack, endpoint, startpoint in rows:
            name = endpoint_class(endpoint)
            count[name] += 1
            if slack < worst[name][0]:
                worst[name] = (slack, endpoint, startpoint)

        print(f"{path}: {len(rows)} hold endpoints")
        for name, (slack, endpoint, startpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
            print(f"  {name:<14} {count[name]:>6}  {slack:+7.1f} ps  {endpoint}  from {startpoint}")
        print("  worst endpoints:")
        for slack, endpoint, startpoint in sorted(rows)[:args.worst]:
            print(f"    {slack:+7.1f} ps  {endpoint_class(endpoint):<14} {endpoint}  from {startpoint}")


if __name__ == "__main__":
    main()
