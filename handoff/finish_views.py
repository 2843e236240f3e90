#!/usr/bin/env python3
"""Hand-off views of one layout"""

import argparse
import hashlib
import os
import re
import shutil
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CLOCK_PORTS = ("clk_core_i", "clk_axi_i", "clk_sys_i")
OBSTRUCTED = ["M%d" % level for level in range(1, 8)]
DRIVER = "BUFx4_ASAP7_75t_L"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def released_digest(table, def_path):
    with open(table) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 3 and not line.startswith("#") and fields[1] == def_path:
                return fields[0]
    sys.exit("views: %s is not in %s" % (def_path, table))


def tool_lines(text):
    """Drop the writer's own stamp and library list from the head of a text view."""
    lines = text.split("\n")
    kept = [line for line in lines[:3] if not re.match(r"\s*(#|//|/\*)\s*(generated-by|libraries):", line)]
    return "\n".join(kept + lines[3:])


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print("views: wrote %s" % path)


# Rectangles of a region less its holes, in nanometres
def subtract(box, holes):
    x0, y0, x1, y1 = box
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        free = []
        start = x0
        for left, right in spans:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x1:
            free.append((start, x1))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def micron(value):
    return ("%.3f" % (value / 1000.0)).rstrip("0").rstrip(".")


def abstract(raw, header):
    """Clock pins, and obstructions cut back from the signal pins on M1 to M7."""
    text = tool_lines(raw)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("views: the abstract has no SIZE")
    die = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))

    # Set the clock ports' use
    for port in CLOCK_PORTS:
        pattern = r"(  PIN %s\n    DIRECTION INPUT ;\n    USE )SIGNAL( ;)" % re.escape(port)
        text, count = re.subn(pattern, r"\1CLOCK\2", text)
        if count != 1:
            sys.exit("views: no signal pin %s in the abstract" % port)

    # Collect the signal pin shapes by layer
    holes = {layer: [] for layer in OBSTRUCTED}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            continue
        layer = None
        for line in pin.group(2).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in holes:
                holes[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))

    # Rewrite the obstructions: implants as written, M1 to M7 less the pins, none on the strap layers
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("views: the abstract has no OBS")
    blocks = re.findall(r"    LAYER (\S+) ;\n((?:     RECT .*\n)+)", obstruction.group(1))
    lines = ["  OBS"]
    for layer, rects in blocks:
        if layer in OBSTRUCTED or re.fullmatch(r"M\d+", layer):
            continue
        lines.append("    LAYER %s ;" % layer)
        lines.extend(rects.rstrip("\n").split("\n"))
    for layer in OBSTRUCTED:
        lines.append("    LAYER %s ;" % layer)
        for rect in subtract(die, holes[layer]):
            lines.append("     RECT  %s ;" % " ".join(micron(value) for value in rect))
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    return "".join("# %s\n" % line for line in header) + text


def liberty(raw, header):
    text = tool_lines(raw)
    return "/*\n" + "".join(" * %s\n" % line for line in header) + " */\n" + text


def constraints(raw, header):
    return "".join("# %s\n" % line for line in header) + tool_lines(raw)


def netlist(raw, header):
    return "".join("// %s\n" % line for line in header) + tool_lines(raw)


def main():
    parser = argparse.ArgumentParser(description="Finish the hand-off views of one layout from the router's output.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--digests", required=True)
    parser.add_argument("--sdc", required=True, nargs=2, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--views", required=True)
    arguments = parser.parse_args()
    views = arguments.views
    work = os.path.join(views, "work")

    # Name the released layout, and refuse any other
    released = released_digest(arguments.digests, arguments.def_file)
    if digest(arguments.def_file) != released:
        sys.exit("views: %s does not match its release digest %s" % (arguments.def_file, released))
    origin = "of Loiblpass-BWM (bwm), layout %s, release %s, final DEF sha256 %s" % (
        arguments.design, arguments.release, released)

    # Finish the abstract and the netlist
    write(os.path.join(views, "bwm.lef"), abstract(read(os.path.join(work, "bwm.lef")), ["Abstract " + origin]))
    write(os.path.join(views, "bwm.v"), netlist(read(os.path.join(work, "bwm.v")), ["Final netlist " + origin]))

    # Gather the arrivals and transitions of every mode and corner
    arrivals = ["mode,corner,clock,reference_pin,early_ps,late_ps"]
    transitions = ["mode,corner,port,rise_max_ps,fall_max_ps,rise_min_ps,fall_min_ps"]
    for mode, sdc in zip(MODES, arguments.sdc):
        for corner in CORNERS:
            stem = os.path.join(work, "%s_%s" % (mode, corner))
            clocks = sorted(read(stem + ".arrivals").split("\n")[:-1])
            if {line.split(",")[2] for line in clocks} != {"clk_core", "clk_axi", "clk_sys"}:
                sys.exit("views: %s.arrivals lacks a clock" % stem)
            arrivals.extend(clocks)
            slews = read(stem + ".slews").split("\n")[:-1]
            if not slews:
                sys.exit("views: %s.slews is empty" % stem)
            transitions.extend(slews)

            # Give the model the transitions that it was characterised at
            data = [max(float(value) for value in line.split(",")[3:5])
                    for line in slews if line.split(",")[2] not in CLOCK_PORTS]
            clock_slews = ["%s %.1f ps" % (line.split(",")[2], max(float(value) for value in line.split(",")[3:5]))
                           for line in slews if line.split(",")[2] in CLOCK_PORTS]
            model = ["Timing model " + origin,
                "mode %s, corner %s, written with this corner alone from %s" % (mode, corner, sdc),
                "Each input was characterised at the transition that the driving cell %s" % DRIVER,
                "gives at that port (input_transitions.csv): %s, the other inputs %.1f to %.1f ps." % (
                    ", ".join(clock_slews), min(data), max(data)),
                "The top level must drive every input with a transition no slower than that.",
                "Outputs were characterised into 4 fF. Setup and hold arcs hold the block's derates, and",
                "clock-to-output and clock tree arcs hold none: derate this cell by 0.95 early and 1.05 late",
                "(set_timing_derate -cell_delay), and give its clocks the block's uncertainty, which it holds none of."]
            write(os.path.join(views, "bwm_%s_%s.lib" % (mode, corner)), liberty(read(stem + ".lib"), model))

            standalone = ["Stand-alone constraints " + origin,
                "mode %s, corner %s, as read from %s on the hand-off parasitics with this corner alone" % (
                    mode, corner, sdc),
                "Every -reference_pin is the register that the port budgets chose here (reference_arrivals.csv)."]
            write(os.path.join(views, "bwm_%s_%s.sdc" % (mode, corner)), constraints(read(stem + ".sdc"), standalone))
    write(os.path.join(views, "reference_arrivals.csv"), "\n".join(arrivals) + "\n")
    write(os.path.join(views, "input_transitions.csv"), "\n".join(transitions) + "\n")

    # Link the layout and parasitics in, and give each large view its digest
    for source, name in ((arguments.gds, "bwm.gds"), (arguments.spef, "bwm.spef")):
        target = os.path.join(views, name)
        if os.path.exists(target):
            os.remove(target)
        try:
            os.link(source, target)
        except OSError:
            shutil.copyfile(source, target)
    for name in ("bwm.gds", "bwm.v", "bwm.spef"):
        write(os.path.join(views, name + ".sha256"), "%s  %s\n" % (digest(os.path.join(views, name)), name))


if __name__ == "__main__":
    main()
