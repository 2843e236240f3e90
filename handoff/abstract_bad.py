#!/usr/bin/env python3
"""Bad inputs for the abstract check"""

import argparse
import decimal
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def show(values):
    return "(" + " ".join(format(value.normalize(), "f") for value in values) + ")"


def rect_of(line):
    match = RECT.match(line)
    if not match:
        sys.exit(f"abstract-bad: unreadable RECT line '{line.strip()}'")
    return match.group(1), [decimal.Decimal(value) for value in match.groups()[1:]]


def rect_line(indent, values):
    return f"{indent}RECT  {' '.join(format(value.normalize(), 'f') for value in values)} ;"


def pin_block(lines, name):
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        sys.exit(f"abstract-bad: no PIN {name}")
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    return start, end


def move_pin(lines, arguments):
    start, end = pin_block(lines, arguments.pin)
    moved = 0
    for index in range(start, end):
        if lines[index].split()[:1] == ["RECT"]:
            indent, values = rect_of(lines[index])
            values = [values[0] + arguments.dx, values[1] + arguments.dy,
                      values[2] + arguments.dx, values[3] + arguments.dy]
            lines[index] = rect_line(indent, values)
            print(f"abstract-bad: moved PIN {arguments.pin} to {show(values)}")
            moved += 1
    if moved == 0:
        sys.exit(f"abstract-bad: PIN {arguments.pin} has no RECT")
    return lines


def subtract(rect, window):
    """Return the parts of rect outside window."""
    x1, y1, x2, y2 = rect
    wx1, wy1, wx2, wy2 = max(window[0], x1), max(window[1], y1), min(window[2], x2), min(window[3], y2)
    if wx1 >= wx2 or wy1 >= wy2:
        return [rect]
    pieces = [(x1, y1, x2, wy1), (x1, wy2, x2, y2), (x1, wy1, wx1, wy2), (wx2, wy1, x2, wy2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def obstruction_gap(lines, arguments):
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit("abstract-bad: no SIZE")
    half = arguments.width / 2
    center_x = (decimal.Decimal(size[1]) / 2).quantize(decimal.Decimal("0.001"))
    center_y = (decimal.Decimal(size[3]) / 2).quantize(decimal.Decimal("0.001"))
    window = (center_x - half, center_y - half, center_x + half, center_y + half)

    # Refuse a window over a pin shape on the layer, which would not be a gap
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["OBS"]:
            break
        elif words[:1] == ["RECT"] and layer == arguments.layer:
            _, values = rect_of(line)
            if subtract(tuple(values), window) != [tuple(values)]:
                sys.exit(f"abstract-bad: the window {show(window)} touches a pin shape on {arguments.layer}")

    # Cut the window out of every obstruction on the layer
    result, inside, layer, cut = [], False, None, 0
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer == arguments.layer:
            indent, values = rect_of(line)
            pieces = subtract(tuple(values), window)
            if pieces != [tuple(values)]:
                cut += 1
                result.extend(rect_line(indent, piece) for piece in pieces)
                continue
        result.append(line)
    if cut == 0:
        sys.exit(f"abstract-bad: no obstruction on {arguments.layer} under {show(window)}")
    print(f"abstract-bad: cut {show(window)} out of {cut} obstruction rectangles on {arguments.layer}")
    return result


def insert_statement(lines, arguments):
    if arguments.pin:
        start, _ = pin_block(lines, arguments.pin)
    else:
        start = next((index for index, line in enumerate(lines) if line.split() == ["OBS"]), None)
        if start is None:
            sys.exit("abstract-bad: no OBS")
    lines.insert(start + 1, "    " + arguments.statement)
    print(f"abstract-bad: inserted '{arguments.statement}' at line {start + 2}")
    return lines


def drop_section(lines, arguments):
    start = next((index for index, line in enumerate(lines) if line.split()[:1] == [arguments.section]), None)
    if start is None:
        sys.exit(f"abstract-bad: no section {arguments.section}")
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", arguments.section])
    print(f"abstract-bad: dropped {arguments.section}, lines {start + 1} to {end + 1}")
    return lines[:start] + lines[end + 1:]


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a LEF abstract or of a DEF.")
    parser.add_argument("good", type=pathlib.Path)
    parser.add_argument("bad", type=pathlib.Path)
    kinds = parser.add_subparsers(dest="kind", required=True)
    moved = kinds.add_parser("move-pin", help="move every shape of one pin")
    moved.add_argument("--pin", required=True)
    moved.add_argument("--dx", type=decimal.Decimal, default=decimal.Decimal(0))
    moved.add_argument("--dy", type=decimal.Decimal, default=decimal.Decimal(0))
    gap = kinds.add_parser("obs-gap", help="cut a square out of the obstructions at the centre of the block")
    gap.add_argument("--layer", required=True)
    gap.add_argument("--width", type=decimal.Decimal, default=decimal.Decimal("0.5"))
    insert = kinds.add_parser("insert", help="insert a statement at the top of a pin or of the obstructions")
    insert.add_argument("--pin")
    insert.add_argument("--statement", required=True)
    drop = kinds.add_parser("drop-section", help="drop a section of a LEF or DEF file")
    drop.add_argument("--section", required=True)
    arguments = parser.parse_args()

    lines = arguments.good.read_text().splitlines()
    change = {"move-pin": move_pin, "obs-gap": obstruction_gap, "insert": insert_statement,
              "drop-section": drop_section}[arguments.kind]
    lines = change(lines, arguments)
    arguments.bad.parent.mkdir(parents=True, exist_ok=True)
    arguments.bad.write_text("\n".join(lines) + "\n")
    print(f"abstract-bad: wrote {arguments.bad}")


if __name__ == "__main__":
    main()
