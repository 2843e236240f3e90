#!/usr/bin/env python3
"""Floorplan check of the bwm block"""

import argparse
import csv
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import pin_table  # noqa: E402

TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
HALO = 1.0
TOLERANCE = 0.25
FLIPS = {"N": False, "S": True, "FN": True, "FS": False}


class Layout:
    """Die, rows, components, pins and supply layers of a DEF"""

    def __init__(self, path):
        self.units = 1000.0
        self.rows = []
        self.components = {}
        self.pins = {}
        self.supply_layers = set()
        self.nets = []
        section = None
        pin = None
        connections = False
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = (int(words[6]) / self.units, int(words[7]) / self.units)
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]) / self.units, int(words[4]) / self.units,
                                      int(words[7]) * int(words[11]) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if placed:
                        self.components[words[1].replace("\\", "")] = (
                            words[2], int(placed.group(1)) / self.units, int(placed.group(2)) / self.units,
                            placed.group(3))
                    else:
                        self.components[words[1].replace("\\", "")] = (words[2], None, None, None)
                elif section == "PINS":
                    if words[0] == "-":
                        pin = words[1].replace("\\", "")
                        self.pins[pin] = {}
                    elif "LAYER" in words:
                        at = words.index("LAYER")
                        self.pins[pin]["layer"] = words[at + 1]
                        self.pins[pin]["box"] = [int(words[at + i]) / self.units for i in (3, 4, 7, 8)]
                    elif "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        self.pins[pin]["at"] = (int(words[at + 1]) / self.units, int(words[at + 2]) / self.units)
                elif section == "NETS":
                    # Read the connections, which come before the first option. Wires and vias of a routed
                    # layout follow as options and hold coordinates in the same brackets.
                    if words[0] == "-":
                        self.nets.append([])
                        connections = True
                    if connections:
                        head = line.split("+", 1)[0]
                        self.nets[-1] += [(name.replace("\\", ""), term)
                                          for name, term in re.findall(r"\( (\S+) (\S+) \)", head)]
                        connections = "+" not in line
                elif section == "SPECIALNETS":
                    self.supply_layers.update(re.findall(r"\b(M\d)\b", line))
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[0] + r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


