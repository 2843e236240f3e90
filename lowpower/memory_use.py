#!/usr/bin/env python3
"""Memory clock use on the workload run."""

import argparse
import json
import re
import sys
from pathlib import Path

BANK_PIN = "gen_tile[{}].u_tile.u_bank.u_ram.u_macro.{}"
RECORD_PINS = ("u_records.u_stamp_ram.u_macro.clk", "u_records.u_sums_ram.u_macro.clk")


def say(text):
    print(f"memory_use: {text}", file=sys.stderr, flush=True)


class Bank:
    """One accumulator bank under the release 2.3 rules, fed one drain per edge."""

    def __init__(self):
        self.last_bucket = [0, 0]
        self.valid = [False] * 64
        self.pending = None
        self.forward_address = 0
        self.reads = []
        self.writes = []

    def drain(self, edge, monitor, bucket, size, requests):
        place = monitor % 2
        address = place << 5 | bucket
        first = bucket != self.last_bucket[place]
        empty = size == 0 and requests == 0
        performed = first or not empty
        forward = address == self.forward_address

        # Use the read for a stale word or for a performed update that does not forward
        if self.valid[address] and (first or (performed and not forward)):
            self.reads.append(edge + 1)

        # Write the update before unless this drain takes it over; the write lands at this drain's read edge
        if self.pending is not None:
            pending_edge, pending_address = self.pending
            if not (performed and address == pending_address):
                self.writes.append(pending_edge)
                self.valid[pending_address] = True
        self.pending = (edge + 2, address) if performed else None
        if performed:
            self.forward_address = address
        self.last_bucket[place] = bucket


class Bench:
    """Core edge times of the testbench, in ps, as the simulator runs them."""

    def __init__(self, bench_file, period_ns):
        text = Path(bench_file).read_text()

        def constant(name):
            found = re.search(rf"localparam\s+\w+\s+{name}\s*=\s*([0-9.]+)\s*;", text)
            if not found:
                sys.exit(f"memory_use: no {name} in {bench_file}")
            return float(found[1])

        # Round each half period to the bench's 1 ps precision, as the simulator does
        self.half = round(period_ns / 2 * 1000)
        self.drive = round(constant("c_DRIVE_DELAY") * 1000)
        core_reset = int(constant("c_CORE_RESET_CYCLES"))
        sys_reset = int(constant("c_SYS_RESET_CYCLES"))

        # Follow bench_reset: 2 x 16 core edges, then up to 5 system periods, then 4 edges more
        start = self.drive
        edge = 2 * core_reset - 1
        while self.time(edge) < start + 10000 * (sys_reset + 1):
            edge += 1
        edge += 4
        self.release = self.time(edge) + self.drive

        # Count from the third edge after the release, when both synchronizer stages are out of reset
        self.first_edge = edge + 3
        self.reset_edges = list(range(1, self.first_edge))

    def time(self, edge):
        return self.half * (2 * edge + 1)

    def model_time(self, edge):
        return self.time(edge + self.first_edge)

    def transitions(self, edges, start, end):
        """Count the rises and falls of a clock open at these bench edges within (start, end]."""
        count = 0
        for edge in edges:
            rise = self.time(edge)
            count += start < rise <= end
            count += start < rise + self.half <= end
        return count


def read_case(path):
    lines = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            lines.append((number, words))
    return lines


