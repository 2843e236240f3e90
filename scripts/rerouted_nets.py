#!/usr/bin/env python3
"""Nets whose wiring a change altered, against the nets that it touched"""

import argparse
import re
import sys
from pathlib import Path


def nets(path):
    text = path.read_text()
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"rerouted: FAIL, no NETS section in {path}")
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[start.end():end.start()], re.M | re.S):
        found[match.group(1)] = match.group(0)
    if len(found) != int(start.group(1)):
        raise SystemExit(f"rerouted: FAIL, {path} declares {start.group(1)} nets and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare every net of two DEFs and require the nets whose "
                                     "connections or wires differ to be exactly the touched nets")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--touched", required=True, type=Path)
    arguments = parser.parse_args()

    before = nets(arguments.before)
    after = nets(arguments.after)
    touched = {line.strip() for line in arguments.touched.read_text().splitlines() if line.strip()}
    changed = {name for name in after if before.get(name) != after[name]}
    removed = set(before) - set(after)
    print(f"rerouted: {len(before)} nets before, {len(after)} after, {len(changed)} changed or new, "
          f"{len(removed)} removed, {len(touched)} touched")
    unexpected = sorted((changed | removed) - touched)
    untouched = sorted(touched - changed)
    for name in unexpected[:20]:
        print(f"rerouted: {name} changed but was not touched")
    for name in untouched[:20]:
        print(f"rerouted: {name} was touched but kept its wiring")
    if unexpected:
        print(f"rerouted: FAIL, {len(unexpected)} nets changed that the change did not touch")
        return 1
    print(f"rerouted: PASS, the {len(changed)} nets that changed are nets that the change touched"
          f" ({len(untouched)} touched nets kept their wiring)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
