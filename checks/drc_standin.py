#!/usr/bin/env python3
"""DRC on the undrawn windows"""

import argparse
import concurrent.futures
import itertools
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from drc_windows import WINDOW_UM, read_draw  # noqa: E402

FINISHED = "DECK FINISHED"
RULE = re.compile(r"[A-Z][A-Za-z0-9]*(\.[A-Za-z0-9_-]+)+")
POINT = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")
# Two wires of minimum width slip through every M2.S rule of the deck, since each of those drops markers that touch
# an end shorter than 36 nm. The planted wires are wider, so that M2.S.1 must flag them.
PLANT_GAP_UM, PLANT_WIDTH_UM, PLANT_LENGTH_UM = 0.010, 0.040, 0.200


class CannotRun(Exception):
    pass


def sign_off_terms():
    """The rules, layers and margin of the installed drc check, read at run time."""
    command = shutil.which("signoff")
    home = Path(command).resolve().parent.parent if command else Path("/opt/signoff")
    sys.path.insert(0, str(home))
    try:
        from signoff import asap7
        return asap7.STOCK, asap7.LAYERS, asap7.DRAWN, asap7.PIN, asap7.MARGIN_UM
    except (ImportError, AttributeError) as error:
        raise CannotRun(f"cannot import the sign-off command's asap7 terms from {home}: {error!r}") from None


def grid(die):
    columns, rows = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    return columns, rows, die.width() / columns, die.height() / rows


def deck_of(folder):
    """The deck that one draw ran, from the command line that it logged."""
    commands = sorted((folder / "drc").glob("window*.log.cmd"))
    if not commands:
        raise CannotRun(f"{folder}/drc holds no window*.log.cmd")
    words = shlex.split(commands[0].read_text().split("&&", 1)[-1])
    if "-r" not in words or words.index("-r") + 1 >= len(words):
        raise CannotRun(f"{commands[0]} runs no KLayout script")
    deck = Path(words[words.index("-r") + 1])
    if not deck.is_file():
        raise CannotRun(f"the deck {deck} named in {commands[0]} is missing")
    return deck


def lef_pins(path):
    """(layer, box) of every pin port of the one macro in a LEF file."""
    pins, in_pin, in_port, layer = [], False, False, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "PORT" and in_pin:
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            pins.append((layer, db.DBox(*map(float, words[1:5]))))
        elif words[0] == "POLYGON" and in_port:
            raise CannotRun(f"{path}: pin polygons are not read")
        elif words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] == "END" and in_pin and not in_port:
            in_pin = False
    if not pins:
        raise CannotRun(f"{path}: no pin shapes")
    return pins


