#!/usr/bin/env python3
"""Picture of the spare clusters over the layout's macros and cells"""

import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw the core, the macros and every spare cell of a final DEF, "
                                     "free spares in green, used ones in red, and each cluster's name")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--spares", required=True, type=Path, help="spares.csv of spares/spare_check.py")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--lef-dir", required=True, type=Path, help="folder of the macros' LEF views")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    # Read the die, the rows and the macros
    text = arguments.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = re.findall(r"- \S+ (fake\w+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+)", text)
    spares = list(csv.DictReader(arguments.spares.open()))
    if not spares:
        print("spares picture: FAIL, no spares listed")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    free_layer = layout.layer(3, 0)
    used_layer = layout.layer(4, 0)
    label_layer = layout.layer(5, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    for master, x, y, _ in macros:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", (arguments.lef_dir / f"{master}.lef").read_text())
        width, height = (round(float(value) * units) for value in size.groups())
        top.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    # Mark every spare with a square of 1.2 um, and name each cluster at its centre
    half = int(0.6 * units)
    centres = {}
    for spare in spares:
        x = int(float(spare["x"]) * units)
        y = int(float(spare["y"]) * units)
        layer = used_layer if spare["state"] == "used" else free_layer
        top.shapes(layer).insert(db.Box(x - half, y - half, x + half, y + half))
        centres.setdefault(spare["cluster"], []).append((x, y))
    for cluster, points in centres.items():
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        top.shapes(label_layer).insert(db.Text(cluster, db.Trans(x, y + 3 * half)))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", "2.5")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for layer, (colour, pattern) in {outline: ("#808080", -1), macro_layer: ("#3060c0", 1),
                                      free_layer: ("#30d030", 0), used_layer: ("#ff3030", 0),
                                      label_layer: ("#ffffff", -1)}.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern if pattern >= 0 else 1
        if pattern < 0:
            properties.fill_color = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(str(arguments.output), arguments.width, height)
    print(f"spares picture: wrote {arguments.output}, {len(spares)} spares in {len(centres)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
