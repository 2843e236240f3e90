#!/usr/bin/env python3
"""List the DRC windows that each sign-off run drew, with the run's drc verdict, and map them on the die.

Each run of the sign-off command's drc check clips the GDS into windows (drc/windowN.gds in its output folder)
and runs the kit's deck on each. This script reads where each clip lies, from the centre of its
short shapes, and gives the window's column and row on the die's grid. It judges nothing itself: the verdict
printed is the drc check's own, from the run's report.json. It fails when a folder, its report or its clips
cannot be read, or when two clips of one run fall on one window. The die is taken as a grid of windows of
about 10 um (its width and height divided by the whole number of 10 um steps, rounded up).
"""

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SHORT_UM = 5.0


def window_of(path, pitch_x, pitch_y):
    """Give the (column, row) of the window that one clip holds: the centre of its short shapes, which leave
    out the rails and straps that cross the whole die, on the die's grid of windows."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            shape_box = shape.dbbox()
            if shape_box.width() < SHORT_UM and shape_box.height() < SHORT_UM:
                box += shape_box.center()
    if box.empty():
        raise ValueError(f"{path}: no short shapes")
    return round(box.center().x / pitch_x - 0.5), round(box.center().y / pitch_y - 0.5)


def read_draw(folder, pitch_x, pitch_y):
    """Give the drc verdict, its notes and the windows of one run folder."""
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c.get("name") == "drc")
    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(p.stem[len("window"):]))
    if not clips:
        raise ValueError(f"{folder}: no window clips")
    windows = [window_of(clip, pitch_x, pitch_y) for clip in clips]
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
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    print(f"die {die.width():.2f} x {die.height():.2f} um: {columns} x {rows} = {columns * rows} windows of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")

    draws = {}
    try:
        for entry in args.draw:
            name, _, folder = entry.partition("=")
            draws[name] = read_draw(Path(folder), pitch_x, pitch_y)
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
