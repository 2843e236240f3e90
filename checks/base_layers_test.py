#!/usr/bin/env python3
"""Self-test of the base layer comparison"""

import argparse
import os
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from base_layers import INSTANCE_NAME, CannotRun, read_layer_map  # noqa: E402

DBU = 0.00025
SITE = 0.054
ROW = 0.270


def find(layer_map, name, purpose="drawing"):
    for key, (entry_name, entry_purpose, _) in sorted(layer_map.items()):
        if entry_name.lower() == name.lower() and entry_purpose.lower() == purpose:
            return key
    sys.exit(f"base-layers test: FAIL, the layer map names no {name} {purpose}")


def draw_cell(layout, layers, name, sites, actives, split=False):
    """A cell of some sites with boundary, well, active, gates and an M1 bar."""
    cell = layout.create_cell(name)
    width = sites * SITE
    cell.shapes(layers["boundary"]).insert(db.DBox(0, 0, width, ROW))
    cell.shapes(layers["well"]).insert(db.DBox(0, ROW / 2, width, ROW))
    for x0, x1 in actives:
        if split:
            middle = (x0 + x1) / 2
            cell.shapes(layers["active"]).insert(db.DBox(x0, 0.027, middle, 0.243))
            cell.shapes(layers["active"]).insert(db.DBox(middle, 0.027, x1, 0.243))
        else:
            cell.shapes(layers["active"]).insert(db.DBox(x0, 0.027, x1, 0.243))
    for site in range(1, sites):
        cell.shapes(layers["gate"]).insert(db.DBox(site * SITE - 0.010, 0.018, site * SITE + 0.010, 0.252))
    cell.shapes(layers["metal1"]).insert(db.DBox(width / 2 - 0.009, 0.054, width / 2 + 0.009, 0.216))
    return cell


def write_block(path, layers, moved=0.0, extra_wire=False, split=False):
    """The test block: three cells in two rows and their M2 wires."""
    layout = db.Layout()
    layout.dbu = DBU
    indexes = {role: layout.layer(*key) for role, key in layers.items()}
    inverter = draw_cell(layout, indexes, "INV_TEST", 3, [(0.020, 0.130)], split)
    nand = draw_cell(layout, indexes, "NAND_TEST", 5, [(0.020, 0.090), (0.150, 0.250)], split)
    top = layout.create_cell("block_test")

    # Place the cells, in reverse order on the split side to vary the file
    places = [
        ("u_inverter", inverter, 0.540, 0.0, False),
        ("u_nand", nand, 1.080, 0.0, False),
        ("spare_c00_inv1_0", inverter, 0.540, ROW, True),
    ]
    if split:
        places.reverse()
    for name, cell, x, y, mirrored in places:
        x += moved if name == "u_nand" else 0.0
        trans = db.DCplxTrans(1, 0, mirrored, x, 2 * ROW if mirrored else y)
        instance = top.insert(db.DCellInstArray(cell.cell_index(), trans))
        instance.set_property(INSTANCE_NAME, name)

    # Route on M2 and tie it down with a V1
    metal2 = top.shapes(indexes["metal2"])
    if split:
        metal2.insert(db.DBox(0.500, 0.126, 0.900, 0.144))
        metal2.insert(db.DBox(0.850, 0.126, 1.400, 0.144))
    else:
        metal2.insert(db.DBox(0.500, 0.126, 1.400, 0.144))
    top.shapes(indexes["via1"]).insert(db.DBox(0.612, 0.126, 0.630, 0.144))
    if extra_wire:
        metal2.insert(db.DBox(0.500, 0.342, 1.400, 0.360))
    layout.write(str(path))


def run(command):
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("base-layers: ")]
    return result.returncode, result.stdout + result.stderr, lines, time.time() - started


def run_cases(work):
    # Take the layer numbers from the kit's map
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    try:
        layer_map, _ = read_layer_map(platform)
    except CannotRun as error:
        print(f"base-layers test: FAIL, {error}")
        return 2
    layers = {
        "boundary": find(layer_map, "BOUNDARY"),
        "well": find(layer_map, "well"),
        "active": find(layer_map, "Active"),
        "gate": find(layer_map, "Gate"),
        "metal1": find(layer_map, "M1"),
        "metal2": find(layer_map, "M2"),
        "via1": find(layer_map, "V1"),
    }
    print("base-layers test: layers " + ", ".join(f"{role} {key[0]}/{key[1]}" for role, key in layers.items()))
    metal2 = f"{layers['metal2'][0]}/{layers['metal2'][1]} M2"

    # Write the pairs
    before = work / "before.gds"
    write_block(before, layers)
    write_block(work / "equal.gds", layers, split=True)
    write_block(work / "moved.gds", layers, moved=SITE)
    write_block(work / "metal.gds", layers, extra_wire=True)
    if before.read_bytes() == (work / "equal.gds").read_bytes():
        sys.exit("base-layers test: FAIL, the equal pair is equal byte for byte, so it tests nothing")

    check = [sys.executable, str(HERE / "base_layers.py"), "--platform", platform, "--threads", "2", "--tile", "1"]
    cases = [
        ("equal pair", "equal.gds", 0, "base-layers: PASS, ", "0 metal and via layers differ"),
        ("one cell moved by a site", "moved.gds", 1, "base-layers: FAIL, ", " base layers differ: "),
        ("one more M2 wire", "metal.gds", 0, "base-layers: PASS, ", f"1 metal and via layers differ: {metal2}"),
        ("planted copy", "planted.gds", 1, "base-layers: FAIL, ", " base layers differ: "),
        ("missing file", "absent.gds", 2, "base-layers: FAIL, cannot compare: ", "no GDS file"),
    ]

    # Plant a moved spare in a copy
    failures = []
    status, log, lines, _ = run(check + ["--before", str(before), "--plant", str(work / "planted.gds")])
    print("base-layers test: " + (lines[-1].removeprefix("base-layers: ") if lines else "the plant printed nothing"))
    if status != 0 or not any("moved spare_c00_inv1_0 " in line for line in lines):
        print(log)
        failures.append("plant")

    # Run the check on each pair and judge its exit status and verdict
    for name, after, status, start, words in cases:
        folder = work / Path(after).stem
        returncode, log, lines, seconds = run(
            check + ["--before", str(before), "--after", str(work / after), "--output", str(folder)])
        verdicts = [line for line in lines if line.startswith(("base-layers: PASS", "base-layers: FAIL"))]
        verdict = verdicts[-1] if verdicts else ""
        good = returncode == status and verdict.startswith(start) and words in verdict
        if status != 2 and not (folder / "base_layers.txt").is_file():
            good = False
        print(f"base-layers test: {name}: exit {returncode}, {seconds:.1f} s, {'as expected' if good else 'WRONG'}")
        print(f"    {verdict}")
        if not good:
            print(log)
            failures.append(name)

    if failures:
        print(f"base-layers test: FAIL, {len(failures)} of {len(cases) + 1} cases wrong: {', '.join(failures)}")
        return 1
    print(f"base-layers test: PASS, {len(cases) + 1} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the base layer check on small GDS pairs.")
    parser.add_argument("--work", help="scratch folder, a temporary one by default")
    arguments = parser.parse_args()
    if arguments.work:
        Path(arguments.work).mkdir(parents=True, exist_ok=True)
        return run_cases(Path(arguments.work))
    with tempfile.TemporaryDirectory(prefix="base_layers_test_") as work:
        return run_cases(Path(work))


if __name__ == "__main__":
    sys.exit(main())
