#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a design description whose sources, bench and cases are "
                                     "those of the patched copy, for the ECO's sign-off configuration.")
    parser.add_argument("--source", required=True, type=Path, help="root of the patched copy")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    # Point every source, include folder and data folder at the copy
    source = arguments.source
    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    design["files"] = [str(source / path) for path in design["files"]]
    design["inc"] = [str(source / path) for path in design["inc"]]
    bench["files"] = [str(source / path) for path in bench["files"]]
    bench["inc"] = [str(source / path) for path in bench["inc"]]
    bench["data"] = [str(source / path) for path in bench["data"]]
    design["model"] = str(source / design["model"])

    # Read the cases from the copy
    cases = source / "tests" / "cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}/" for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        print(f"eco: FAIL, missing in the copy: {' '.join(missing)}")
        return 1
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: wrote {arguments.output} for {len(design['files'])} sources in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
