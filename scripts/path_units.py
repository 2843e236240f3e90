#!/usr/bin/env python3
"""Setup paths by unit, from the table of scripts/path_units.tcl"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = {
    "u_capture": "tap capture",
    "u_filter": "comparators",
    "u_precount": "pre-counters",
    "u_crossbar": "crossbar",
    "u_bank": "bank",
    "u_roller": "roller",
    "u_records": "records",
    "u_regs": "registers",
    "u_axi": "AXI",
    "u_tick": "tick",
    "u_timestamp": "timestamp",
    "u_tile": "tile",
}
SKIP = {"u_gate", "u_macro", "u_ram", "u_sync", "u_stamp_ram", "u_sums_ram"}


def unit(name):
    """Name the unit of a start or end point: the innermost instance of a known module"""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name).rstrip("_io") + "*"
    tokens = [re.sub(r"\\?\[\d+\\?\]", "", token) for token in name.split("/")[0].split(".")]
    found = "top"
    for token in tokens:
        if token in UNITS:
            found = UNITS[token]
    if found == "tile" and "gen_monitor" in tokens:
        found = "monitor registers"
    return found


def main():
    parser = argparse.ArgumentParser(description="Sort the setup paths of a layout stage by the units of their "
                                     "start and end points, with counts of failing endpoints.")
    parser.add_argument("table", type=Path)
    parser.add_argument("--period", type=float, required=True, help="core period in ps")
    parser.add_argument("--top", type=int, default=12, help="worst single paths to list")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(arguments.table.open(), delimiter="\t"))
    if not rows:
        print(f"path units: FAIL, no paths in {arguments.table}")
        return 1
    groups = defaultdict(list)
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        groups[(unit(row["start"]), unit(row["end"]))].append(row)

    near = 0.05 * arguments.period
    print(f"{len(rows)} endpoints listed; failing below 0 ps, near within 5 % of the period ({near:.1f} ps)")
    print()
    print(f"{'start unit':<18} {'end unit':<18} {'failing':>7} {'near':>5} {'listed':>6} {'worst ps':>9} {'hold bufs':>9}")
    for key, paths in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
        failing = sum(row["slack"] < 0 for row in paths)
        close = sum(0 <= row["slack"] < near for row in paths)
        worst = min(paths, key=lambda row: row["slack"])
        print(f"{key[0]:<18} {key[1]:<18} {failing:>7} {close:>5} {len(paths):>6} {worst['slack']:>9.1f} "
              f"{worst['hold_buffers']:>9}")
    print()
    print("Worst paths:")
    for row in rows[:arguments.top]:
        print(f"  {row['slack']:7.1f} ps  {row['start']} -> {row['end']}  ({row['start_clock']} to "
              f"{row['end_clock']}, {row['cells']} cells, {row['hold_buffers']} hold buffers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