def replay(model_module, case_lines, last_edge):
    """Run the case through the model and feed every drain to the banks."""
    model = model_module.Bwm()
    banks = [Bank() for _ in range(model_module.BANKS)]
    record_writes = []
    record_reads = []
    traffic = []
    errors = []
    records = None

    def step(edge_records=None, expected=None):
        if model.edge + 1 in model.writer_due:
            record_writes.append(model.edge + 1)
        over = model.step(edge_records)
        for bank, drain in zip(banks, model.pending[model.edge + 2]):
            bank.drain(model.edge, *drain)
        if expected is not None and expected != "-" and over != int(expected, 16):
            errors.append(f"edge {model.edge}: over-limit {over:04X}, the case expects {expected}")

    def read(number, address, expected=None, mask=None):
        address &= 0xFFFC
        is_record = (model_module.RECORD_BASE <= address
                     < model_module.RECORD_BASE + 16 * model_module.MONITORS * model_module.RECORD_SLOTS)
        if is_record and address >> 2 & 3 == 0:
            record_reads.append(model.edge + 1)
        data, _ = model.read(address)
        if expected is not None and data & mask != expected & mask:
            errors.append(f"line {number}: RD {address:04X} gives {data:08X}, the case expects {expected:08X}")

    # Let every AXI command take one edge, which keeps each word-0 read on an edge of its own. The bench's
    # transfers take longer, but only the record memories see where they fall.
    for number, words in case_lines:
        command = words[0]
        if command == "WR":
            model.write(int(words[1], 16), int(words[2], 16), int(words[3], 16))
            step()
        elif command == "RD":
            read(number, int(words[1], 16), int(words[2], 16), int(words[3], 16))
            step()
        elif command == "FIG":
            read(number, int(words[2], 16))
            step()
        elif command == "AT":
            if model.edge > int(words[1]):
                errors.append(f"line {number}: AT {words[1]} comes after edge {model.edge}")
            while model.edge < int(words[1]):
                step()
        elif command == "TAP":
            records = [model_module.Record.unpack(int(word, 16)) for word in words[1:1 + model_module.TAPS]]
            if any(record.valid for record in records):
                traffic.append(model.edge + 1)
            step(records, words[-1])
        elif command == "REPEAT":
            for _ in range(int(words[1])):
                if any(record.valid for record in records):
                    traffic.append(model.edge + 1)
                step(records, words[2])
        elif command == "IDLE":
            for _ in range(int(words[1])):
                step()
        elif command == "END":
            break
        else:
            sys.exit(f"memory_use: line {number}: unknown command {command}")

    # Run on to the bench's last edge, as the ticks go on after the case's last command
    if model.edge > last_edge:
        sys.exit(f"memory_use: the case reaches edge {model.edge}, past the run's last edge {last_edge}")
    while model.edge < last_edge:
        step()
    return banks, record_writes, record_reads, traffic, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/lowpower/src", help="the revision's tree, with model/, tb/ and tests/")
    parser.add_argument("--case", help="case file (default: SOURCE/tests/cases/workload.txt)")
    parser.add_argument("--report", help="report.json of a whole-run sign-off, for workload_ns")
    parser.add_argument("--run-ns", type=float, help="length of the bench run in ns, instead of --report")
    parser.add_argument("--period-ns", type=float, default=0.8333, help="the bench's +period_ns")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    case = Path(arguments.case or source / "tests/cases/workload.txt")
    if arguments.run_ns is None and arguments.report is None:
        sys.exit("memory_use: give --report or --run-ns for the length of the run")
    run_ns = arguments.run_ns
    if run_ns is None:
        report = json.loads(Path(arguments.report).read_text())

        # Refuse a window run, whose workload_ns is the window's length
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        if any(note.startswith("activity is counted from") for note in notes):
            sys.exit(f"memory_use: {arguments.report} is a run on a window; give a whole-run report")
        run_ns = report["figures"]["workload_ns"]
        say(f"run length {run_ns} ns from {arguments.report}")

    # Import the tree's own model
    sys.path.insert(0, str(source / "model"))
    import bwm_model

    # Place the model's edges on the bench's time axis
    bench = Bench(source / "tb/bwm_tb.sv", arguments.period_ns)
    run_end = round(run_ns * 1000)
    last_bench_edge = (run_end // bench.half - 1) // 2
    last_edge = last_bench_edge - bench.first_edge
    say(f"bench period {2 * bench.half} ps, reset released at {bench.release / 1000:.3f} ns, "
        f"model edge 0 is bench edge {bench.first_edge}, last edge {last_edge}")

    say(f"replaying {case}")
    banks, record_writes, record_reads, traffic, errors = replay(bwm_model, read_case(case), last_edge)
    for error in errors[:10]:
        say(error)
    if errors:
        sys.exit(f"memory_use: {len(errors)} disagreements between the model and the case")
    if not traffic:
        sys.exit(f"memory_use: no valid tap record in {case}")
    say("replay agrees with every over-limit word and read of the case")

    # Take the window from the first to the last cycle with a valid tap record, as the bench drives them
    window_start = bench.model_time(traffic[0] - 1) + bench.drive
    window_end = bench.model_time(traffic[-1]) + bench.drive
    spans = {"run": (0, run_end), "window": (window_start, window_end)}
    every_edge = range(0, last_bench_edge + 1)
    core = {name: bench.transitions(every_edge, *span) for name, span in spans.items()}

    # Gather the open edges of each pin, model edges moved onto bench edges
    shift = bench.first_edge
    record_edges = sorted(record_writes + record_reads)
    uses = []
    for number, bank in enumerate(banks):
        uses.append((BANK_PIN.format(number, "rclk"), "read", bank.reads))
        uses.append((BANK_PIN.format(number, "wclk"), "write", bank.writes))
    for pin in RECORD_PINS:
        uses.append((pin, "record", record_edges))

    # Print the run, the window and one row per pin
    print(f"run {0:.3f} {run_end / 1000:.3f} ns, {len(every_edge)} core edges, period {2 * bench.half / 1000:.3f} ns, "
          f"reset released at {bench.release / 1000:.3f} ns")
    print(f"window {window_start / 1000:.3f} {window_end / 1000:.3f} ns, model edges {traffic[0]} to {traffic[-1]}, "
          f"{len(traffic)} cycles with a valid tap record")
    print(f"records {len(record_writes)} written, {len(record_reads)} word-0 reads")
    print(f"{'pin':<46} {'access':<7} {'run_cycles':>10} {'reset':>6} {'run_share':>9} "
          f"{'window_cycles':>13} {'window_share':>12}")
    for pin, access, edges in uses:
        opened = [edge + shift for edge in edges if edge + shift <= last_bench_edge]

        # Count every edge of the core reset as open, edge 0 included, though its gate enable is unknown
        reset = [0] + bench.reset_edges
        shares = {name: bench.transitions(reset + opened, *span) / core[name] for name, span in spans.items()}
        window = sum(window_start < bench.time(edge) <= window_end for edge in opened)
        print(f"{pin:<46} {access:<7} {len(opened):>10} {len(reset):>6} {shares['run']:>9.4f} "
              f"{window:>13} {shares['window']:>12.4f}")
    say(f"{len(uses)} pins, {core['run']} core transitions in the run and {core['window']} in the window")


if __name__ == "__main__":
    main()
