#!/usr/bin/env python3
"""Memory clock shares of a sign-off run against the model."""

import argparse
import re
import sys
from pathlib import Path

from memory_use import BANK_PIN, RECORD_PINS

CORE_PIN = "clk_core_i"
ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<pin>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    rates = {}
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue

        # Stop at the annotation loop that follows the pin lines
        if line.startswith("foreach"):
            break
        found = ACTIVITY_LINE.match(line)
        try:
            rate = float(found["rate"])
            float(found["duty"])
        except (TypeError, ValueError):
            errors.append(f"{path}:{number}: can't read: {line[:100]}")
            continue
        rates[found["pin"].replace("\\[", "[").replace("\\]", "]")] = rate
    return rates, errors


def read_model(path, column):
    shares = {}
    errors = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["pin"]:
            header = words
            if column not in header:
                errors.append(f"{path}:{number}: no column {column}")
                break
        elif header and words:
            if len(words) != len(header):
                errors.append(f"{path}:{number}: {len(words)} fields, the header has {len(header)}")
                continue
            try:
                shares[words[0]] = float(words[header.index(column)])
            except ValueError:
                errors.append(f"{path}:{number}: can't read {column}: {line}")
    if header is None:
        errors.append(f"{path}: no header line")
    return shares, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, or its activity.tcl")
    parser.add_argument("--model", required=True, help="memory_use.py's output")
    parser.add_argument("--column", choices=("run", "window"), default="run",
                        help="the model's share to compare with: whole run, or traffic window")
    arguments = parser.parse_args()

    activity = Path(arguments.run)
    if activity.is_dir():
        activity = activity / "activity/activity.tcl"
    for path in (activity, Path(arguments.model)):
        if not path.is_file():
            sys.exit(f"clock_share: no file {path}")
    print(f"clock_share: reading {activity}", flush=True)
    rates, errors = read_activity(activity)
    shares, model_errors = read_model(Path(arguments.model), f"{arguments.column}_share")
    errors += model_errors

    # Check that every pin is there on both sides
    pins = [BANK_PIN.format(bank, port) for bank in range(8) for port in ("rclk", "wclk")] + list(RECORD_PINS)
    for pin in [CORE_PIN] + pins:
        if pin not in rates:
            errors.append(f"{activity}: no rate for {pin}")
    for pin in pins:
        if pin not in shares:
            errors.append(f"{arguments.model}: no share for {pin}")
    if rates.get(CORE_PIN) == 0:
        errors.append(f"{activity}: {CORE_PIN} does not toggle")
    if errors:
        for error in errors:
            print(f"clock_share: {error}", file=sys.stderr)
        sys.exit(f"clock_share: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''}")

    # Print the measured share of core edges beside the model's
    core = rates[CORE_PIN]
    print(f"clock_share: {CORE_PIN} at {core:.6g} transitions/s, model column {arguments.column}_share")
    print(f"{'pin':<46} {'measured':>9} {'model':>9} {'difference':>10}")
    largest = 0.0
    for pin in pins:
        measured = rates[pin] / core
        difference = measured - shares[pin]
        largest = max(largest, abs(difference))
        print(f"{pin:<46} {measured:>9.4f} {shares[pin]:>9.4f} {difference:>+10.4f}")
    print(f"clock_share: {len(pins)} pins, largest difference {largest:.4f}")


if __name__ == "__main__":
    main()
