#!/usr/bin/env python3
"""Base layers of two final GDS files"""

import argparse
import os
import re
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

METAL = re.compile(r"(M|V)\d+|Pad", re.IGNORECASE)
# The flow's technology file has the DEF reader keep each instance name in GDS property 1.
INSTANCE_NAME = 1
# The router names its fillers, taps and row ends so.
PHYSICAL_ONLY = re.compile(r"(FILLER|TAP|PHY)_")
EXAMPLES = 3


class CannotRun(Exception):
    pass


def read_layer_map(platform):
    """Name, purpose and source of every layer/datatype that the kit's KLayout technology names."""
    technologies = sorted(Path(platform, "KLayout").glob("*.lyt"))
    if len(technologies) != 1:
        raise CannotRun(f"expected one KLayout technology file in {platform}/KLayout, found {len(technologies)}")
    technology = technologies[0]
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read {technology}: {error}") from None
    properties_name = (root.findtext("layer-properties_file") or "").strip()
    if not properties_name:
        raise CannotRun(f"{technology} names no layer properties file")
    properties = technology.parent / properties_name
    try:
        entries = ElementTree.parse(properties).getroot().iter("properties")
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read {properties}: {error}") from None

    # Take name and purpose from each entry's label, such as "19   / 251   M1 pin"
    layers = {}
    for entry in entries:
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if label:
            layers[(int(source[1]), int(source[2]))] = (label[0], " ".join(label[1:]), properties.name)

    # Add the names of the DEF reader's map, which the final GDS is written with
    for map_text in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text.text or ""):
            base, _, purpose = name.partition(".")
            layers.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing", technology.name))

    if not layers:
        raise CannotRun(f"{properties} and {technology} name no layers")
    return layers, [properties, technology]


def kind(layer_map, key):
    entry = layer_map.get(key)
    return "metal" if entry and METAL.fullmatch(entry[0]) else "base"


def label(layer_map, key):
    name, purpose, _ = layer_map.get(key, ("", "", ""))
    text = f"{key[0]}/{key[1]}"
    return f"{text} {name} {purpose}".rstrip() if name else f"{text} (unnamed)"


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Layer/datatype of every layer with shapes below the top cell, and of those with texts."""
    shapes, texts = set(), set()
    for index in layout.layer_indexes():
        if top.bbox(index).empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes.add(key)
        if any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in layout.each_cell()):
            texts.add(key)
    return shapes, texts


def xor_layers(before, after, keys, threads, tile_um):
    """Flat XOR of each layer, tile by tile, on a pinned number of threads."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = min(before[0].dbu, after[0].dbu)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        for prefix, (layout, top) in (("a", before), ("b", after)):
            processor.input(f"{prefix}{number}", layout, top.cell_index(), layout.layer(*key))
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("base layer XOR")
    return differences


def flat_texts(layout, top, key):
    iterator = top.begin_shapes_rec(layout.layer(*key))
    iterator.shape_flags = db.Shapes.STexts
    texts = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return texts


def describe(region, texts, dbu):
    """Result of one layer, with a few coordinates in um."""
    if region.is_empty() and not texts:
        return "equal", []
    parts = []
    points = []
    if not region.is_empty():
        merged = region.merged()
        area = merged.area() * dbu * dbu
        count = merged.count()
        parts.append(f"{count} region{'s' if count > 1 else ''}, {area:.4f} um2")
        for polygon in merged.each():
            center = polygon.bbox().center()
            points.append(f"({center.x * dbu:.3f}, {center.y * dbu:.3f})")
            if len(points) == EXAMPLES:
                break
    if texts:
        parts.append(f"{len(texts)} label{'s' if len(texts) > 1 else ''}")
        points += [f"'{string}' ({x * dbu:.3f}, {y * dbu:.3f})" for string, x, y in sorted(texts)[:EXAMPLES]]
    return "differ: " + ", ".join(parts), points


