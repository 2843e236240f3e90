#!/usr/bin/env python3
"""Design description of the speed grade's copy"""

import argparse
import json
import sys
from pathlib import Path

CORE_PERIOD_NS = 0.8333


def main():
    parser = argparse.ArgumentParser(description="Take the design description that eco/design_json.py wrote for "
                                     "the speed grade's copy, point its flow constraints at the copy too, and "
                                     "require the copy's core clock at the speed grade's period.")
    parser.add_argument("--source", required=True, type=Path, help="root of the speed grade's copy")
    parser.add_argument("--design", required=True, type=Path, help="description from eco/design_json.py")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    design["flow"]["sdc"] = [str(arguments.source / path) for path in design["flow"]["sdc"]]
    core = design["clocks"][0]
    if core["port"] != "clk_core_i" or abs(core["period_ns"] - CORE_PERIOD_NS) > 1e-9:
        print(f"fast: FAIL, the copy's first clock is {core['port']} at {core['period_ns']} ns, "
              f"not clk_core_i at {CORE_PERIOD_NS} ns")
        return 1
    missing = [path for path in design["flow"]["sdc"] if not Path(path).is_file()]
    if missing:
        print(f"fast: FAIL, missing in the copy: {' '.join(missing)}")
        return 1
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"fast: wrote {arguments.output}, clk_core at {core['period_ns']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
