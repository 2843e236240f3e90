#!/usr/bin/env python3
"""Shell netlist of the block"""

import argparse
import csv
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+?);", re.M)


def module_text(netlist, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"shell: no module {module} in the netlist")
    return match.group(1)


def ports(body):
    # Read the ANSI header, or the declarations below a plain one
    header = body[:body.index(";") + 1]
    declarations = DECLARATION.findall(header.replace(",", ";").replace("(", ";", 1)) or DECLARATION.findall(body)
    found = []
    for direction, msb, lsb, names in declarations:
        for name in names.split(","):
            name = name.strip().lstrip("\\").rstrip(")").strip()
            if not name:
                continue
            if msb == "":
                found.append((name, direction, None))
            else:
                found.append((name, direction, (int(msb), int(lsb))))
    if not found:
        sys.exit("shell: the module has no ports")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a netlist that holds one instance of the block, with "
                                     "the block's ports, and a list of its port bits.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--module", default="bwm")
    parser.add_argument("--shell", default="bwm_shell")
    parser.add_argument("--instance", default="u_bwm")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--ports", type=pathlib.Path, required=True, help="CSV of every port bit")
    arguments = parser.parse_args()

    found = ports(module_text(arguments.netlist.read_text(), arguments.module))
    names = [name for name, _, _ in found]
    if len(set(names)) != len(names):
        sys.exit("shell: a port is declared twice")

    # Write the shell
    lines = [f"module {arguments.shell} ({', '.join(names)});"]
    for name, direction, bits in found:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {arguments.module} {arguments.instance} (\n{connections});", "endmodule", ""]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))

    # List the port bits
    with arguments.ports.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["port", "direction"])
        count = 0
        for name, direction, bits in found:
            if bits is None:
                writer.writerow([name, direction])
                count += 1
                continue
            step = 1 if bits[1] >= bits[0] else -1
            for bit in range(bits[0], bits[1] + step, step):
                writer.writerow([f"{name}[{bit}]", direction])
                count += 1
    print(f"shell: {arguments.shell} with {arguments.module} {arguments.instance}, {len(found)} ports, {count} bits")


if __name__ == "__main__":
    main()
