#!/usr/bin/env python3
"""Parasitics of the block under the shell"""

import argparse
import pathlib
import re
import sys

KEYWORD = re.compile(r"\*[A-Z_]+\b")


def main():
    parser = argparse.ArgumentParser(description="Rewrite the block's SPEF into the shell's names: every instance "
                                     "and inner net below the instance, the ports and their nets at the top.")
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--instance", default="u_bwm")
    parser.add_argument("--shell", default="bwm_shell")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # Collect the port names first, since the name map comes before the port list
    ports = set()
    section = None
    with arguments.spef.open() as file:
        for line in file:
            if KEYWORD.match(line):
                section = line.split()[0]
                if section == "*D_NET":
                    break
                continue
            if section == "*PORTS" and line.strip():
                ports.add(line.split()[0])
    if not ports:
        sys.exit(f"shell-spef: {arguments.spef} lists no ports")

    # Move every mapped name below the instance but the ports' own nets, which are the shell's nets
    prefix = arguments.instance + "/"
    mapped = kept = 0
    with arguments.spef.open() as source, arguments.output.open("w") as target:
        section = None
        for line in source:
            if KEYWORD.match(line):
                section = line.split()[0]
                if section == "*DESIGN":
                    line = f'*DESIGN "{arguments.shell}"\n'
            elif section == "*NAME_MAP" and line.startswith("*"):
                index, name = line.split(None, 1)
                name = name.strip()
                if name in ports:
                    kept += 1
                else:
                    line = f"{index} {prefix}{name}\n"
                    mapped += 1
            target.write(line)
    print(f"shell-spef: {arguments.output.name}, {mapped} names below {arguments.instance}, {kept} port nets at the top")


if __name__ == "__main__":
    main()
