#!/usr/bin/env python3
"""Final GDS of the bwm block"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--flavours", default="L SL R")
    parser.add_argument("--macros", default="fakeregfile_64x64 fakeram_256x64")
    parser.add_argument("--allow-empty", default=r"fake.*",
                        help="regular expression of the cells that may have no layout")
    arguments = parser.parse_args()
    flavours = arguments.flavours.split()
    macros = arguments.macros.split()

    # Read the DEF with the platform's layer map, and every LEF by its full path, because the technology
    # file names them from the DEF's folder and a DEF read elsewhere would lose its vias
    lef_dir = os.path.join(arguments.platform, "lef")
    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for flavour in flavours:
        config.lef_files += [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                             if re.fullmatch(r"asap7sc7p5t_28_%s_1x_\w+\.lef" % flavour, name)]
    config.lef_files += [os.path.join(lef_dir, macro + ".lef") for macro in macros]

    # Take every cell's layout from the kit's GDS, never from its LEF abstract
    gds_dir = os.path.join(arguments.platform, "gds")
    cell_files = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in flavours]
    for path in cell_files:
        if not os.path.isfile(path):
            sys.exit("gds: no cell layout %s" % path)
    config.macro_layout_files = cell_files
    config.macro_resolution_mode = 2

    layout = db.Layout()
    print("gds: reading %s" % arguments.def_file)
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Every placed cell needs a layout, except the memories, which have none in the kit
    allowed = re.compile(arguments.allow_empty)
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    print("gds: %d cells, %d without a layout: %s" % (layout.cells() - 1, len(empty), " ".join(sorted(empty))))
    if missing:
        sys.exit("gds: no layout for %s" % " ".join(sorted(missing)))

    # Pins and labels of the block's ports must sit on the datatypes that the decks read
    pin_shapes = 0
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            pin_shapes += top.shapes(index).size()
        elif info.datatype == 2:
            labels += top.shapes(index).size()
    print("gds: %d pin shapes and %d labels in %s" % (pin_shapes, labels, top.name))
    if not pin_shapes or not labels:
        sys.exit("gds: the top cell has no pin shapes or no labels")

    # Write no time stamps, so that a rebuilt GDS is byte for byte the same
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.gds, save)
    print("gds: wrote %s" % arguments.gds)


if __name__ == "__main__":
    main()
