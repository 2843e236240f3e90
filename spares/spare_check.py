#!/usr/bin/env python3
"""Spare cell check of the bwm block"""

import argparse
import csv
import glob
import math
import os
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

HUB_X = 150.0
HUB_Y = 34.0
CAPTURE_ROW = 6.0
ROLLERS_Y = 54.0
REACH_LIMIT = 30.0
SHARE_LIMITS = (1.0, 2.0)
GRID = 1.0
MAX_DEPTH = 200
REGIONS = ("hub", "capture", "rollers", "broadcast")
CLOCK_PORTS = ("clk_core_i", "clk_axi_i")
ENABLE_PORT = "scan_en_i"

SPARE = re.compile(r"spare_(c\d+)_([a-z]+\d*)_(\d+)$")
TIE_NET = re.compile(r"spare_(c\d+)_lo_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUS_BIT = re.compile(r"\[\d+\]$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
NOT_AREA = ("FILLER", "DECAP")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PLAIN_BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")


class ParseError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_output(self, pin):
        return self.pins.get(pin, ("", ""))[0] in ("OUTPUT", "INOUT")

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def through_input(self):
        """Give the input that a buffer, inverter or clock gate passes on"""
        clocks = [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "CLOCK"]
        if clocks:
            return clocks[0]
        inputs = self.signal_inputs()
        return inputs[0] if len(inputs) == 1 else None


def read_lef(directory):
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        raise ParseError("no LEF files in %s" % directory)
    masters = {}
    sites = {}
    for path in files:
        macro = None
        site = None
        pin = None
        properties = False
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                try:
                    if properties:
                        properties = words != ["END", "PROPERTYDEFINITIONS"]
                    elif macro is None and site is None:
                        if key == "PROPERTYDEFINITIONS":
                            properties = True
                        elif key == "MACRO" and len(words) == 2:
                            macro = masters.setdefault(words[1], Master(words[1]))
                        elif key == "SITE" and len(words) == 2:
                            site = words[1]
                    elif site is not None:
                        if key == "SIZE":
                            sites[site] = (float(words[1]), float(words[3]))
                        elif key == "END" and words[1:2] == [site]:
                            site = None
                    elif pin is not None:
                        if key == "DIRECTION":
                            macro.pins[pin][0] = words[1]
                        elif key == "USE":
                            macro.pins[pin][1] = words[1]
                        elif key == "END" and words[1:2] == [pin]:
                            pin = None
                    elif key == "CLASS":
                        macro.cell_class = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    elif key == "PIN":
                        pin = words[1]
                        macro.pins.setdefault(pin, ["", "SIGNAL"])
                    elif key == "END" and words[1:2] == [macro.name]:
                        macro = None
                except (IndexError, ValueError):
                    raise ParseError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        if macro is not None or site is not None or properties:
            raise ParseError("%s ends inside %s" % (path, macro.name if macro else site or "PROPERTYDEFINITIONS"))
    return masters, sites, files


def read_rule(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ParseError("cannot read the rule script %s: %s" % (path, error))
    contents = {}
    for cluster_type, body in re.findall(r"set\s+contents\((\w+)\)\s*\{([^}]*)\}", text):
        words = body.split()
        if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
            raise ParseError("%s: contents(%s) is not a list of kind, master and count" % (path, cluster_type))
        contents[cluster_type] = [(words[at], words[at + 1], int(words[at + 2])) for at in range(0, len(words), 3)]
    for cluster_type in ("full", "dense"):
        if cluster_type not in contents:
            raise ParseError("%s: no contents(%s) table" % (path, cluster_type))
    region_types = {}
    for region, cluster_type in re.findall(r"\[list\s+(\w+)\s+(\w+)\s", text):
        if cluster_type in contents:
            region_types.setdefault(region, cluster_type)
    missing = [region for region in REGIONS if region not in region_types]
    if missing:
        raise ParseError("%s: no cluster type for region %s" % (path, ", ".join(missing)))
    return contents, region_types


class Layout:
    """Rows, fences, components, ports and net connections of a DEF"""

    def __init__(self, path, masters, drop):
        self.path = path
        self.masters = masters
        self.units = None
        self.rows = []
        self.fences = defaultdict(list)
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.dropped = set()
        self.read(path, set(drop))
        self.index()

    def read(self, path, drop):
        section = None
        statement = []
        net = None
        connections = False
        wiring = False
        declared = {}
        closed = set()
        try:
            source = open(path)
        except OSError as error:
            raise ParseError("cannot read %s: %s" % (path, error))
        with source:
            for number, line in enumerate(source, 1):

                # Skip the wires and vias of a routed net up to its end
                if wiring:
                    if line.rstrip().endswith(";"):
                        wiring = False
                    continue
                if section == "SKIP":
                    if line.startswith("END "):
                        section = None
                    continue
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "REGIONS",
                                                                             "DESIGN"):
                        section = None
                        closed.add(words[1])
                    elif section == "NETS":
                        if words[0] == "-":
                            net = words[1].replace("\\", "")
                            self.nets[net] = []
                            connections = True
                        if connections:
                            head, plus, _ = line.partition(" + ")
                            for name, pin in CONNECTION.findall(head):
                                name = name.replace("\\", "")
                                if name not in drop:
                                    self.nets[net].append((name, pin))
                            if plus or words[-1] == ";":
                                connections = False
                                wiring = not line.rstrip().endswith(";")
                        elif words[-1] != ";":
                            wiring = True
                    elif section is not None:
                        statement += words
                        if statement[-1] == ";":
                            self.read_statement(section, statement, drop)
                            statement = []
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] in ("SPECIALNETS", "VIAS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES", "FILLS"):
                        section = "SKIP"
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "ROW":
                        steps = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                        self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])) + steps)
                except (IndexError, ValueError) as error:
                    raise ParseError("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip()[:120], error))
        missing = [name for name in ("COMPONENTS", "PINS", "NETS", "DESIGN") if name not in closed]
        missing += (["UNITS"] if self.units is None else []) + (["ROW"] if not self.rows else [])
        if missing:
            raise ParseError("%s: no complete %s, the file may be cut short" % (path, ", ".join(missing)))
        found = {"COMPONENTS": len(self.components) + len(self.dropped), "PINS": len(self.ports),
                 "NETS": len(self.nets), "REGIONS": len(self.fences)}
        for name, count in declared.items():
            if found[name] != count:
                raise ParseError("%s: %s declares %d entries and holds %d" % (path, name, count, found[name]))
        unknown = sorted(drop - self.dropped)
        if unknown:
            raise ParseError("no instance %s to drop in %s" % (", ".join(unknown), path))

    def read_statement(self, section, words, drop):
        if words[0] != "-":
            raise ValueError("statement does not begin with '-'")
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            if name in drop:
                self.dropped.add(name)
                return
            master = words[2]
            if master not in self.masters or self.masters[master].width is None:
                raise ValueError("no LEF size for master %s of %s" % (master, name))
            location = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    location = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5])
                    break
            self.components[name] = (master,) + (location or (None, None, None))
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            self.ports[name] = direction
        elif section == "REGIONS":
            numbers = [int(word) / self.units for word in words if re.match(r"-?\d+$", word)]
            self.fences[name] += [tuple(numbers[at:at + 4]) for at in range(0, len(numbers) - 3, 4)]

    def index(self):
        self.pin_net = {}
        self.drivers = {}
        for net, connections in self.nets.items():
            for name, pin in connections:
                self.pin_net[(name, pin)] = net
                if name == "PIN":
                    if self.ports.get(pin, "INPUT") == "INPUT":
                        self.drivers.setdefault(net, (name, pin))
                    continue
                if name == "*":
                    continue
                if name not in self.components:
                    raise ParseError("%s: net %s names instance %s, which is not in COMPONENTS" % (self.path, net, name))
                if self.master(name).is_output(pin):
                    self.drivers.setdefault(net, (name, pin))

    def core(self, sites):
        x0 = y0 = math.inf
        x1 = y1 = -math.inf
        for site, x, y, columns, rows, step_x, step_y in self.rows:
            if site not in sites:
                raise ParseError("%s: no LEF site %s" % (self.path, site))
            width, height = sites[site]
            x0 = min(x0, x / self.units)
            y0 = min(y0, y / self.units)
            x1 = max(x1, (x + (columns - 1) * step_x) / self.units + width)
            y1 = max(y1, (y + (rows - 1) * step_y) / self.units + height)
        return x0, y0, x1, y1

    def master(self, name):
        return self.masters[self.components[name][0]]

    def box(self, name):
        master_name, x, y, orientation = self.components[name]
        master = self.masters[master_name]
        width, height = master.width, master.height
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def loads(self, net, driver=None):
        return [(name, pin) for name, pin in self.nets.get(net, ())
                if (name, pin) != driver and not (name != "PIN" and self.master(name).is_output(pin))
                and not (name == "PIN" and self.ports.get(pin, "INPUT") == "INPUT")]

    def trace_back(self, name, pin, passes):
        """Follow a pin's net back through the cells that pass it, to the cell or port that drives it"""
        path = []
        net = self.pin_net.get((name, pin))
        for _ in range(MAX_DEPTH):
            if net is None:
                return "open", None, None, path
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", net, None, path
            cell, term = driver
            if cell == "PIN":
                return "port", term, None, path
            master = self.master(cell)
            through = master.through_input()
            if not passes(cell, master) or through is None:
                return "cell", cell, term, path
            path.append(cell)
            net = self.pin_net.get((cell, through))
        return "loop", net, None, path

    def trace_forward(self, name, pin, passes):
        """Give the pins and ports that a pin's net reaches through the cells that pass it"""
        ends = []
        start = self.pin_net.get((name, pin))
        stack = [(start, (name, pin), [])] if start else []
        seen = set()
        while stack:
            net, driver, path = stack.pop()
            if net in seen or len(path) > MAX_DEPTH:
                continue
            seen.add(net)
            for cell, term in self.loads(net, driver):
                if cell == "PIN":
                    ends.append(("port", term, None, path))
                    continue
                master = self.master(cell)
                outputs = master.outputs()
                if passes(cell, master) and term == master.through_input() and len(outputs) == 1:
                    following = self.pin_net.get((cell, outputs[0]))
                    if following:
                        stack.append((following, (cell, outputs[0]), path + [cell]))
                    continue
                ends.append(("cell", cell, term, path))
        return ends


