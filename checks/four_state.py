#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="Runs the RTL from unknown state through its resets and looks for "
                                                 "unknown control outputs.")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and memory models")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "bwm_xcheck_tb.sv"))
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} and {top} in place of the file list and top module")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    started = time.time()

    # Write the file list
    inputs = args.sources + [args.bench]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("xcheck: FAIL, missing input %s" % ", ".join(missing))
        return 1
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "four_state.f")
    with open(file_list, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in inputs) + "\n")
    print("xcheck: %d sources in %s" % (len(inputs), file_list))

    # Simulate, echoing the bench's progress
    command = args.simulator.format(files=file_list, top="bwm_xcheck_tb")
    print("xcheck: %s" % command)
    log_path = os.path.join(args.work, "four_state.log")
    verdict = None
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("xcheck:") or "rror" in line:
                    print(line.rstrip())
                if line.startswith(("xcheck: PASS", "xcheck: FAIL")):
                    verdict = line.split(",")[0].split()[-1]
            status = process.wait()
    except OSError as error:
        print("xcheck: FAIL, cannot run the simulator: %s" % error)
        return 1

    # Pass only on the bench's own pass and a clean exit
    seconds = time.time() - started
    if verdict == "PASS" and status == 0:
        print("xcheck: PASS, four-state run clean, %.0f s" % seconds)
        return 0
    print("xcheck: FAIL, bench verdict %s, simulator status %d, see %s" % (verdict or "missing", status, log_path))
    return 1


if __name__ == "__main__":
    sys.exit(main())