class Checks:
    """Collects the verdict of each check"""

    def __init__(self):
        self.failures = 0

    def judge(self, name, passed, detail):
        print("%-5s %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if re.match(r"M\d$", name) else 99


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--variant", choices=["base", "narrow"], required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()
    checks = Checks()

    # Read the layout, the netlist's outline and the cell sizes
    print("floorplan_check: reading %s" % args.layout)
    layout = Layout(args.layout)
    lef_files = glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_*.lef"))
    lef_files += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x64")]
    sizes = pin_table.read_sizes(lef_files)
    ports, masters = pin_table.read_netlist(args.netlist)
    shape = pin_table.outline(masters, sizes)
    x0, y0, x1, y1 = layout.core
    core_width, core_height = x1 - x0, y1 - y0

    # Outline and use
    target = pin_table.UTILIZATION if args.variant == "base" else pin_table.NARROW_UTILIZATION
    expected_width = shape["core_width"] if args.variant == "base" else shape["narrow_core_width"]
    use = (shape["cell_area"] + shape["macro_area"]) / (core_width * core_height)
    checks.judge("outline", abs(core_width - expected_width) < 0.001 and abs(core_height - shape["core_height"]) < 0.001,
                 "core %.3f x %.3f um, die %.3f x %.3f um" % (core_width, core_height, layout.die[0], layout.die[1]))
    if args.variant == "base":
        checks.judge("aspect", abs(layout.die[0] / layout.die[1] - 2.0) < 0.01, "die %.3f:1" % (layout.die[0] / layout.die[1]))
    checks.judge("utilization", abs(100 * use - 100 * target) <= TOLERANCE,
                 "%.2f %% of the core for the scan netlist and macros, target %.0f %%" % (100 * use, 100 * target))
    placed_area = sum(sizes[m[0]][0] * sizes[m[0]][1] for m in layout.components.values() if m[0] in sizes)
    print("      placed cells, taps and macros fill %.1f %% of the core" % (100 * placed_area / (core_width * core_height)))

    # Macros inside the core, on the rows and the manufacturing grid, and clear of one another
    macros = {name: c for name, c in layout.components.items() if c[0].startswith("fake")}
    boxes = {name: (c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1]) for name, c in macros.items()}
    legal = [name for name, box in boxes.items()
             if box[0] >= x0 - 1e-6 and box[2] <= x1 + 1e-6 and box[1] >= y0 - 1e-6 and box[3] <= y1 + 1e-6
             and round((box[1] - y0) / 0.27, 6) == round((box[1] - y0) / 0.27)
             and abs(box[0] * 1000 - round(box[0] * 1000)) < 1e-6]
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] - 1e-6
                and boxes[b][0] < boxes[a][2] - 1e-6 and boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    checks.judge("macro legality", len(macros) == 10 and len(legal) == 10 and not overlaps,
                 "%d macros, %d on rows and grid inside the core, %d overlaps" % (len(macros), len(legal), len(overlaps)))

    # Keep-outs: no standard cell within the halo of a macro
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("fake") or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + HALO - 1e-6 and x + width > box[0] - HALO + 1e-6 and y < box[3] + HALO - 1e-6 and y + height > box[1] - HALO + 1e-6:
                intruders.append(name)
                break
    checks.judge("keep-outs", not intruders, "%d cells within %.1f um of a macro %s" % (len(intruders), HALO, intruders[:3]))

    # Bank macros in their tile's northern half, each with its pin edge towards the cells on its own small nets
    neighbours = {name: [] for name in macros}
    for net in layout.nets:
        if len(net) > 16:
            continue
        insts = [inst for inst, term in net]
        for name in set(insts) & set(macros):
            neighbours[name] += [layout.components[other][1] for other in insts
                                 if other != name and other in layout.components and layout.components[other][1] is not None]
    wrong = []
    for name, (master, x, y, orient) in macros.items():
        box = boxes[name]
        pins_east = FLIPS.get(orient)
        centre = sum(neighbours[name]) / max(1, len(neighbours[name]))
        facing = centre > (box[0] + box[2]) / 2 if pins_east else centre < (box[0] + box[2]) / 2
        if pins_east is None or not neighbours[name] or not facing:
            wrong.append(name)
        elif master == "fakeram_256x64" and x1 - box[2] > 0.054:
            wrong.append(name)
        elif master == "fakeregfile_64x64" and box[1] < y0 + core_height / 2:
            wrong.append(name)
    checks.judge("macro orientation", not wrong, "%d of %d macros misturned or misplaced %s" % (len(wrong), len(macros), wrong[:3]))

    # Pins on their edges, on the table's places, and clear of the narrow outline's eastern tenth
    limit = pin_table.EDGE_SHARE * shape["narrow_die_width"]
    faults = []
    east = []
    with open(args.pins) as table:
        for row in csv.DictReader(table):
            pin = layout.pins.get(row["pin"])
            if not pin or "at" not in pin:
                faults.append(row["pin"] + " unplaced")
                continue
            x, y = pin["at"]
            left, right = x + pin["box"][0], x + pin["box"][2]
            edge = {"south": abs(y + pin["box"][1]) < 1e-6, "north": abs(y + pin["box"][3] - layout.die[1]) < 1e-6,
                    "west": abs(left) < 1e-6, "east": abs(right - layout.die[0]) < 1e-6}
            if not edge[row["edge"]] or pin["layer"] != row["layer"]:
                faults.append(row["pin"] + " off its edge or layer")
            if row["edge"] in ("south", "north"):
                if abs(x - float(row["x_um"])) > 0.0005 or right > limit:
                    faults.append(row["pin"] + " moved or in the eastern tenth")
            elif abs(y - float(row["y_um"])) > 0.0005:
                faults.append(row["pin"] + " moved")
            if row["edge"] == "east":
                east.append((y, row["pin"]))
    order = [name for y, name in sorted(east, reverse=True)]
    with open(args.pins) as table:
        expected = [row["pin"] for row in csv.DictReader(table) if row["edge"] == "east"]
    if order != expected:
        faults.append("east pins out of order")
    checks.judge("pins", not faults and len(layout.pins) >= len(ports),
                 "%d pins, north and south end before x = %.3f um %s" % (len(layout.pins), limit, faults[:3]))

    # Routing layers of the flow, the pins and the grid
    settings = open(os.path.join(args.flow_dir, "place.tcl")).read()
    ranges = re.findall(r"-(?:signal|clock) M(\d)-M(\d)", settings)
    signal_pins = {p["layer"] for name, p in layout.pins.items() if name not in ("VDD", "VSS") and "layer" in p}
    grid = open(os.path.join(args.flow_dir, "pdn.tcl")).read()
    grid_pins = set(re.findall(r"M\d", re.search(r"-pins \{([^}]*)\}", grid).group(1)))
    layers_ok = (ranges and all(int(top) <= TOP_SIGNAL_LAYER for low, top in ranges)
                 and all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in signal_pins)
                 and grid_pins == SUPPLY_LAYERS and SUPPLY_LAYERS <= layout.supply_layers)
    checks.judge("routing layers", layers_ok, "signal and clock up to M%s, pins on %s, supply pins on %s" % (
        max(top for low, top in ranges) if ranges else "?", " ".join(sorted(signal_pins)), " ".join(sorted(grid_pins))))

    # Every flip-flop is a scan flip-flop
    plain = [name for name, c in layout.components.items() if re.match(r"DFF[HL]QN", c[0])]
    scan = sum(1 for c in layout.components.values() if c[0].startswith("SDF"))
    checks.judge("scan flip-flops", not plain and scan > 0, "%d scan flip-flops, %d plain %s" % (scan, len(plain), plain[:3]))

    # Scan chains from each scan input to its scan output, through buffers, inverters and lockup latches
    outputs = {}
    readers = {}
    for index, net in enumerate(layout.nets):
        for inst, term in net:
            if term in ("QN", "Q", "Y") or (inst == "PIN" and term.startswith("scan_in_i")):
                outputs[(inst, term)] = index
            if term in ("SI", "A") or (term == "D" and layout.components.get(inst, ("",))[0].startswith("DLL")):
                readers.setdefault(index, []).append((inst, term))
            if inst == "PIN" and term.startswith("scan_out_o"):
                readers.setdefault(index, []).append((inst, term))
    def successor(net):
        """The one scan input, latch or scan output that a net reaches, through buffers and the inverters
        that repair puts on a routed layout"""
        found = []
        pending = [net]
        for depth in range(8):
            following = []
            for index in pending:
                for inst, term in readers.get(index, []):
                    master = layout.components.get(inst, ("PIN",))[0]
                    if term == "A" and master.startswith(("BUF", "INV")) and (inst, "Y") in outputs:
                        following.append(outputs[(inst, "Y")])
                    elif term != "A":
                        found.append((inst, term))
            pending = following
        return found

    lengths = []
    chained = set()
    faults = []
    for chain in range(len(pin_table.bits(ports, "scan_in_i"))):
        net = outputs.get(("PIN", "scan_in_i[%d]" % chain))
        count = 0
        last = ""
        while True:
            steps = successor(net) if net is not None else []
            if len(steps) != 1 or steps[0][0] in chained:
                faults.append("chain %d breaks after %d flip-flops" % (chain, count))
                break
            inst, term = steps[0]
            if inst == "PIN":
                if term != "scan_out_o[%d]" % chain or re.search(r"\.stage_1(\[\d+\])?\$", last):
                    faults.append("chain %d ends at %s after %s" % (chain, term, last))
                break
            master = layout.components[inst][0]
            if master.startswith("SDF"):
                count += 1
                chained.add(inst)
                last = inst
            net = outputs.get((inst, "Q" if master.startswith("DLL") else "QN"))
        lengths.append(count)
    scan = sum(1 for c in layout.components.values() if c[0].startswith("SDF"))
    balanced = lengths and max(lengths) <= 1.05 * min(lengths)
    checks.judge("scan chains", not faults and balanced and len(chained) == scan,
                 "%d chains of %s to %s flip-flops, %d of %d scan flip-flops chained %s" % (
                     len(lengths), min(lengths, default=0), max(lengths, default=0), len(chained), scan, faults[:2]))

    print("floorplan_check: %s" % ("FAIL, %d checks failed" % checks.failures if checks.failures else "PASS"))
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
