#!/usr/bin/env python3
"""Layout of the metal-only change: the edited layout with the touched nets' new wiring"""

import argparse
import re
import sys
from pathlib import Path


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"splice: FAIL, no {name} section")
    return start, end


def blocks(body):
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def connections(block):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0]))


def main():
    parser = argparse.ArgumentParser(description="Replace the wiring of the touched nets in the edited DEF by the "
                                     "router's, and keep every other line")
    parser.add_argument("--edit", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path)
    parser.add_argument("--touched", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    edit = arguments.edit.read_text()
    routed = arguments.routed.read_text()
    touched = [line.strip() for line in arguments.touched.read_text().splitlines() if line.strip()]
    print(f"splice: {len(touched)} touched nets")

    # Take the touched nets from the router's DEF, whose connections must equal the edit's
    start, end = sections(edit, "NETS")
    edit_nets, order = blocks(edit[start.end():end.start()])
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = blocks(routed[routed_start.end():routed_end.start()])
    for name in touched:
        key = name
        if key not in edit_nets or key not in routed_nets:
            raise SystemExit(f"splice: FAIL, net {name} missing from the edit or the routed DEF")
        if connections(edit_nets[key]) != connections(routed_nets[key]):
            raise SystemExit(f"splice: FAIL, net {name} joins other pins in the routed DEF")
        if "+ ROUTED" not in routed_nets[key] and len(connections(routed_nets[key])) > 1:
            raise SystemExit(f"splice: FAIL, net {name} is not routed")
        edit_nets[key] = routed_nets[key]
    body = "\n" + "\n".join(edit_nets[name] for name in order) + "\n"
    text = edit[:start.end()] + body + edit[end.start():]

    # Add the vias that the router made
    via_start, via_end = sections(text, "VIAS")
    vias, via_order = blocks(text[via_start.end():via_end.start()])
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    routed_vias, routed_order = blocks(routed[routed_via_start.end():routed_via_end.start()])
    added = [name for name in routed_order if name not in vias]
    for name in added:
        vias[name] = routed_vias[name]
        via_order.append(name)
    via_body = "\n" + "\n".join(vias[name] for name in via_order) + "\n"
    text = text[:via_start.start()] + f"VIAS {len(via_order)} ;" + via_body + text[via_end.start():]
    arguments.output.write_text(text)
    print(f"splice: wrote {arguments.output}, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
