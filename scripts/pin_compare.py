#!/usr/bin/env python3
"""Pin comparison of two layouts: the base and narrow revisions, or a revision before and after an ECO"""

import argparse
import csv
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


def read_pins(path):
    """Give the die box, the units and every pin's absolute shapes from a DEF, which is read up to END PINS"""
    print(f"pin_compare: reading {path}", flush=True)
    units = None
    die = None
    pins = {}
    declared = None
    current = None
    in_pins = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}: the die is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                current = {"name": words[1], "special": "SPECIAL" in words, "ports": [], "shapes": []}
                pins[words[1]] = current
            if current is None:
                continue
            for keyword, rest in re.findall(r"\+\s*(PORT|LAYER|FIXED|PLACED|COVER)\b([^+;]*)", line):
                if keyword == "PORT":
                    current["ports"].append({"shapes": [], "place": None})
                elif keyword == "LAYER":
                    numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("(", 1)[1])]
                    shape = (rest.split()[0], tuple(numbers[:4]))
                    if not current["ports"]:
                        current["ports"].append({"shapes": [], "place": None})
                    current["ports"][-1]["shapes"].append(shape)
                else:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
                    if not match:
                        raise LayoutError(f"{path}: pin {current['name']} has an unreadable location")
                    if not current["ports"]:
                        current["ports"].append({"shapes": [], "place": None})
                    current["ports"][-1]["place"] = (int(match[1]), int(match[2]), match[3])
        else:
            raise LayoutError(f"{path}: no complete PINS section")

    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA before the pins")
    if declared != len(pins):
        raise LayoutError(f"{path}: PINS declares {declared} pins, the section holds {len(pins)}")

    # Turn each shape to the die's coordinates
    for pin in pins.values():
        for port in pin["ports"]:
            if port["place"] is None:
                raise LayoutError(f"{path}: pin {pin['name']} has a port that is not placed")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        if not pin["shapes"]:
            raise LayoutError(f"{path}: pin {pin['name']} has no shape")
        pin["shapes"].sort()
    print(f"pin_compare: {len(pins)} pins on a die of {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um",
          flush=True)
    return units, die, pins


def edge_of(pin, die):
    """Name the die edge that a signal pin's first shape touches"""
    x0, y0, x1, y1 = pin["shapes"][0][1]
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "inside"


def centre(pin, units):
    x0, y0, x1, y1 = pin["shapes"][0][1]
    return (x0 + x1) / 2 / units, (y0 + y1) / 2 / units


