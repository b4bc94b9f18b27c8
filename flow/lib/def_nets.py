#!/usr/bin/env python3
# =============================================================================
# def_nets.py : routing of named nets from a DEF, as a DEF of their own
# =============================================================================
"""Copy the NETS entries of the named nets, wires included, from a DEF into
a small DEF that an incremental DEF read lays back into a database."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Routing of named nets from a DEF.")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = set(open(args.nets).read().split())
    header = []
    entries = []
    current = None
    lines = []
    in_nets = False
    with open(args.source) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")):
                    header.append(line)
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"    - (\S+) ", line)
            if match:
                if current in wanted:
                    entries.append("".join(lines))
                current = match.group(1)
                lines = [line]
            else:
                lines.append(line)
    if current in wanted:
        entries.append("".join(lines))

    missing = len(wanted) - len(entries)
    if missing:
        print(f"def_nets: {missing} of {len(wanted)} nets are not in {args.source}", file=sys.stderr)
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write("".join(header))
        handle.write(f"NETS {len(entries)} ;\n")
        handle.write("".join(entries))
        handle.write("END NETS\nEND DESIGN\n")
    print(f"def_nets: {len(entries)} nets written")


if __name__ == "__main__":
    main()