def compare(arguments, out):
    layer_map, map_files = read_layer_map(arguments.platform)
    out(f"base-layers: layer map {map_files[0]} with names from {map_files[1]}")

    # Read both layouts
    sides = []
    for path in (arguments.before, arguments.after):
        start = time.time()
        out(f"base-layers: reading {path}")
        layout, top = read_layout(path, arguments.top)
        out(f"base-layers: {layout.cells()} cells, top cell {top.name}, dbu {layout.dbu:g} um, "
            f"read in {time.time() - start:.0f} s")
        sides.append((layout, top))
    if sides[0][1].name != sides[1][1].name:
        out(f"base-layers: note, the top cells differ in name ({sides[0][1].name}, {sides[1][1].name})")
    if sides[0][0].dbu != sides[1][0].dbu:
        out("base-layers: note, the database units differ, so both are compared on the finer grid")

    # Classify the named layers and every other one that either file uses
    used = [used_layers(*side) for side in sides]
    present = used[0][0] | used[1][0]
    with_texts = used[0][1] | used[1][1]
    if not present:
        raise CannotRun("neither file holds a shape below its top cell")
    keys = sorted(set(layer_map) | present)
    base = [key for key in keys if kind(layer_map, key) == "base"]
    metal = [key for key in keys if kind(layer_map, key) == "metal"]
    if not base or not metal:
        raise CannotRun("the layer map gives no base layer or no metal and via layer")
    unnamed = [key for key in keys if key not in layer_map]

    def where(key):
        flags = [name for name, side in (("before", used[0][0]), ("after", used[1][0])) if key in side]
        return " and ".join(flags) if flags else "neither file"

    out(f"base-layers: {len(base)} base layers to compare")
    for key in base:
        out(f"  {label(layer_map, key):40s} in {where(key)}")
    out(f"base-layers: {len(metal)} metal and via layers")
    for key in metal:
        out(f"  {label(layer_map, key):40s} in {where(key)}")
    for key in unnamed:
        out(f"base-layers: note, {key[0]}/{key[1]} is not named by the layer map, so it is compared as a base layer")

    # Compare the geometry of every used layer, then the labels
    start = time.time()
    out(f"base-layers: XOR of {len(present)} layers in tiles of {arguments.tile:g} um on {arguments.threads} threads")
    differences = xor_layers(sides[0], sides[1], sorted(present), arguments.threads, arguments.tile)
    out(f"base-layers: XOR done in {time.time() - start:.0f} s")
    start = time.time()
    text_differences = {}
    for key in sorted(with_texts):
        before, after = (flat_texts(layout, top, key) for layout, top in sides)
        text_differences[key] = before ^ after
    out(f"base-layers: labels of {len(with_texts)} layers compared in {time.time() - start:.0f} s")

    # Judge each layer
    dbu = min(sides[0][0].dbu, sides[1][0].dbu)
    results = {}
    for key in keys:
        if key not in present:
            results[key] = ("equal, empty in both", [])
        else:
            results[key] = describe(differences[key], text_differences.get(key, set()), dbu)
    out("base-layers: base layers")
    for key in base:
        text, points = results[key]
        out(f"  {label(layer_map, key):40s} {text}" + (f" at {' '.join(points)}" if points else ""))
    base_differ = [key for key in base if results[key][0].startswith("differ")]
    metal_differ = [key for key in metal if results[key][0].startswith("differ")]
    metal_equal = [key for key in metal if key not in metal_differ]
    out("base-layers: metal and via layers that differ, the masks of the change")
    for key in metal_differ:
        text, points = results[key]
        out(f"  {label(layer_map, key):40s} {text}" + (f" at {' '.join(points)}" if points else ""))
    out("base-layers: metal and via layers that are equal")
    out("  " + (", ".join(label(layer_map, key) for key in metal_equal) or "none"))

    masks = ", ".join(label(layer_map, key) for key in metal_differ) or "none"
    if base_differ:
        names = ", ".join(label(layer_map, key) for key in base_differ)
        verdict = (f"base-layers: FAIL, {len(base_differ)} base layers differ: {names}; "
                   f"{len(metal_differ)} metal and via layers differ: {masks}")
    else:
        verdict = (f"base-layers: PASS, {len(base)} base layers equal; "
                   f"{len(metal_differ)} metal and via layers differ: {masks}")
    return verdict, 1 if base_differ else 0


def plant(arguments):
    """Write a copy of the before file with one standard cell instance of the top cell moved in x."""
    layer_map, _ = read_layer_map(arguments.platform)
    print(f"base-layers: reading {arguments.before}", flush=True)
    layout, top = read_layout(arguments.before, arguments.top)
    base_indexes = [index for index in layout.layer_indexes()
                    if kind(layer_map, (layout.get_info(index).layer, layout.get_info(index).datatype)) == "base"]

    # Rank the leaf cells with base geometry: spares first, then logic cells, then the rest, by name
    has_base = {}
    choice = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in has_base:
            has_base[cell.cell_index()] = cell.child_cells() == 0 and any(
                not cell.bbox(index).empty() for index in base_indexes)
        if not has_base[cell.cell_index()] or instance.is_regular_array():
            continue
        name = instance.property(INSTANCE_NAME)
        name = "" if name is None else str(name)
        rank = 0 if name.startswith("spare_") else 1 if name and not PHYSICAL_ONLY.match(name) else 2 if name else 3
        origin = instance.trans.disp
        candidate = (rank, name, origin.x, origin.y, cell.name)
        if choice is None or candidate < choice[0]:
            choice = (candidate, instance)
    if choice is None:
        raise CannotRun(f"{top.name} in {arguments.before} places no cell with base layers")

    (_, name, x, y, cell_name), instance = choice
    step = round(arguments.shift / layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(arguments.plant)
    print(f"base-layers: moved {name or 'an unnamed instance'} ({cell_name}) at "
          f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) by {step * layout.dbu:.3f} um in x, into {arguments.plant}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files on every base layer of the ASAP7 map.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after")
    parser.add_argument("--top")
    parser.add_argument("--output", help="folder of the report")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--plant", help="write a copy of --before with one instance moved, and stop")
    parser.add_argument("--shift", type=float, default=0.054, help="move of the planted instance in um")
    arguments = parser.parse_args()

    # Keep exit status 1 for base differences alone, so that a crash of KLayout or Python gives 2
    if arguments.plant:
        try:
            plant(arguments)
        except CannotRun as error:
            print(f"base-layers: FAIL, cannot plant: {error}")
            return 2
        except Exception as error:
            print(f"base-layers: FAIL, cannot plant: {error!r}")
            return 2
        return 0
    if not arguments.after or not arguments.output:
        parser.error("--after and --output are required")

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    try:
        verdict, status = compare(arguments, out)
    except CannotRun as error:
        verdict, status = f"base-layers: FAIL, cannot compare: {error}", 2
    except Exception as error:
        verdict, status = f"base-layers: FAIL, cannot compare: {error!r}", 2
    out(f"base-layers: {time.time() - start:.0f} s in all")
    out(verdict)

    # Write the report
    try:
        os.makedirs(arguments.output, exist_ok=True)
        Path(arguments.output, "base_layers.txt").write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"base-layers: FAIL, cannot write the report: {error}")
        return 2
    print(f"base-layers: report in {Path(arguments.output, 'base_layers.txt')}")
    return status


if __name__ == "__main__":
    sys.exit(main())
