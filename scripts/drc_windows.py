#!/usr/bin/env python3
"""List the DRC windows that each sign-off run drew, with the run's drc verdict, and map them on the die.

Each run of the sign-off command's drc check clips the GDS into windows (drc/windowN.gds in its output folder)
and runs the kit's deck on each. This script reads where each clip lies, from the median centre of its
shapes, and gives the window's column and row on the die's 10 um grid. It judges nothing itself: the verdict
printed is the drc check's own, from the run's report.json. It fails when a folder, its report or its clips
cannot be read, or when two clips of one run fall on one window.
"""

import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    """Give the (column, row) of the window that one clip holds."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            centre = shape.bbox().center()
            xs.append(centre.x * layout.dbu)
            ys.append(centre.y * layout.dbu)
    if not xs:
        raise ValueError(f"{path}: no shapes")
    return int(statistics.median(xs) // WINDOW_UM), int(statistics.median(ys) // WINDOW_UM)


def read_draw(folder):
    """Give the drc verdict, its notes and the windows of one run folder."""
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c.get("name") == "drc")
    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[len("window"):]))
    if not clips:
        raise ValueError(f"{folder}: no window clips")
    windows = [window_of(clip) for clip in clips]
    if len(set(windows)) != len(windows):
        raise ValueError(f"{folder}: two clips fall on one window")
    return drc["status"], drc.get("notes", []), drc.get("figures", {}), set(windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the layout's GDS, for the die's size")
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off run folder that holds a drc check")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    print(f"die {die.width():.2f} x {die.height():.2f} um: {columns} x {rows} = {columns * rows} windows of "
          f"{WINDOW_UM:.0f} um")

    draws = {}
    try:
        for entry in args.draw:
            name, _, folder = entry.partition("=")
            draws[name] = read_draw(Path(folder))
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"drc windows: cannot read a draw: {error!r}")
        return 1

    union = set()
    for name, (status, notes, figures, windows) in draws.items():
        union |= windows
        violations = figures.get("drc_violations", {}).get("value", "?")
        print(f"{name}: drc {status}, {len(windows)} windows, drc_violations {violations}")
        for note in notes:
            print(f"    note: {note}")
        print("    windows (column, row): " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    print(f"together: {len(union)} of {columns * rows} windows drawn")

    # Map, north at the top: the last character of each draw's name (m for the main run) that took the window, '+' for more than one
    letters = {name: "m" if name == "main" else name[-1] for name in draws}
    legend = ", ".join(f"{letters[name]} {name}" for name in draws)
    print(f"map ({legend}, + more than one, . none; north up):")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            takers = [name for name, draw in draws.items() if (column, row) in draw[3]]
            line += "." if not takers else letters[takers[0]] if len(takers) == 1 else "+"
        print(f"    {row:2d} {line}")
    failed = [name for name, draw in draws.items() if draw[0] != "pass"]
    if failed:
        print("drc windows: the drc check did not pass in " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
