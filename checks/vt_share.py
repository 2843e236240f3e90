#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import re
import sys

LIMIT = 25.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF"""
    masters = []
    inside = False
    declared = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError("COMPONENTS declares %d, lists %d" % (declared, len(masters)))
    return masters


def netlist_masters(path):
    """Cell names of the instance statements of a gate-level netlist"""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\(", statement)
        if match and match.group(1) not in NETLIST_KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts standard cells by threshold voltage and holds SLVT to its share.")
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the cells
    print("vt: reading %s" % args.layout)
    try:
        with open(args.layout) as source:
            is_def = any(line.startswith(("DESIGN ", "COMPONENTS ")) for line in source)
        masters = def_masters(args.layout) if is_def else netlist_masters(args.layout)
    except (OSError, ValueError) as error:
        print("vt: FAIL, cannot read %s: %s" % (args.layout, error))
        return 1

    # Sort them into thresholds, leaving out taps, fillers and macros
    counts = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master in masters:
        match = THRESHOLD.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            macros[master] += 1
    cells = sum(counts.values())
    print("vt: %d instances, leaving out %d taps and fillers and %d macro instances (%s)"
          % (len(masters), physical, sum(macros.values()),
             ", ".join("%d %s" % (count, name) for name, count in sorted(macros.items())) or "none"))
    if cells == 0:
        print("vt: FAIL, no standard cells found")
        return 1
    for tag, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        print("vt: %-5s %6d cells  %5.1f %%" % (name, counts[tag], 100.0 * counts[tag] / cells))

    share = 100.0 * counts["SL"] / cells
    if share > args.limit:
        print("vt: FAIL, SLVT share %.1f %% of %d cells is over %.0f %%" % (share, cells, args.limit))
        return 1
    print("vt: PASS, SLVT share %.1f %% of %d cells, limit %.0f %%" % (share, cells, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
