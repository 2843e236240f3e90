#!/usr/bin/env python3
"""Pin table of the bwm block"""

import argparse
import csv
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN_X = 2.16
MARGIN_Y = 1.08
UTILIZATION = 0.51
NARROW_UTILIZATION = 0.55
EDGE_SHARE = 0.90

# Routing tracks of the pin layers (offset, pitch) in um
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
M6_TRACK = (0.016, 0.064)

SOUTH_PITCH_TRACKS = 7
NORTH_PITCH_TRACKS = 2
CORNER_KEEPOUT = 3.0


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def scan_twin(master):
    match = re.match(r"DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$", master)
    if match:
        return "SDF%s%s_ASAP7_75t_%s" % match.groups()
    return master


def read_netlist(path):
    ports = {}
    masters = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            found = declaration.match(line)
            if found:
                high = int(found.group(3)) if found.group(3) else 0
                low = int(found.group(4)) if found.group(4) else 0
                ports[found.group(5)] = (found.group(1), high, low, found.group(2) is not None)
                continue
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters.append(found.group(1))
    return ports, masters


def outline(masters, sizes):
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master in masters:
        size = sizes.get(scan_twin(master))
        if size is None:
            missing.add(master)
            continue
        if master.startswith("fake"):
            macro_area += size[0] * size[1]
        else:
            cell_area += size[0] * size[1]
    if missing:
        sys.exit("pin_table: no LEF size for %s" % ", ".join(sorted(missing)))
    core_area = (cell_area + macro_area) / UTILIZATION
    rows = round(math.sqrt(core_area / 2.0) / ROW_HEIGHT)
    sites = 10 * rows
    narrow_sites = round(sites * UTILIZATION / NARROW_UTILIZATION)
    return {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "rows": rows,
        "sites": sites,
        "narrow_sites": narrow_sites,
        "core_height": rows * ROW_HEIGHT,
        "core_width": sites * SITE_WIDTH,
        "narrow_core_width": narrow_sites * SITE_WIDTH,
        "die_height": rows * ROW_HEIGHT + 2 * MARGIN_Y,
        "die_width": sites * SITE_WIDTH + 2 * MARGIN_X,
        "narrow_die_width": narrow_sites * SITE_WIDTH + 2 * MARGIN_X,
    }


def bits(ports, name, descending=True):
    if name not in ports:
        sys.exit("pin_table: the netlist has no port %s" % name)
    direction, high, low, is_bus = ports[name]
    if not is_bus:
        return [name]
    order = range(high, low - 1, -1) if descending else range(low, high + 1)
    return ["%s[%d]" % (name, i) for i in order]


def bit(name, index):
    return "%s[%d]" % (name, index)


def track(x, grid):
    offset, pitch = grid
    return offset + round((x - offset) / pitch) * pitch


