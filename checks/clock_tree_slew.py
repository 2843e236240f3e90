#!/usr/bin/env python3
"""Judge the slew at every pin of the clock trees against each mode's clock transition limit.

Reads the tables that clock_tree_slew.tcl writes, one for each corner and mode, and the limit that each
mode's constraints set with 'set_max_transition -clock_path'. Passes only when every expected table is
there, every register and memory clock pin was reached, every row parses, and no pin's slower edge is over
the limit. With --report, prints the same summary and always exits 0 unless a table cannot be read; the
flow uses that after the clock tree stage, where the parasitics are still estimates.
"""

import argparse
import re
import sys

KINDS = {"port", "buffer_in", "buffer_out", "gate_in", "gate_out", "logic_in", "logic_out", "register_in",
         "register_out", "memory_in", "memory_out"}
LIMIT_LINE = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9]+(?:\.[0-9]+)?)\s+\[all_clocks\]\s*$")
HEADER_COUNTS = re.compile(r"^# nets (\d+), pins (\d+), register and memory clock pins (\d+), unreached (\d+)$")


class Unreadable(Exception):
    pass


def read_limit(path):
    """Give the one clock-path transition limit of a constraints file, in ps."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    limits = [float(m.group(1)) for m in map(LIMIT_LINE.match, lines) if m]
    mentions = [line for line in lines if "set_max_transition" in line and not line.lstrip().startswith("#")]
    if len(limits) != 1 or len(mentions) != 1:
        raise Unreadable(f"{path}: expected one 'set_max_transition -clock_path VALUE [all_clocks]', "
                         f"found {len(limits)} of {len(mentions)} set_max_transition lines")
    return limits[0]


def read_table(path):
    """Give the header counts and the rows (kind, pin, cell, worst slew) of one table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    counts = None
    rows = []
    unreached = []
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            match = HEADER_COUNTS.match(line)
            if match:
                counts = tuple(int(value) for value in match.groups())
            continue
        if line == "kind,pin,cell,rise_ps,fall_ps":
            header_seen = True
            continue
        fields = line.split(",")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        kind, pin, cell, rise, fall = fields
        if kind == "unreached":
            unreached.append(pin)
            continue
        if kind not in KINDS:
            raise Unreadable(f"{path}:{number}: unknown kind {kind!r}")
        try:
            worst = max(float(rise), float(fall))
        except ValueError:
            raise Unreadable(f"{path}:{number}: no slew in {line!r}")
        rows.append((kind, pin, cell, worst))
    if counts is None or not header_seen:
        raise Unreadable(f"{path}: no header")
    nets, pins, clock_pins, unreached_count = counts
    if pins != len(rows) or unreached_count != len(unreached):
        raise Unreadable(f"{path}: {len(rows)} rows and {len(unreached)} unreached pins against a header of "
                         f"{pins} and {unreached_count}")
    if not rows or clock_pins == 0:
        raise Unreadable(f"{path}: no clock tree pins")
    return counts, rows, unreached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="a mode's constraints, which give its limit")
    parser.add_argument("--table", action="append", required=True, metavar="CORNER:MODE=FILE",
                        help="a table from clock_tree_slew.tcl")
    parser.add_argument("--corners", required=True, help="comma-separated corners that must all have tables")
    parser.add_argument("--report", action="store_true", help="summarize without judging")
    parser.add_argument("--show", type=int, default=5, help="worst pins to print per table")
    args = parser.parse_args()

    try:
        limits = {}
        for entry in args.sdc:
            mode, _, path = entry.partition("=")
            limits[mode] = read_limit(path)
        tables = {}
        for entry in args.table:
            key, _, path = entry.partition("=")
            corner, _, mode = key.partition(":")
            if mode not in limits:
                raise Unreadable(f"table {key} names mode {mode!r}, which has no constraints")
            tables[(corner, mode)] = read_table(path)
        expected = {(corner, mode) for corner in args.corners.split(",") for mode in limits}
        missing = sorted(expected - set(tables))
        if missing:
            raise Unreadable("no table for " + ", ".join(f"{corner}/{mode}" for corner, mode in missing))
    except Unreadable as error:
        print(f"clock tree slew: {error}")
        print("FAIL clock tree slew: cannot judge")
        return 1

    failing = 0
    print(f"{'corner':8} {'mode':6} {'limit':>7} {'pins':>6} {'worst':>7} {'over':>5}  worst pin")
    for (corner, mode), (counts, rows, unreached) in sorted(tables.items()):
        limit = limits[mode]
        ranked = sorted(rows, key=lambda row: row[3], reverse=True)
        over = [row for row in ranked if row[3] > limit]
        kind, pin, cell, worst = ranked[0]
        print(f"{corner:8} {mode:6} {limit:7.1f} {len(rows):6d} {worst:7.1f} {len(over):5d}  {pin} ({cell})")
        for kind, pin, cell, slew in (over or ranked)[:args.show]:
            mark = "OVER" if slew > limit else "    "
            print(f"    {mark} {slew:7.1f} ps  {kind:11} {pin} ({cell})")
        for pin in unreached:
            print(f"    UNREACHED clock pin {pin}")
        failing += len(over) + len(unreached)
    if args.report:
        print(f"clock tree slew: {failing} pins over the limit or unreached (report only)")
        return 0
    if failing:
        print(f"FAIL clock tree slew: {failing} pins over the limit or unreached")
        return 1
    print(f"PASS clock tree slew: every clock tree pin within its mode's limit at {len(tables)} corner and mode pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
