#!/usr/bin/env python3
"""Write short excerpts of one sign-off run into runs/signoff/, for reviewers who see only what landed.

Reads the run's output folder and the log that make signoff keeps beside it, and writes the verdict lines,
the worst setup path at the slow corner, the worst hold paths at the fast corner in both modes, the drop of
each rail and the power figures. Each file starts with a line that names the run, its commit and this
script. Fails when a report, a section or a figure is missing.
"""

import argparse
import json
import sys
from pathlib import Path


class Missing(Exception):
    pass


def first_path(report):
    """Give the first timing path of a report, from its Startpoint to its slack line."""
    lines = report.read_text().splitlines()
    start = next((n for n, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        raise Missing(f"{report}: no path")
    end = next((n for n in range(start, len(lines)) if "slack (" in lines[n]), None)
    if end is None:
        raise Missing(f"{report}: path without slack")
    return lines[start:end + 1]


def ir_block(log):
    """Give the IR report block of one rail's log."""
    lines = log.read_text().splitlines()
    start = next((n for n, line in enumerate(lines) if "IR report" in line), None)
    if start is None:
        raise Missing(f"{log}: no IR report")
    end = next((n for n in range(start + 1, len(lines)) if lines[n].startswith("####")), None)
    if end is None:
        raise Missing(f"{log}: IR report not closed")
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run's output folder")
    parser.add_argument("--log", required=True, help="the run's printed log")
    parser.add_argument("--commit", required=True, help="the commit that the run was made from")
    parser.add_argument("--dest", default="runs/signoff", help="folder for the excerpts")
    args = parser.parse_args()

    run = Path(args.run)
    dest = Path(args.dest)
    try:
        report = json.loads((run / "report.json").read_text())
        name = report["name"]
        log = Path(args.log).read_text().splitlines()
        start = next((n for n, line in enumerate(log)
                      if line.startswith("signoff ") and line.rstrip().endswith(f"logs in {args.run}")), None)
        if start is None:
            raise Missing(f"{args.log}: no run of {name}")
        end = next((n for n in range(start, len(log)) if log[n].startswith("SIGNOFF ")), None)
        if end is None:
            raise Missing(f"{args.log}: no verdict")
        excerpts = {
            "report": ("Checks and verdict", log[start:end + 1]),
            "func_SS_setup": ("Worst setup path, func mode, slow corner",
                              first_path(run / "timing/func/SS/setup.rpt")),
            "func_FF_hold": ("Worst hold path, func mode, fast corner", first_path(run / "timing/func/FF/hold.rpt")),
            "shift_FF_hold": ("Worst hold path, shift mode, fast corner",
                              first_path(run / "timing/shift/FF/hold.rpt")),
        }
        ir = []
        for item in report["checks"]["ir"]["items"]:
            ir.append(f"{item['name']}: {item['status']}, {item['text']}")
        for rail in ("VDD", "VSS"):
            ir += [""] + ir_block(run / f"ir/{rail}.log")
        excerpts["ir"] = ("Static IR drop of each rail, typical corner", ir)
        figures = report["checks"]["power"]["figures"]
        if "power_mw" not in figures:
            raise Missing("power check without power_mw")
        power = [f"{key:28} {value['value']:.3f}" for key, value in figures.items()]
        excerpts["power"] = ("Power on the workload run, typical corner", power)
    except (OSError, KeyError, ValueError, Missing) as error:
        print(f"signoff_excerpts: FAIL, {error}")
        return 1

    dest.mkdir(parents=True, exist_ok=True)
    for suffix, (title, lines) in excerpts.items():
        path = dest / f"{name}_{suffix}.txt"
        head = f"{title} ({name} sign-off run of commit {args.commit}; written by scripts/signoff_excerpts.py)"
        path.write_text("\n".join([head, ""] + lines) + "\n")
        print(f"signoff_excerpts: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