def draw_black_boxes(layout, top, layers, pin):
    """Draw each empty macro as its LEF pins, as the drc check does. Give the box of each one's pins by layer."""
    lef_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        places = [inst.dcplx_trans for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not places:
            continue
        lef = lef_folder / f"{cell.name}.lef"
        if not lef.is_file():
            raise CannotRun(f"{cell.name} has no layout in the GDS and no LEF {lef}")
        pins = lef_pins(lef)
        if unknown := {layer for layer, _ in pins} - set(layers):
            raise CannotRun(f"{lef}: pins on unknown layers {sorted(unknown)}")
        for place in places:
            boxes = {}
            for layer, box in pins:
                top.shapes(layout.layer(layers[layer], pin)).insert(place * box)
                boxes[layer] = boxes.get(layer, db.DBox()) + (place * box).enlarged(layout.dbu)
            abstracts += [(layer + ".", box) for layer, box in boxes.items()]
        print(f"drc standin: {cell.name} has no layout, drawn as its {len(pins)} LEF pin shapes at {len(places)} places")
    return abstracts


def cut(layout, top, window, margin, taps, layers, drawn, pin, path):
    """Write every shape that touches the window and its margin whole and flat, with the nearest tap."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(margin).to_itype(layout.dbu)
    nearest = sorted(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == drawn or info.datatype == pin and info.layer in layers.values():
            shapes = cell.shapes(part.layer(info.layer, drawn))
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
            for tap, place in nearest:
                shapes.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    cell.write(str(path), options)


def rule_name(name, description):
    """The rule of one category. The deck leaves one name blank and runs some names into their text."""
    name = name.strip().strip("'\"").strip() or (description or "").strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not RULE.fullmatch(name):
        raise CannotRun(f"cannot read a rule name from category {name!r}")
    return name


def read_report(path, top_name):
    """(the rules declared, [(rule, box)]) of one report."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"unreadable report {path}: {error}") from None
    if root.findtext("top-cell") != top_name or root.find("items") is None or root.find("categories") is None:
        raise CannotRun(f"{path} is no report on {top_name}")
    names = {}
    for category in root.iterfind(".//categories/category"):
        raw = category.findtext("name") or ""
        names[raw.strip("'\"")] = rule_name(raw, category.findtext("description"))
    markers = []
    for item in root.iterfind("items/item"):
        raw = (item.findtext("category") or "").strip("'\"")
        if raw not in names:
            raise CannotRun(f"{path}: a marker of undeclared category {raw!r}")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            raise CannotRun(f"{path}: a marker of {names[raw]} has no place: {text[:80]!r}")
        xs, ys = zip(*points)
        markers.append((names[raw], db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return set(names.values()), markers


def run_deck(deck, clip, top_name):
    """Run the deck on one clip as the drc check does, and require its finish line and report."""
    report, log = clip.with_suffix(".lyrdb"), clip.with_suffix(".log")
    report.unlink(missing_ok=True)
    values = {"input": clip, "report": report, "top_cell": top_name, "topcell": top_name, "thr": 1, "threads": 1,
              "in_gds": clip, "report_file": report}
    command = ["klayout", "-b", "-r", str(deck)] + [word for key, value in values.items() for word in ("-rd", f"{key}={value}")]
    clip.with_suffix(".log.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=clip.parent).returncode
    except OSError as error:
        raise CannotRun(f"cannot start KLayout on {clip.name}: {error}") from None
    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {log}: {error}") from None
    if status != 0 or FINISHED not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"the deck stopped on {clip.name} (exit {status}): {tail[:300]}")
    return read_report(report, top_name)


def plant(gds, out, undrawn, columns, pitch_x, pitch_y, layers, drawn):
    """Write a copy of the GDS with two M2 wires closer than M2.S.1 in an undrawn window of the east column."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    m2 = db.Region(top.begin_shapes_rec(layout.layer(layers["M2"], drawn)))
    for column in reversed(range(columns)):
        for row in sorted(row for c, row in undrawn if c == column):
            window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
            for step in range(40):
                x = round(window.left + 1.0 + (step % 8) * 0.9, 3)
                y = round(window.bottom + 1.0 + (step // 8) * 1.5, 3)
                first = db.DBox(x, y, x + PLANT_LENGTH_UM, y + PLANT_WIDTH_UM)
                second = first.moved(0, PLANT_WIDTH_UM + PLANT_GAP_UM)
                clear = (first + second).enlarged(0.3).to_itype(layout.dbu)
                if m2.interacting(db.Region(clear)).is_empty():
                    for box in (first, second):
                        top.shapes(layout.layer(layers["M2"], drawn)).insert(box)
                    layout.write(str(out))
                    print(f"drc standin: planted two M2 wires {PLANT_GAP_UM * 1000:.0f} nm apart at "
                          f"({x:.3f}, {y:.3f}) um in window {column},{row} of {out}")
                    return column, row
        if any(c == column for c, _ in undrawn):
            raise CannotRun(f"no free M2 place in the undrawn windows of column {column}")
    raise CannotRun("no undrawn window to plant in")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=Path, help="the final layout")
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER", help="a sign-off run folder with a drc check")
    parser.add_argument("--work", required=True, type=Path, help="folder for the clips, logs and reports")
    parser.add_argument("--jobs", type=int, default=4, help="KLayout runs at once, one thread each")
    parser.add_argument("--window", action="append", default=[], metavar="COLUMN,ROW",
                        help="check only these undrawn windows")
    parser.add_argument("--plant", type=Path, metavar="GDS",
                        help="write a copy of --gds with an M2 spacing error in the east column, then stop")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    try:
        return check(args)
    except CannotRun as error:
        print(f"drc standin: FAIL, cannot run: {error}")
        return 1


def check(args):
    started = time.monotonic()
    stock, layers, drawn, pin, margin = sign_off_terms()
    print(f"drc standin: {len(stock)} stock rules from the sign-off command are not judged")
    if not 1 <= args.jobs <= 4:
        raise CannotRun(f"--jobs {args.jobs}: give 1 to 4")
    if not args.gds.is_file():
        raise CannotRun(f"no layout {args.gds}")

    # Read the layout and its window grid
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        raise CannotRun(f"{args.gds} is no readable layout: {str(error)[:200]}") from None
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    top_name, die = top.name, top.dbbox()
    columns, rows, pitch_x, pitch_y = grid(die)
    print(f"drc standin: {args.gds} die {die.width():.2f} x {die.height():.2f} um, {columns} x {rows} windows of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")

    # Collect the windows that the draws took
    drawn_windows, decks = set(), {}
    for entry in args.draw:
        name, _, folder = entry.partition("=")
        folder = Path(folder)
        if not name or not folder.is_dir():
            raise CannotRun(f"no draw folder in --draw {entry}")
        try:
            status, _, _, windows = read_draw(folder, pitch_x, pitch_y)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise CannotRun(f"cannot read the draw {entry}: {error!r}") from None
        decks[name] = deck_of(folder)
        drawn_windows |= windows
        print(f"drc standin: draw {name} took {len(windows)} windows, its drc check {status}, deck {decks[name]}")
    texts = {deck.read_text() for deck in decks.values()}
    if len(texts) != 1:
        raise CannotRun("the draws ran different decks: " + ", ".join(f"{n} {d}" for n, d in decks.items()))
    deck = next(iter(decks.values()))
    undrawn = sorted(set(itertools.product(range(columns), range(rows))) - drawn_windows)
    print(f"drc standin: {len(drawn_windows)} of {columns * rows} windows drawn, {len(undrawn)} undrawn")

    if args.plant:
        plant(args.gds, args.plant, undrawn, columns, pitch_x, pitch_y, layers, drawn)
        return 0

    chosen = undrawn
    if args.window:
        chosen = [tuple(map(int, text.split(","))) for text in args.window]
        if stray := [w for w in chosen if w not in undrawn]:
            raise CannotRun(f"windows {stray} were drawn or lie off the die")
        print(f"drc standin: only the {len(chosen)} windows given by --window are checked")
    if not chosen:
        if undrawn:
            raise CannotRun("no window to check")
        print("drc standin: PASS, the draws covered the die, so no window is left to check")
        return 0

    # Prepare the layout as the drc check does
    abstracts = draw_black_boxes(layout, top, layers, pin)
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]
    if not taps:
        raise CannotRun("the layout has no TAPCELL instance")

    # Cut the clips
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in list(args.work.glob("window_*")):
        stale.unlink()
    boxes = {(c, r): db.DBox(c * pitch_x, r * pitch_y, (c + 1) * pitch_x, (r + 1) * pitch_y) for c, r in chosen}
    clips = {}
    for window in chosen:
        clips[window] = args.work / f"window_{window[0]}_{window[1]}.gds"
        cut(layout, top, boxes[window], margin, taps, layers, drawn, pin, clips[window])
    print(f"drc standin: cut {len(clips)} clips with {margin} um margins into {args.work}")
    del layout

    # Run the deck on each clip, the largest first
    found, declared, done = {}, [], 0
    order = sorted(chosen, key=lambda window: -clips[window].stat().st_size)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run_deck, deck, clips[window], top_name): window for window in order}
        for future in concurrent.futures.as_completed(futures):
            window = futures[future]
            try:
                rules, markers = future.result()
            except CannotRun:
                # Drop the queued runs at once, so that a broken deck does not hold the build for every window.
                for queued in futures:
                    queued.cancel()
                raise
            declared.append(rules)
            kept = [(rule, box) for rule, box in markers if box.touches(boxes[window])
                    and not any(rule.startswith(layer) and box.inside(pins) for layer, pins in abstracts)]
            found[window] = kept
            done += 1
            judged = sum(rule not in stock for rule, _ in kept)
            print(f"drc standin: [{done}/{len(chosen)}] window {window[0]},{window[1]}: {len(kept)} markers, "
                  f"{judged} judged, {time.monotonic() - started:.0f} s")

    # Judge the markers
    if missing := stock - set.intersection(*declared):
        raise CannotRun(f"the deck did not run the stock rules {sorted(missing)[:5]}")
    by_rule = {}
    for window, kept in found.items():
        for rule, box in kept:
            by_rule.setdefault(rule, {}).setdefault((box.left, box.bottom, box.right, box.top), set()).add(window)
    print(f"drc standin: checked {len(chosen)} windows (column,row): " + " ".join(f"{c},{r}" for c, r in sorted(chosen)))
    print(f"drc standin: deck {deck}, {len(set.union(*declared))} rules, {args.jobs} jobs, "
          f"{time.monotonic() - started:.0f} s")
    failed = sorted(rule for rule in by_rule if rule not in stock)
    for rule in sorted(by_rule):
        places = by_rule[rule]
        windows = sorted(set().union(*places.values()))
        verdict = "FAIL" if rule in failed else "stock"
        first = next(iter(places))
        print(f"    {verdict:5} {rule:22} {len(places):6} markers in {len(windows)} windows, first at "
              f"({(first[0] + first[2]) / 2:.3f}, {(first[1] + first[3]) / 2:.3f}) um in "
              + " ".join(f"{c},{r}" for c, r in windows[:8]) + (" ..." if len(windows) > 8 else ""))
    if failed:
        print(f"drc standin: FAIL, markers of {len(failed)} judged rules in undrawn windows: " + " ".join(failed))
        return 1
    print(f"drc standin: PASS, no judged marker in {len(chosen)} undrawn windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