def layers_of(pin):
    return " ".join(sorted({layer for layer, _ in pin["shapes"]}))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, type=Path, help="DEF of the base revision")
    parser.add_argument("--narrow", required=True, type=Path, help="DEF of the narrow revision")
    parser.add_argument("--output", required=True, type=Path, help="folder for pins.csv and summary.txt")
    parser.add_argument("--same", action="store_true",
                        help="the second layout must keep the first one's die and every pin shape, supply pins included")
    parser.add_argument("--labels", default="base,narrow", help="names of the two layouts in the tables")
    arguments = parser.parse_args()
    first, second = arguments.labels.split(",")

    try:
        base_units, base_die, base_pins = read_pins(arguments.base)
        narrow_units, narrow_die, narrow_pins = read_pins(arguments.narrow)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print(f"pin_compare: FAIL, cannot read the layouts: {error}")
        return 2
    if base_units != narrow_units:
        print(f"pin_compare: FAIL, the DEFs have {base_units} and {narrow_units} units per micron")
        return 2
    units = base_units

    # The east edge moves by the difference in die width, the other three stay
    shift = narrow_die[2] - base_die[2]
    if narrow_die[0] != base_die[0] or narrow_die[1] != base_die[1] or narrow_die[3] != base_die[3]:
        print("pin_compare: FAIL, the dies differ in more than their east edge")
        return 1
    print(f"pin_compare: the east edge moves by {shift / units:+.3f} um", flush=True)
    if arguments.same and shift != 0:
        print("pin_compare: FAIL, the dies differ")
        return 1

    rows = []
    breaks = {"added or lost": 0, "north, south and west in place": 0, "east moved with the edge": 0,
              "east order": 0, "supply pins": 0}
    counts = dict.fromkeys(breaks, 0)

    # Compare pin by pin
    for name in sorted(set(base_pins) | set(narrow_pins)):
        base = base_pins.get(name)
        narrow = narrow_pins.get(name)
        row = {"pin": name}
        for tag, pin, die in (("base", base, base_die), ("narrow", narrow, narrow_die)):
            if pin is None:
                row.update({f"{tag}_edge": "", f"{tag}_layer": "", f"{tag}_x_um": "", f"{tag}_y_um": ""})
                continue
            x, y = centre(pin, units)
            row.update({f"{tag}_edge": "supply" if pin["special"] else edge_of(pin, die),
                        f"{tag}_layer": layers_of(pin), f"{tag}_x_um": f"{x:.3f}", f"{tag}_y_um": f"{y:.3f}"})

        if base is None or narrow is None:
            rule = "added or lost"
            verdict = f"added in {second}" if base is None else f"lost in {second}"
        elif base["special"] or narrow["special"]:
            # Supply pins are the grid's straps, which follow the core, so only their layers are compared
            rule = "supply pins"
            same = base["special"] == narrow["special"] and layers_of(base) == layers_of(narrow)
            if arguments.same:
                same = same and base["shapes"] == narrow["shapes"]
            verdict = "pass" if same else "layers differ"
        elif row["base_edge"] != row["narrow_edge"]:
            rule = "east moved with the edge" if "east" in (row["base_edge"], row["narrow_edge"]) \
                else "north, south and west in place"
            verdict = f"edge changed from {row['base_edge']} to {row['narrow_edge']}"
        elif row["base_edge"] == "east":
            rule = "east moved with the edge"
            expected = [(layer, (x0 + shift, y0, x1 + shift, y1)) for layer, (x0, y0, x1, y1) in base["shapes"]]
            if layers_of(base) != layers_of(narrow):
                verdict = "layer changed"
            elif narrow["shapes"] == expected:
                verdict = "pass"
            elif [(layer, (y0, y1)) for layer, (_, y0, _, y1) in narrow["shapes"]] != \
                    [(layer, (y0, y1)) for layer, (_, y0, _, y1) in expected]:
                verdict = "y changed"
            else:
                verdict = "x not moved by the width difference"
        else:
            rule = "north, south and west in place"
            if row["base_edge"] == "inside":
                verdict = "not on an edge"
            elif layers_of(base) != layers_of(narrow):
                verdict = "layer changed"
            elif base["shapes"] == narrow["shapes"]:
                verdict = "pass"
            else:
                verdict = "moved"
        row["rule"] = rule
        row["verdict"] = verdict
        counts[rule] += 1
        if verdict != "pass":
            breaks[rule] += 1
        rows.append(row)

    # Compare the order of the east pins from north to south
    def east_order(pins, die):
        east = [pin for pin in pins.values() if not pin["special"] and edge_of(pin, die) == "east"]
        return [pin["name"] for pin in sorted(east, key=lambda pin: -pin["shapes"][0][1][1])]

    base_order = east_order(base_pins, base_die)
    narrow_order = east_order(narrow_pins, narrow_die)
    counts["east order"] = len(base_order)
    if base_order != narrow_order:
        breaks["east order"] = 1
        for row in rows:
            name = row["pin"]
            if name in base_order and name in narrow_order and base_order.index(name) != narrow_order.index(name):
                row["verdict"] = "out of order" if row["verdict"] == "pass" else row["verdict"] + ", out of order"

    # Write every pin, the broken ones first, then by edge and along it
    edges = ["west", "south", "north", "east", "inside", "supply", ""]

    def order(row):
        edge = row["base_edge"] or row["narrow_edge"]
        x = float(row["base_x_um"] or row["narrow_x_um"])
        y = float(row["base_y_um"] or row["narrow_y_um"])
        return row["verdict"] == "pass", edges.index(edge), x if edge in ("south", "north") else -y

    arguments.output.mkdir(parents=True, exist_ok=True)
    fields = ["pin", "rule", "verdict", "base_edge", "base_layer", "base_x_um", "base_y_um",
              "narrow_edge", "narrow_layer", "narrow_x_um", "narrow_y_um"]
    rows.sort(key=order)
    with open(arguments.output / "pins.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow([field.replace("base_", f"{first}_").replace("narrow_", f"{second}_") for field in fields])
        for row in rows:
            writer.writerow([row[field] for field in fields])

    width = max(len(first), len(second)) + 2
    lines = [f"{first:{width}}{arguments.base}, {len(base_pins)} pins, die {(base_die[2] - base_die[0]) / units:.3f} um wide",
             f"{second:{width}}{arguments.narrow}, {len(narrow_pins)} pins, die {(narrow_die[2] - narrow_die[0]) / units:.3f} um wide",
             f"east edge moved by {shift / units:+.3f} um", ""]
    for rule in breaks:
        status = "pass" if breaks[rule] == 0 else "FAIL"
        if rule == "east order":
            detail = f"{counts[rule]} east pins, " + ("same order" if breaks[rule] == 0 else "order differs")
        elif rule == "added or lost":
            detail = f"{counts[rule]} in one revision only"
        else:
            detail = f"{breaks[rule]} of {counts[rule]} pins broken"
        lines.append(f"{status:4}  {rule:32} {detail}")
    broken = [row for row in rows if row["verdict"] != "pass"]
    for row in broken[:20]:
        lines.append(f"      {row['pin']}: {row['verdict']} ({row['base_edge'] or '-'} {row['base_x_um']},{row['base_y_um']}"
                     f" -> {row['narrow_edge'] or '-'} {row['narrow_x_um']},{row['narrow_y_um']})")
    if len(broken) > 20:
        lines.append(f"      and {len(broken) - 20} more in pins.csv")
    verdict = "PASS" if not broken and not any(breaks.values()) else "FAIL"
    lines.append("")
    broken_rules = sum(1 for count in breaks.values() if count)
    lines.append(f"pin comparison {verdict}: {len(rows)} pins, {broken_rules} of {len(breaks)} rules broken")
    (arguments.output / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"pin_compare: wrote {arguments.output / 'pins.csv'} and summary.txt")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
