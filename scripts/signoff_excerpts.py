#!/usr/bin/env python3
"""Sign-off excerpts for reviewers"""

import argparse
import json
import sys
from pathlib import Path


class Missing(Exception):
    pass


def paths(report):
    """Give every timing path of a report as (slack, group, lines), from its Startpoint to its slack line."""
    lines = report.read_text().splitlines()
    found = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = number
        elif "slack (" in line and start is not None:
            body = lines[start:number + 1]
            group = next((item.split(":", 1)[1].strip() for item in body if item.startswith("Path Group:")), None)
            if group is None:
                raise Missing(f"{report}: path at line {start + 1} without a group")
            try:
                slack = float(line.split()[0])
            except (IndexError, ValueError):
                raise Missing(f"{report}: unreadable slack at line {number + 1}") from None
            found.append((slack, group, body))
            start = None
    if start is not None:
        raise Missing(f"{report}: path without slack at line {start + 1}")
    if not found:
        raise Missing(f"{report}: no path")
    return found


def worst(found, source):
    """Give the path with the smallest slack; the first one listed wins a tie."""
    if not found:
        raise Missing(f"{source}: no path")
    return min(found, key=lambda path: path[0])


def ends_at_latch(lines):
    """Tell whether a path's endpoint is a level-sensitive latch, from the line under its Endpoint."""
    for number, line in enumerate(lines):
        if line.startswith("Endpoint:"):
            following = lines[number + 1] if number + 1 < len(lines) else ""
            return "level-sensitive latch" in following
    raise Missing("path without an Endpoint line")


def endpoint_name(lines, label):
    """Give the pin or port name that a Startpoint or Endpoint line names."""
    line = next((item for item in lines if item.startswith(label + ":")), "")
    words = line.split()
    return words[1] if len(words) > 1 else ""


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


def logged_here(line, run):
    """Tell whether a log's opening line names this run folder, which it gives from the project's root."""
    if not line.startswith("signoff ") or "logs in " not in line:
        return False
    logged = Path(line.rstrip().rsplit("logs in ", 1)[1])
    return logged.resolve() == run.resolve()


def main():
    parser = argparse.ArgumentParser(
        description="Write short excerpts of one sign-off run into runs/signoff/, for reviewers who see only "
                    "what landed.")
    parser.add_argument("--run", required=True, help="the run's output folder")
    parser.add_argument("--log", required=True, help="the run's printed log")
    parser.add_argument("--commit", required=True, help="the commit that the run was made from")
    parser.add_argument("--port-paths", required=True,
                        help="the tap and over-limit port paths of the run's layout, from scripts/port_paths.tcl")
    parser.add_argument("--dest", default="runs/signoff", help="folder for the excerpts")
    args = parser.parse_args()

    run = Path(args.run)
    dest = Path(args.dest)
    script = "scripts/signoff_excerpts.py"
    try:
        report = json.loads((run / "report.json").read_text())
        name = report["name"]
        print(f"signoff_excerpts: reading {name} from {run}")

        # Verdict lines of the log
        log = Path(args.log).read_text().splitlines()
        start = next((n for n, line in enumerate(log) if logged_here(line, run)), None)
        if start is None:
            raise Missing(f"{args.log}: no run of {name}")
        end = next((n for n in range(start, len(log)) if log[n].startswith("SIGNOFF ")), None)
        if end is None:
            raise Missing(f"{args.log}: no verdict")
        excerpts = {"report": ("Checks and verdict", script, log[start:end + 1])}

        # Worst path of each timing report, over all its groups
        timing = (
            ("func_SS_setup", "setup", "func", "slow", "timing/func/SS/setup.rpt"),
            ("shift_SS_setup", "setup", "shift", "slow", "timing/shift/SS/setup.rpt"),
            ("func_FF_hold", "hold", "func", "fast", "timing/func/FF/hold.rpt"),
            ("shift_FF_hold", "hold", "shift", "fast", "timing/shift/FF/hold.rpt"),
        )
        for suffix, check, mode, corner, relative in timing:
            slack, group, lines = worst(paths(run / relative), run / relative)
            title = f"Worst {check} path, {mode} mode, {corner} corner, group {group}"
            excerpts[suffix] = (title, script, lines)
            print(f"signoff_excerpts: {suffix}: group {group}, slack {slack:.4f} ns")

        # A latch that borrows shows zero setup slack at its D pin, which hides the margin of the paths into
        # edge-triggered registers, memories and ports: give the worst of those, and the worst path of each group
        summary = []
        for mode in ("func", "shift"):
            relative = f"timing/{mode}/SS/setup.rpt"
            found = paths(run / relative)
            summary += ["", f"{relative}: worst listed path of each group"]
            for group in sorted({path[1] for path in found}):
                slack, _, lines = worst([path for path in found if path[1] == group], relative)
                kind = "latch" if ends_at_latch(lines) else "edge"
                summary.append(f"  {group:12} {slack:9.4f} ns  {kind:5}  {endpoint_name(lines, 'Startpoint')} -> "
                               f"{endpoint_name(lines, 'Endpoint')}")
            edge = [path for path in found if not ends_at_latch(path[2])]
            slack, group, lines = worst(edge, f"{relative}, paths not ending at a latch")
            summary.append(f"  worst path not ending at a latch: {slack:.4f} ns, group {group}")
            if mode == "func":
                title = "Worst setup path not ending at a latch, func mode, slow corner, group " + group
                excerpts["func_SS_setup_edge"] = (title, script, lines)
                print(f"signoff_excerpts: func_SS_setup_edge: group {group}, slack {slack:.4f} ns")
        excerpts["setup_groups"] = ("Worst setup path of each group, slow corner", script, summary[1:])

        # Tap and over-limit port paths
        port_report = Path(args.port_paths)
        found = paths(port_report)
        tap = [path for path in found if endpoint_name(path[2], "Startpoint").startswith("tap_")]
        over_limit = [path for path in found if endpoint_name(path[2], "Endpoint").startswith("over_limit_o")]
        origin = f"{script} from scripts/port_paths.tcl"
        for suffix, kind, chosen in (("tap_input", "tap input", tap), ("over_limit_output", "over-limit output", over_limit)):
            slack, group, lines = worst(chosen, f"{port_report}, {kind}")
            title = f"Worst {kind} path, func mode, slow corner, group {group}"
            excerpts[suffix] = (title, origin, lines)
            print(f"signoff_excerpts: {suffix}: group {group}, slack {slack:.4f} ns")

        # Drop of each rail
        ir = []
        for item in report["checks"]["ir"]["items"]:
            ir.append(f"{item['name']}: {item['status']}, {item['text']}")
        for rail in ("VDD", "VSS"):
            ir += [""] + ir_block(run / f"ir/{rail}.log")
        excerpts["ir"] = ("Static IR drop of each rail, typical corner", script, ir)

        # Power figures
        figures = report["checks"]["power"]["figures"]
        if "power_mw" not in figures:
            raise Missing("power check without power_mw")
        power = [f"{key:28} {value['value']:.3f}" for key, value in figures.items()]
        excerpts["power"] = ("Power on the workload run, typical corner", script, power)
    except (OSError, KeyError, ValueError, Missing) as error:
        print(f"signoff_excerpts: FAIL, {error}")
        return 1

    dest.mkdir(parents=True, exist_ok=True)
    for suffix, (title, origin, lines) in excerpts.items():
        path = dest / f"{name}_{suffix}.txt"
        head = f"{title} ({name} sign-off run of commit {args.commit}; written by {origin})"
        path.write_text("\n".join([head, ""] + lines) + "\n")
        print(f"signoff_excerpts: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