def south_pins(ports, limit):
    groups = []
    for tap in range(8):
        group = [bit("tap_valid_i", tap), bit("tap_write_i", tap)]
        group += [bit("tap_addr_i", 40 * tap + i) for i in range(39, -1, -1)]
        group += [bit("tap_id_i", 12 * tap + i) for i in range(11, -1, -1)]
        group += [bit("tap_qos_i", 4 * tap + i) for i in range(3, -1, -1)]
        group += [bit("tap_bytes_i", 8 * tap + i) for i in range(7, -1, -1)]
        group += [bit("over_limit_o", 2 * tap), bit("over_limit_o", 2 * tap + 1)]
        groups.append(group)

    # Spread what is left over between the groups
    offset, pitch = M5_TRACK
    start = track(MARGIN_X + CORNER_KEEPOUT, M5_TRACK)
    free_tracks = int((limit - pitch - start) / pitch)
    count = sum(len(group) for group in groups)
    step = min(SOUTH_PITCH_TRACKS, free_tracks // (count - 1))
    if step < 4:
        sys.exit("pin_table: the south pins do not fit at 4 tracks")
    gap = min(2 * step, (free_tracks - step * (count - 1)) // (len(groups) - 1))

    pins = []
    index = round((start - offset) / pitch)
    for number, group in enumerate(groups):
        if number:
            index += gap
        for name in group:
            pins.append((name, "south", "M5", round(offset + index * pitch, 3), 0.0))
            index += step
    return pins, step, gap


def north_pins(ports, limit, die_height):
    names = bits(ports, "sys_count_gray_i")
    for name in ["s_axi_awaddr_i", "s_axi_awvalid_i", "s_axi_awready_o",
                 "s_axi_wdata_i", "s_axi_wstrb_i", "s_axi_wvalid_i", "s_axi_wready_o",
                 "s_axi_bresp_o", "s_axi_bvalid_o", "s_axi_bready_i",
                 "s_axi_araddr_i", "s_axi_arvalid_i", "s_axi_arready_o",
                 "s_axi_rdata_o", "s_axi_rresp_o", "s_axi_rvalid_o", "s_axi_rready_i",
                 "irq_o"]:
        names += bits(ports, name)

    # End the row one pitch inside the limit, and fill it westwards
    offset, pitch = M5_TRACK
    last = int((limit - pitch - offset) / pitch)
    first = last - NORTH_PITCH_TRACKS * (len(names) - 1)
    return [(name, "north", "M5", round(offset + (first + NORTH_PITCH_TRACKS * i) * pitch, 3), round(die_height, 3))
            for i, name in enumerate(names)]


def west_pins(die_height):
    middle = die_height / 2
    layout = [("reset_sys_n_i", 12.0), ("clk_sys_i", 9.0), ("reset_axi_n_i", 6.0),
              ("clk_axi_i", 3.0), ("clk_core_i", 0.0), ("reset_core_n_i", -3.0)]
    return [(name, "west", "M4", 0.0, round(track(middle + shift, M4_TRACK), 3))
            for name, shift in layout]


def east_pins(die_height):
    names = ["scan_en_i"]
    for chain in range(16):
        names += [bit("scan_in_i", chain), bit("scan_out_o", chain)]
    spacing = die_height / (len(names) + 1)
    return [(name, "east", "M6", "", round(track(die_height - (i + 1) * spacing, M6_TRACK), 3))
            for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description="Writes the committed pin table from the netlist's area.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cell sizes and the netlist
    lef_files = glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_*.lef"))
    lef_files += [os.path.join(args.platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x64")]
    sizes = read_sizes(lef_files)
    ports, masters = read_netlist(args.netlist)
    print("pin_table: %d instances, %d ports in %s" % (len(masters), len(ports), args.netlist))

    # Size the outline
    shape = outline(masters, sizes)
    print("pin_table: cells %.1f um2 with scan twins, macros %.1f um2" % (shape["cell_area"], shape["macro_area"]))
    print("pin_table: base core %.3f x %.3f um, die %.3f x %.3f um" % (
        shape["core_width"], shape["core_height"], shape["die_width"], shape["die_height"]))
    print("pin_table: narrow core width %.3f um, die width %.3f um" % (
        shape["narrow_core_width"], shape["narrow_die_width"]))
    limit = EDGE_SHARE * shape["narrow_die_width"]
    print("pin_table: north and south pins end before x = %.3f um" % limit)

    # Lay out the edges
    south, step, gap = south_pins(ports, limit)
    print("pin_table: south pitch %d tracks (%.3f um), %d tracks between groups" % (step, step * M5_TRACK[1], gap))
    north = north_pins(ports, limit, shape["die_height"])
    print("pin_table: north pins from x = %.3f to %.3f um" % (north[0][3], north[-1][3]))
    rows = south + north + west_pins(shape["die_height"]) + east_pins(shape["die_height"])

    # Every port bit must have exactly one row
    expected = set()
    for name in ports:
        expected.update(bits(ports, name))
    placed = [row[0] for row in rows]
    if len(placed) != len(set(placed)) or set(placed) != expected:
        extra = sorted(set(placed) - expected)
        absent = sorted(expected - set(placed))
        sys.exit("pin_table: table and netlist differ, extra %s, absent %s" % (extra[:8], absent[:8]))

    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    print("pin_table: %d pins written to %s" % (len(rows), args.output))


if __name__ == "__main__":
    main()