class Verdicts:
    def __init__(self):
        self.failures = []
        self.lines = []

    def judge(self, name, passed, detail, problems=(), short=None):
        line = "%-5s %-12s %s" % ("PASS" if passed else "FAIL", name, detail)
        print(line, flush=True)
        self.lines.append(line)
        for problem in problems[:40]:
            print("      " + problem)
        if len(problems) > 40:
            print("      ... and %d more in spares.txt" % (len(problems) - 40))
        self.lines += ["      " + problem for problem in problems]
        if not passed:
            self.failures.append("%s (%s)" % (name, short or (problems[0] if problems else detail)))

    def note(self, text):
        print("      " + text, flush=True)
        self.lines.append("      " + text)


def table(headers, rows):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    numeric = [column > 0 and all(re.match(r"[-+]?\d[\d.]*(/\d+)?%?$", row[column]) for row in cells[1:])
               for column in range(len(headers))]
    for number, row in enumerate(cells):
        lines.append("  ".join(value.rjust(widths[column]) if numeric[column] else value.ljust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def cluster_number(cluster):
    return int(cluster[1:])


def region_of(x, y, band_top):
    if x >= HUB_X and y >= HUB_Y:
        return "hub"
    if y < band_top + CAPTURE_ROW:
        return "capture"
    if y >= ROLLERS_Y:
        return "rollers"
    return "broadcast"


def chain_passes(name, master):
    return bool(CLOCK_BUFFER.match(master.name)) or name.startswith("hold")


def clock_passes(name, master):
    return bool(CLOCK_BUFFER.match(master.name))


def gated_clock_passes(name, master):
    return bool(CLOCK_BUFFER.match(master.name) or CLOCK_GATE.match(master.name)) or "GCLK" in master.pins


def enable_passes(name, master):
    return bool(PLAIN_BUFFER.match(master.name) or INVERTER.match(master.name)) or name.startswith("hold")


def describe_end(layout, end):
    kind, item, term, path = end
    through = " through %d cells" % len(path) if path else ""
    if kind == "port":
        return "port %s%s" % (item, through)
    if kind == "cell":
        return "%s %s of %s%s" % (layout.components[item][0], term, item, through)
    if kind == "open":
        return "an open pin"
    if kind == "undriven":
        return "undriven net %s%s" % (item, through)
    return "a loop at net %s" % item


def run(arguments):
    started = time.time()
    verdicts = Verdicts()
    report = []

    # Read the cell library, the rule and the layout
    print("spares: reading LEF files in %s" % arguments.lef_dir, flush=True)
    masters, sites, lef_files = read_lef(arguments.lef_dir)
    print("spares: %d masters from %d LEF files" % (len(masters), len(lef_files)), flush=True)
    contents, region_types = read_rule(arguments.rule)
    print("spares: rule %s, full clusters of %d cells and dense ones of %d" % (
        arguments.rule, sum(entry[2] for entry in contents["full"]), sum(entry[2] for entry in contents["dense"])),
        flush=True)
    print("spares: reading %s" % arguments.layout, flush=True)
    layout = Layout(arguments.layout, masters, arguments.drop)
    print("spares: %d components, %d nets, %d ports in %.1f s" % (
        len(layout.components), len(layout.nets), len(layout.ports), time.time() - started), flush=True)
    if layout.dropped:
        print("spares: dropped %s" % ", ".join(sorted(layout.dropped)), flush=True)
    x0, y0, x1, y1 = layout.core(sites)
    core_area = (x1 - x0) * (y1 - y0)
    capture_boxes = [box for name, boxes in layout.fences.items() if name.startswith("capture") for box in boxes]
    if not capture_boxes:
        raise ParseError("%s: no capture fences in REGIONS" % arguments.layout)
    band_top = max(box[3] for box in capture_boxes)
    report.append("Layout %s" % arguments.layout)
    report.append("Core %.3f x %.3f um at (%.3f, %.3f), capture fences up to y = %.3f um" % (
        x1 - x0, y1 - y0, x0, y0, band_top))
    if layout.dropped:
        report.append("Dropped from the layout: %s" % ", ".join(sorted(layout.dropped)))
    report.append("")

    # Group the spares by cluster
    spares = {}
    ties = {}
    strangers = []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            strangers.append(name)
        elif match.group(2) == "tielo":
            ties[name] = match.group(1)
        else:
            spares[name] = (match.group(1), match.group(2))
    unplaced = sorted(name for name in list(spares) + list(ties) if layout.components[name][1] is None)
    clusters = defaultdict(lambda: {"spares": [], "ties": []})
    for name, (cluster, kind) in spares.items():
        clusters[cluster]["spares"].append(name)
    for name, cluster in ties.items():
        clusters[cluster]["ties"].append(name)
    for cluster, members in clusters.items():
        points = [layout.centre(name) for name in members["spares"] + members["ties"] if name not in unplaced]
        if points:
            members["x"] = sum(point[0] for point in points) / len(points)
            members["y"] = sum(point[1] for point in points) / len(points)
            members["region"] = region_of(members["x"], members["y"], band_top)
        else:
            members["x"] = members["y"] = None
            members["region"] = "unplaced"
        members["type"] = region_types.get(members["region"], "full")
        members["kinds"] = Counter(spares[name][1] for name in members["spares"])
    order = sorted(clusters, key=cluster_number)
    print("spares: %d spare cells and %d tie cells in %d clusters" % (len(spares), len(ties), len(clusters)),
          flush=True)
    if not spares:
        verdicts.judge("spares", False, "no spare_* cells in %s" % arguments.layout)
    if unplaced:
        verdicts.judge("placement", False, "%d spare or tie cells are not placed" % len(unplaced), unplaced)

    # Check every kind of each cluster's type
    rule_kinds = [kind for kind, master, count in contents["full"]]
    for kind, master, count in contents["dense"]:
        if kind not in rule_kinds:
            rule_kinds.append(kind)
    missing = []
    notes = []
    for cluster in order:
        members = clusters[cluster]
        table_of = {kind: (master, count) for kind, master, count in contents[members["type"]]}
        members["missing"] = [kind for kind in table_of if not members["kinds"][kind]]
        missing += ["%s (%s, %s) has no %s" % (cluster, members["region"], members["type"], kind)
                    for kind in members["missing"]]
        for kind, (master, count) in table_of.items():
            if 0 < members["kinds"][kind] < count:
                notes.append("%s holds %d of the %d %s cells of a %s cluster" % (
                    cluster, members["kinds"][kind], count, kind, members["type"]))
        for name in members["spares"]:
            kind = spares[name][1]
            if kind not in table_of:
                notes.append("%s is of no kind of the rule" % name)
            elif layout.components[name][0] != table_of[kind][0]:
                notes.append("%s is a %s, the rule has %s" % (name, layout.components[name][0], table_of[kind][0]))
        if not members["ties"]:
            missing.append("%s has no tie cell" % cluster)
    if order:
        numbers = set(cluster_number(cluster) for cluster in order)
        gaps = [number for number in range(max(numbers) + 1) if number not in numbers]
        missing += ["cluster c%02d is missing (clusters run c00 to %s)" % (number, order[-1]) for number in gaps]
    missing += ["%s has a spare_* name outside the naming rule" % name for name in strangers]
    if spares:
        verdicts.judge("contents", not missing, "%d clusters, %d of them complete" % (
            len(order), sum(1 for cluster in order if not clusters[cluster]["missing"])), missing)
    for text in notes:
        verdicts.note(text)

    # Tabulate the clusters
    rows = []
    for cluster in order:
        members = clusters[cluster]
        where = ("%.1f" % members["x"], "%.1f" % members["y"]) if members["x"] is not None else ("-", "-")
        rows.append((cluster, members["region"], members["type"]) + where +
                    (len(members["spares"]), members["kinds"]["sdff"], len(members["ties"]),
                     " ".join(members["missing"]) or "-"))
    report += ["Clusters (centre is the mean of the cluster's cell centres, in um)", ""]
    report += table(("cluster", "region", "type", "x", "y", "spares", "flops", "ties", "missing"), rows)
    report.append("")

    # Sample the core for the nearest complete cluster
    centres = [(clusters[cluster]["x"], clusters[cluster]["y"], cluster) for cluster in order
               if not clusters[cluster]["missing"] and clusters[cluster]["x"] is not None]
    blocks = [layout.box(name) for name, component in layout.components.items()
              if masters[component[0]].cell_class.startswith("BLOCK") and component[1] is not None]
    if centres:
        worst = (-1.0, None, None, None)
        worst_outside = (-1.0, None, None, None)
        columns = int(math.floor((x1 - x0) / GRID + 1e-9))
        lines = int(math.floor((y1 - y0) / GRID + 1e-9))
        xs = [x0 + column * GRID for column in range(columns + 1)]
        ys = [y0 + line * GRID for line in range(lines + 1)]
        if xs[-1] < x1 - 1e-9:
            xs.append(x1)
        if ys[-1] < y1 - 1e-9:
            ys.append(y1)
        for x in xs:
            for y in ys:
                distance, cluster = min(((x - cx) ** 2 + (y - cy) ** 2, name) for cx, cy, name in centres)
                if distance > worst[0]:
                    worst = (distance, x, y, cluster)
                if distance > worst_outside[0] and not any(bx0 < x < bx1 and by0 < y < by1
                                                           for bx0, by0, bx1, by1 in blocks):
                    worst_outside = (distance, x, y, cluster)
        reach = math.sqrt(worst[0])
        verdicts.judge("coverage", reach <= REACH_LIMIT,
                       "farthest point of the core (%.1f, %.1f) um is %.1f um from %s, limit %.0f um, %d points" % (
                           worst[1], worst[2], reach, worst[3], REACH_LIMIT, len(xs) * len(ys)),
                       short="%.1f um from %s at (%.1f, %.1f) um" % (reach, worst[3], worst[1], worst[2]))
        verdicts.note("outside the %d macros the farthest point (%.1f, %.1f) um is %.1f um from %s" % (
            len(blocks), worst_outside[1], worst_outside[2], math.sqrt(worst_outside[0]), worst_outside[3]))
    else:
        reach = None
        verdicts.judge("coverage", False, "no complete cluster to measure from")

    # Count the spares by kind and region
    regions = list(REGIONS) + (["unplaced"] if any(clusters[c]["region"] == "unplaced" for c in order) else [])
    counts = Counter((spares[name][1], clusters[spares[name][0]]["region"]) for name in spares)
    kinds = rule_kinds + sorted(set(kind for kind, region in counts) - set(rule_kinds))
    rows = [[kind] + [counts[(kind, region)] for region in regions] + [sum(counts[(kind, r)] for r in regions)]
            for kind in kinds]
    rows.append(["all"] + [sum(counts[(kind, region)] for kind in kinds) for region in regions] + [len(spares)])
    cluster_counts = Counter(clusters[cluster]["region"] for cluster in order)
    rows.append(["clusters"] + [cluster_counts[region] for region in regions] + [len(order)])
    rows.append(["ties"] + [sum(len(clusters[c]["ties"]) for c in order if clusters[c]["region"] == region)
                            for region in regions] + [len(ties)])
    kind_table = table(["kind"] + regions + ["total"], rows)
    print("\n".join(kind_table))
    report += ["Spares by kind and region", ""] + kind_table + [""]

    # Measure the spares' share of the cells and the core
    logic = [name for name, component in layout.components.items()
             if not component[0].startswith(NOT_LOGIC) and name not in ties]
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    share_all = 100.0 * len(spares) / len(layout.components) if layout.components else 0.0

    def area(names):
        return sum(masters[layout.components[name][0]].width * masters[layout.components[name][0]].height
                   for name in names)

    counted = [name for name, component in layout.components.items() if not component[0].startswith(NOT_AREA)]
    macros = [name for name in counted if layout.master(name).cell_class.startswith("BLOCK")]
    spare_area = area(spares)
    tie_area = area(ties)
    counted_area = area(counted)
    macro_area = area(macros)
    use_with = 100.0 * counted_area / core_area
    use_without = 100.0 * (counted_area - spare_area - tie_area) / core_area
    count_lines = [
        "Spare cells: %d (%d flip-flops), %.2f um2, and %d tie cells, %.2f um2" % (
            len(spares), sum(1 for name in spares if spares[name][1] == "sdff"), spare_area, len(ties), tie_area),
        "Share of the logic cells: %.2f %% of %d (every component but FILLER*, DECAP*, TAPCELL* and the spare ties)"
        % (share, len(logic)),
        "Share of every component: %.2f %% of %d" % (share_all, len(layout.components)),
        "Core area: %.2f um2" % core_area,
        "Utilization: %.2f %% with the spares, %.2f %% without (spares and their ties)" % (use_with, use_without),
        "Counted in the utilization: %d cells of %.2f um2, every standard cell but FILLER* and DECAP* (taps and "
        "ties included) and %d macros of %.2f um2" % (len(counted) - len(macros), counted_area - macro_area,
                                                      len(macros), macro_area),
    ]
    for line in count_lines:
        print("      " + line)
    report += count_lines + [""]
    verdicts.judge("share", SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1],
                   "%.2f %% of the logic cells, limits %.1f to %.1f %%" % (share, SHARE_LIMITS[0], SHARE_LIMITS[1]),
                   short="%.2f %% of the logic cells" % share)

    # Check the gates' ties and open outputs
    def tie_state(net):
        """Tell whether a net is a spare tie net driven by a TIELO cell"""
        if net is None:
            return "open"
        if not TIE_NET.match(net):
            return "logic"
        driver = layout.drivers.get(net)
        driven = driver is not None and driver[0] != "PIN" and layout.components[driver[0]][0].startswith("TIELO")
        return "tied" if driven else "bad tie"

    used = {}
    tie_problems = []
    gates = sorted(name for name in spares if spares[name][1] != "sdff")
    for name in gates:
        master = layout.master(name)
        connected = []
        for pin in master.signal_inputs():
            net = layout.pin_net.get((name, pin))
            state = tie_state(net)
            if state == "open":
                tie_problems.append("%s input %s is open" % (name, pin))
            elif state == "bad tie":
                tie_problems.append("%s input %s is on %s, which no TIELO cell drives" % (name, pin, net))
            elif state == "logic":
                connected.append("%s=%s" % (pin, net))
            elif TIE_NET.match(net).group(1) != spares[name][0]:
                tie_problems.append("%s input %s is tied by another cluster's net %s" % (name, pin, net))
        for pin in master.outputs():
            net = layout.pin_net.get((name, pin))
            if net is not None and layout.loads(net, (name, pin)):
                connected.append("%s=%s" % (pin, net))
        if connected:
            used[name] = connected
    if not arguments.changed:
        tie_problems += ["%s is connected: %s" % (name, " ".join(nets)) for name, nets in sorted(used.items())]
    if gates:
        verdicts.judge("ties", not tie_problems, "%d gates and buffers, %d tied and open, %d used" % (
            len(gates), len(gates) - len(used), len(used)), tie_problems)
    idle_ties = []
    for name in sorted(ties):
        outputs = layout.master(name).outputs()
        net = layout.pin_net.get((name, outputs[0])) if outputs else None
        if net is None or not layout.loads(net, (name, outputs[0])):
            idle_ties.append(name)
    if idle_ties:
        verdicts.note("%d of the %d tie cells drive no input (%s)" % (
            len(idle_ties), len(ties), ", ".join(idle_ties[:4]) + (" ..." if len(idle_ties) > 4 else "")))

    # Check the flip-flops' clocks, enables and chain links
    clock_cache = {}

    def clock_port(name):
        if name not in clock_cache:
            end = layout.trace_back(name, "CLK", gated_clock_passes)
            clock_cache[name] = end[1] if end[0] == "port" else None
        return clock_cache[name]

    flops = sorted(name for name in spares if spares[name][1] == "sdff")
    flop_problems = []
    flop_rows = []
    ports = Counter()
    for name in flops:
        cluster = spares[name][0]
        master = layout.master(name)
        if not master.name.startswith("SDFH"):
            flop_problems.append("%s is a %s, not an SDFH flip-flop" % (name, master.name))
        kind, item, term, path = end = layout.trace_back(name, "CLK", clock_passes)
        port = item if kind == "port" else None
        if kind == "cell" and (CLOCK_GATE.match(layout.components[item][0]) or term == "GCLK"):
            flop_problems.append("%s clock is gated by %s (%s) behind %d buffers" % (
                name, item, layout.components[item][0], len(path)))
        elif port not in CLOCK_PORTS:
            flop_problems.append("%s clock comes from %s" % (name, describe_end(layout, end)))
        ports[port or "no port"] += 1

        # Hold a gated spare to the chain rule by the port behind its clock gate
        own_port = port or clock_port(name)

        # Check the data input and the scan enable
        net = layout.pin_net.get((name, "D"))
        state = tie_state(net)
        if state in ("open", "bad tie"):
            flop_problems.append("%s D is %s" % (name, "open" if state == "open" else "on %s, which no TIELO drives"
                                                 % net))
        elif state == "logic":
            used.setdefault(name, []).append("D=%s" % net)
        enable = layout.trace_back(name, "SE", enable_passes)
        inversions = sum(1 for cell in enable[3] if INVERTER.match(layout.components[cell][0]))
        if enable[0] != "port" or BUS_BIT.sub("", enable[1]) != ENABLE_PORT or inversions % 2:
            flop_problems.append("%s SE comes from %s%s" % (
                name, describe_end(layout, enable), ", inverted" if inversions % 2 else ""))

        # Follow the chain links on both sides
        before = layout.trace_back(name, "SI", chain_passes)
        previous = "-"
        if before[0] == "cell" and FLOP.match(layout.components[before[1]][0]) and before[2] in ("QN", "Q"):
            previous = before[1]
            if clock_port(previous) != own_port:
                flop_problems.append("%s SI comes from %s of %s, clocked from %s" % (
                    name, before[2], previous, clock_port(previous) or "no port"))
        elif before[0] == "cell" and LOCKUP.match(layout.components[before[1]][0]):
            flop_problems.append("%s SI comes from the lockup latch %s" % (name, before[1]))
        else:
            flop_problems.append("%s SI comes from %s" % (name, describe_end(layout, before)))
        after = layout.trace_forward(name, "QN", chain_passes)
        following = []
        logic_loads = []
        for end in after:
            kind, item, term, path = end
            if kind == "cell" and term == "SI" and FLOP.match(layout.components[item][0]):
                following.append(item)
                if clock_port(item) != own_port:
                    flop_problems.append("%s QN drives SI of %s, clocked from %s" % (
                        name, item, clock_port(item) or "no port"))
            elif kind == "cell" and LOCKUP.match(layout.components[item][0]):
                flop_problems.append("%s QN drives the lockup latch %s" % (name, item))
            elif kind == "port":
                flop_problems.append("%s QN drives %s" % (name, describe_end(layout, end)))
            else:
                logic_loads.append("%s/%s" % (item, term))
        if len(following) != 1:
            flop_problems.append("%s QN drives the scan input of %d flip-flops" % (name, len(following)))
        if logic_loads:
            used.setdefault(name, []).append("QN=%s" % layout.pin_net.get((name, "QN")))
        flop_rows.append((name, clusters[cluster]["region"], port or "no port", previous, " ".join(following) or "-"))
    if not arguments.changed:
        flop_problems += ["%s is connected: %s" % (name, " ".join(used[name])) for name in flops if name in used]
    if flops:
        verdicts.judge("flip-flops", not flop_problems, "%d spare flip-flops, %s" % (
            len(flops), ", ".join("%d on %s" % (ports[port], port) for port in sorted(ports))), flop_problems)
    elif spares:
        verdicts.judge("flip-flops", False, "no spare flip-flops")
    port_rows = [(port, ports[port]) + tuple(sum(1 for row in flop_rows if row[1] == region and row[2] == port)
                                             for region in REGIONS) for port in sorted(ports)]
    port_table = table(("clock port", "flops") + REGIONS, port_rows)
    print("\n".join(port_table))
    report += ["Spare flip-flops by clock port and region", ""] + port_table + [""]

    # Tabulate used and free spares
    rows = []
    for kind in kinds:
        row = [kind]
        for region in regions:
            names = [name for name in spares if spares[name][1] == kind and clusters[spares[name][0]]["region"] == region]
            row.append("%d/%d" % (sum(1 for name in names if name in used), sum(1 for name in names if name not in used)))
        rows.append(row)
    state_table = table(["kind (used/free)"] + regions, rows)
    if arguments.changed or used:
        print("\n".join(state_table))
    report += ["Used and free spares by kind and region", ""] + state_table + [""]
    if used:
        used_table = table(("spare", "kind", "region", "nets"), [
            (name, spares[name][1], clusters[spares[name][0]]["region"], " ".join(used[name])) for name in sorted(used)])
        if arguments.changed:
            print("\n".join(used_table))
        report += ["Used spares and their nets", ""] + used_table + [""]
    report += ["Spare flip-flops", ""]
    report += table(("flip-flop", "region", "clock", "scan input from", "scan output to"), flop_rows)
    report.append("")

    # Write the reports
    os.makedirs(arguments.output, exist_ok=True)
    text_path = os.path.join(arguments.output, "spares.txt")
    csv_path = os.path.join(arguments.output, "spares.csv")
    report += ["Checks", ""] + verdicts.lines
    with open(csv_path, "w", newline="") as sheet:
        writer = csv.writer(sheet)
        writer.writerow(("name", "kind", "cluster", "region", "x", "y", "state"))
        for name in sorted(spares, key=lambda name: (cluster_number(spares[name][0]), name)):
            cluster, kind = spares[name]
            x, y = layout.components[name][1:3]
            writer.writerow((name, kind, cluster, clusters[cluster]["region"],
                             "" if x is None else "%.3f" % x, "" if y is None else "%.3f" % y,
                             "used" if name in used else "free"))

    # Give the verdict
    if verdicts.failures:
        summary = "spares: FAIL, %s" % "; ".join(verdicts.failures)
    else:
        summary = "spares: PASS, %d spares in %d clusters, %.2f %% of the logic cells, reach %.1f um, %s" % (
            len(spares), len(order), share, reach,
            ", ".join("%d flip-flops on %s" % (ports[port], port) for port in sorted(ports)))
        if arguments.changed:
            summary += ", %d used" % len(used)
    with open(text_path, "w") as output:
        output.write("\n".join(report + ["", summary]) + "\n")
    print("spares: wrote %s and %s in %.1f s" % (text_path, csv_path, time.time() - started))
    print(summary)
    return 1 if verdicts.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a layout against the spare rule.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rule", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_cells.tcl"))
    parser.add_argument("--drop", nargs="+", default=[], metavar="NAME")
    parser.add_argument("--changed", action="store_true")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except ParseError as error:
        print("spares: ERROR, %s" % error)
    except Exception:
        traceback.print_exc()
        print("spares: ERROR, the check stopped on an internal error")
    return 2


if __name__ == "__main__":
    sys.exit(main())
