#!/usr/bin/env python3
"""Copy of a flat netlist without some of its output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="an output port to turn into a wire")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    # Drop each port from the header and make its declaration a wire
    for port in arguments.port:
        header, count = re.subn(rf"(\(\s*|,\s*){re.escape(port)}(?=\s*[,)])", lambda m: "(" if m[1].startswith("(") else "", text, count=1)
        if not count:
            sys.exit(f"drop_ports: {port} is not a port of {arguments.netlist}")
        text, count = re.subn(rf"\boutput\s+(\[[^]]*\]\s*)?{re.escape(port)}\s*;", lambda m: f"wire {m[1] or ''}{port};", header, count=1)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")
    text = re.sub(r"\(\s*,", "(", text, count=1)
    open(arguments.output, "w").write(text)
    print(f"drop_ports: {arguments.output} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
