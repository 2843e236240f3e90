#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import chains as chain_check

VT_TAGS = ("L", "SL", "R")
MARGIN = 64
RESULT = re.compile(r"scan: chain (\d+) follows scan_in_i\[(\d+)\] after (\d+) shifts, parity (\d)")
MISS = re.compile(r"scan: chain (\d+) ((?:stays unknown|is known from).*)")


def write_cell_models(kit_dir, path):
    """Copy the kit's RVT models once for each threshold, with every primitive kept once"""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources or not os.path.isfile(os.path.join(kit_dir, "empty.v")):
        raise OSError("no cell models in %s" % kit_dir)
    sources.append(os.path.join(kit_dir, "empty.v"))
    primitives = {}
    cells = []
    for source in sources:
        with open(source) as lines:
            text = lines.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        cells.append(re.sub(r"^primitive\s+\w+.*?^endprimitive\b", "", text, flags=re.S | re.M))
    with open(path, "w") as output:
        for tag in VT_TAGS:
            for text in cells:
                output.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + tag))
                output.write("\n")
        for text in primitives.values():
            output.write(text + "\n")
    return len(sources)


def main():
    parser = argparse.ArgumentParser(description="Shifts a random stream through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bwm")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv"))
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} and {top} in place of the file list and top module")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    started = time.time()

    # Trace the chains for their expected lengths and parities
    print("scan: reading %s" % args.netlist)
    try:
        netlist = chain_check.Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print("scan: FAIL, cannot read the netlist: %s" % error)
        return 1
    count = netlist.ports.get("scan_out_o", ("", 0))[1]
    if count != args.chains:
        print("scan: FAIL, the netlist has %d scan outputs, %d expected" % (count, args.chains))
        return 1
    traced = chain_check.trace_all(netlist, count)
    longest = max(len(chain.flops) for chain in traced)
    cycles = longest + MARGIN
    for chain in traced:
        if chain.fault:
            print("scan: chain %d does not trace: %s" % (chain.index, chain.fault))

    # Write the cell models, top and file list
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cell_models.v")
    try:
        files = write_cell_models(args.cell_models, models)
    except OSError as error:
        print("scan: FAIL, %s" % error)
        return 1
    print("scan: cell models from %d kit files in %s" % (files, models))
    top = os.path.join(args.work, "scan_shift_top.sv")
    with open(top, "w") as output:
        output.write("module scan_shift_top;\n  scan_shift_tb #(.g_CHAINS(%d), .g_CYCLES(%d)) u_bench ();\nendmodule\n"
                     % (count, cycles))
    file_list = os.path.join(args.work, "scan_shift.f")
    inputs = [models] + args.macro_models + [args.netlist, args.bench, top]
    for path in inputs:
        if not os.path.isfile(path):
            print("scan: FAIL, missing input %s" % path)
            return 1
    with open(file_list, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in inputs) + "\n")

    # Simulate, echoing the bench's progress
    command = args.simulator.format(files=file_list, top="scan_shift_top")
    print("scan: %s" % command)
    log_path = os.path.join(args.work, "scan_shift.log")
    results = {}
    misses = {}
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan:") or "rror" in line:
                    print(line.rstrip())
                match = RESULT.search(line)
                if match:
                    results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
                miss = MISS.search(line)
                if miss:
                    misses[int(miss.group(1))] = miss.group(2)
            status = process.wait()
    except OSError as error:
        print("scan: FAIL, cannot run the simulator: %s" % error)
        return 1
    if status != 0:
        print("scan: the simulator exited with %d, see %s" % (status, log_path))

    # Compare every chain with its trace
    faults = []
    for chain in traced:
        expected = (chain.index, len(chain.flops), chain.inversions % 2)
        if chain.index in results:
            source, length, parity = results[chain.index]
            verdict = "ok" if (source, length, parity) == expected and not chain.fault else "MISMATCH"
            print("scan: chain %2d  shifted %4d, traced %4d flip-flops, parity %d (traced %d), from scan_in_i[%d]  %s"
                  % (chain.index, length, len(chain.flops), parity, expected[2], source, verdict))
            if verdict != "ok":
                faults.append(chain.index)
        else:
            print("scan: chain %2d  %s" % (chain.index, misses.get(chain.index, "no result from the bench")))
            faults.append(chain.index)

    lengths = [results[index][1] for index in results] or [0]
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 1.0
    seconds = time.time() - started
    if status != 0 or faults:
        print("scan: FAIL, %d of %d chains broken or misordered (%s), simulator status %d, %.0f s"
              % (len(faults), count, ", ".join(str(index) for index in faults) or "none", status, seconds))
        return 1
    if spread > chain_check.MAX_SPREAD:
        print("scan: FAIL, chain lengths %d to %d, spread %.2f %% over %.0f %%"
              % (min(lengths), max(lengths), 100 * spread, 100 * chain_check.MAX_SPREAD))
        return 1
    print("scan: PASS, %d chains shift %d to %d flip-flops, spread %.2f %%, %.0f s"
          % (count, min(lengths), max(lengths), 100 * spread, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
