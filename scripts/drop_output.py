#!/usr/bin/env python3
# =============================================================================
# drop_output.py : turn a netlist's output port into a wire
# =============================================================================

"""Copy a flat netlist with one output port of its top made an inner wire.

The equivalence check compares the placed netlist with a reference that
lacks the scan outputs, so the netlist copy must lack them too.
"""

import argparse
import re
import sys


def drop(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module {top}")
    ports = [name.strip() for name in header[1].split(",")]
    if port not in ports:
        sys.exit(f"drop_output: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()
