#!/usr/bin/env python3
# =============================================================================
# tile_power_check.py : tile power counted in the top's power run
# =============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def load_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise SystemExit(f"TILE POWER FAIL: {path} is missing; the run has not been made")
    return path, json.loads(path.read_text())


def macro_mw(config, master):
    """power.macro_mw of a master in a configuration or its includes, or None."""
    if config is None:
        return None
    seen = []
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        seen.append(data)
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    for data in seen:
        value = data.get("power", {}).get("macro_mw", {}).get(master)
        if value is not None:
            return float(value)
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every tile carries its power in the top's power run.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--config", help="the top's sign-off configuration, for power.macro_mw")
    parser.add_argument("--master", default="render_tile")
    parser.add_argument("--copies", type=int, default=16)
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    args = parser.parse_args()

    # Reference: the tile's own run
    tile_path, tile_report = load_report(args.tile)
    tile_mw = tile_report.get("figures", {}).get("power_mw")
    if not isinstance(tile_mw, (int, float)) or tile_mw <= 0:
        raise SystemExit(f"TILE POWER FAIL: {tile_path} gives no power_mw")

    # The top's run
    top_path, top_report = load_report(args.top)
    power_check = top_report.get("checks", {}).get("power")
    if power_check is None:
        raise SystemExit(f"TILE POWER FAIL: {top_path} has no power check")
    table = Path(args.top) / "power" / "instances.tsv"
    if not table.is_file():
        raise SystemExit(f"TILE POWER FAIL: {table} is missing")
    macro_total = top_report.get("figures", {}).get("macro_power_mw")

    # The table holds what Liberty gives each instance. Sign-off adds a
    # hardened block's own power to each copy, as power.macro_mw or, by
    # default, as its own run's figure, which only a note of the run states.
    added = macro_mw(args.config, args.master)
    if added is None:
        pattern = rf"each {re.escape(args.master)} counts with the ([\d.eE+-]+) mW of its own run"
        found = [re.search(pattern, note) for note in power_check.get("notes", [])]
        added = next((float(match[1]) for match in found if match), 0.0)

    rows = [line.split("\t") for line in table.read_text().splitlines()[1:] if line.strip()]
    tiles = {row[0]: float(row[5]) * 1e3 + added for row in rows if len(row) >= 6 and row[1] == args.master}

    failures = []
    print(f"{'instance':<36} {'power (mW)':>10}")
    for name in sorted(tiles):
        print(f"{name:<36} {tiles[name]:>10.3f}")
        if not tiles[name] > 0:
            failures.append(f"zero: {name} has no power")
    if len(tiles) != args.copies:
        failures.append(f"missing: {len(tiles)} instances of {args.master} in {table}, {args.copies} expected")

    total = sum(tiles.values())
    floor = (1 - args.tolerance / 100) * args.copies * tile_mw
    print(f"tiles in the top: {total:.3f} mW, own run: {args.copies} x {tile_mw:.3f} = {args.copies * tile_mw:.3f} mW, "
          f"at least {floor:.3f} mW")
    if total < floor:
        failures.append(f"sum: the tiles carry {total:.3f} mW, under {floor:.3f} mW")
    if not isinstance(macro_total, (int, float)):
        failures.append(f"total: {top_path} gives no macro_power_mw, so the tiles are in no total of the run")
    elif macro_total < 0.999 * total:
        failures.append(f"total: macro_power_mw is {macro_total:.3f} mW, under the tiles' {total:.3f} mW")

    for failure in failures:
        print(f"FAIL {failure}")
    print("TILE POWER FAIL" if failures else "TILE POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
