#!/usr/bin/env python3
"""Model against flat timing of the block's ports"""

import argparse
import bisect
import csv
import fnmatch
import pathlib
import re
import sys

# Bounds of the comparison
TIME_BOUND = 5.0
CAP_BOUND = 0.1
SAME_BOUND = 0.01

CLASSES = [
    ("clock", "clk_*_i"), ("tap", "tap_*"), ("over-limit", "over_limit_o*"), ("interrupt", "irq_o"),
    ("AXI4-Lite", "s_axi_*"), ("counter", "sys_count_gray_i*"), ("reset", "reset_*_n_i"),
    ("scan in", "scan_in_i*"), ("scan out", "scan_out_o*"), ("scan enable", "scan_en_i"),
]

# Quantities that are judged, each with the sign that makes a positive difference optimistic for the model
SENSE = {"setup": 1, "hold": 1, "c2o_max": -1, "c2o_min": 1, "cap": -1, "ins_min": 0, "ins_max": 0}
BOUND = {"cap": CAP_BOUND}
SLACKS = ("setup", "hold")


class CheckError(Exception):
    pass


def port_class(port):
    for name, pattern in CLASSES:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return "other"


def read_values(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    with path.open(newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["port", "quantity", "value"]:
            raise CheckError(f"{path} has no port,quantity,value header")
        for row in reader:
            text = row["value"]
            if text == "INF":
                values[(row["port"], row["quantity"])] = None
                continue
            try:
                values[(row["port"], row["quantity"])] = float(text)
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unparsed value {text!r} of {row['port']} {row['quantity']}")
    if not values:
        raise CheckError(f"{path} is empty")
    return values


def read_ports(path):
    with path.open(newline="") as file:
        ports = {row["port"]: row["direction"] for row in csv.DictReader(file)}
    if not ports:
        raise CheckError(f"{path} lists no ports")
    return ports


def matches(pattern, port):
    # A pattern is a glob of names, a bit such as s_axi_bresp_o[0], or a range of bits such as tap_addr_i[0:11]
    ranged = re.fullmatch(r"(.+)\[(\d+)(?::(\d+))?\]", pattern)
    if ranged:
        bit = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if not bit or not fnmatch.fnmatchcase(bit.group(1), ranged.group(1)):
            return False
        low, high = sorted((int(ranged.group(2)), int(ranged.group(3) or ranged.group(2))))
        return low <= int(bit.group(2)) <= high
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def read_notes(path):
    notes = []
    with path.open(newline="") as file:
        for row in csv.DictReader(file):
            if row["kind"] not in ("not checked", "pessimistic", "insertion"):
                raise CheckError(f"{path}: unknown kind {row['kind']!r}")
            notes.append(row)
    return notes


def note_for(notes, port, mode, kind):
    for note in notes:
        if note["kind"] == kind and note["mode"] in ("*", mode) and matches(note["port"], port):
            return note["cause"]
    return None


def clock_tree_tables(path):
    # Read the min and max clock tree arcs of each clock pin from the model, rising edge
    text = path.read_text()
    templates = {name: [float(v) for v in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\((\w+)\)\s*\{\s*variable_1 : input_net_transition;\s*'
                            r'index_1\("([^"]+)"\);\s*\}', text)}
    tables = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)', timing)
            if not rise:
                raise CheckError(f"{path}: no rising clock tree arc at {pin}")
            index = [float(v) for v in rise.group(2).split(",")] if rise.group(2) else templates.get(rise.group(1))
            values = [float(v) for v in rise.group(3).split(",")]
            if rise.group(1) == "scalar" and len(values) == 1:
                index, values = [0.0, 1.0], values * 2
            if index is None or len(index) != len(values):
                raise CheckError(f"{path}: unreadable clock tree table at {pin}")
            tables[(pin, kind.group(1)[:3])] = (index, values)
    return tables


def lookup(table, slew):
    index, values = table
    at = min(max(bisect.bisect_right(index, slew) - 1, 0), len(index) - 2)
    share = (slew - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def model_insertion(model, tables, clocks):
    # The model's insertion delay: the arrival at its clock pin, then its tree arc at that pin's slew
    for port in clocks:
        for side in ("min", "max"):
            arrival, slew = model.get((port, f"pin_arrival_{side}")), model.get((port, f"pin_slew_{side}"))
            if (port, side) not in tables or arrival is None or slew is None:
                raise CheckError(f"model has no {side} clock tree arc or pin timing at {port}")
            model[(port, f"ins_{side}")] = arrival + lookup(tables[(port, side)], slew)


def judge(quantity, flat, model):
    # Give the optimism of the model, or a word where one side has no path
    if flat is None and model is None:
        return "no path", None
    if flat is None or model is None:
        return "one side", None
    difference = model - flat
    return None, difference if SENSE[quantity] == 0 else SENSE[quantity] * difference


def compare(ports, flat, model, notes, mode, flat_reference=None):
    rows, counts = [], {"checked": 0, "passed": 0, "failed": 0, "not checked": 0}
    for port, direction in ports.items():
        kind = port_class(port)
        if kind == "clock":
            quantities = ["ins_min", "ins_max", "cap"]
        elif direction == "output":
            quantities = ["setup", "hold", "c2o_max", "c2o_min"]
        else:
            quantities = ["setup", "hold", "cap"]
        unchecked = note_for(notes, port, mode, "not checked")
        row = {"port": port, "class": kind, "direction": direction}
        failures, remarks, timed = [], [], False
        for quantity in quantities:
            for side, values in (("flat", flat), ("model", model)):
                if (port, quantity) not in values:
                    raise CheckError(f"no {quantity} of {port} in the {side} run")
            a, b = flat[(port, quantity)], model[(port, quantity)]
            row[f"{quantity}_flat"] = "INF" if a is None else f"{a:.3f}"
            row[f"{quantity}_model"] = "INF" if b is None else f"{b:.3f}"
            word, optimism = judge(quantity, a, b)
            row[f"{quantity}_optimism"] = word or f"{optimism:.3f}"
            if quantity in SLACKS and unchecked:
                if word is None and "no path" in unchecked:
                    failures.append(f"{quantity} timed, but the note says no path")
                continue
            if word == "no path":
                continue
            if word == "one side":
                failures.append(f"{quantity} has a path in one run only")
                continue
            timed = timed or quantity in SLACKS or kind == "clock"
            bound = BOUND.get(quantity, TIME_BOUND)
            if SENSE[quantity] == 0 and abs(optimism) > bound:
                # A note may name the missing derate, and then holds only if the flat tree without derates agrees
                cause = note_for(notes, port, mode, "insertion")
                nominal = flat.get((port, f"{quantity}_nominal"))
                row[f"{quantity}_nominal_flat"] = "" if nominal is None else f"{nominal:.3f}"
                if cause and nominal is not None and abs(b - nominal) <= bound:
                    remarks.append(f"{quantity} differs by {optimism:.1f}, by {b - nominal:.1f} from the tree "
                                   f"without derates ({cause})")
                else:
                    failures.append(f"{quantity} differs by {optimism:.1f}")
            elif optimism > bound:
                failures.append(f"{quantity} optimistic by {optimism:.1f}")
            elif optimism < -bound:
                cause = note_for(notes, port, mode, "pessimistic")
                (remarks if cause else failures).append(f"{quantity} pessimistic by {-optimism:.1f}" +
                                                        (f" ({cause})" if cause else ""))
        if failures:
            status = "FAIL"
        elif unchecked:
            status = "not checked"
            remarks.insert(0, unchecked)
        elif not timed:
            status = "FAIL"
            failures.append("no path and no note")
        else:
            status = "PASS"
        row["status"] = status
        row["remark"] = "; ".join(failures + remarks)
        counts[{"PASS": "passed", "FAIL": "failed", "not checked": "not checked"}[status]] += 1
        rows.append(row)
    counts["checked"] = counts["passed"] + counts["failed"]
    return rows, counts


def worst(rows, sign):
    # The most optimistic (sign 1) or pessimistic (sign -1) slack or clock-to-output of the checked ports
    best = None
    for row in rows:
        if row["status"] == "not checked":
            continue
        for key, text in row.items():
            if key.endswith("_optimism") and not key.startswith(("cap", "ins")):
                try:
                    value = float(text)
                except ValueError:
                    continue
                if best is None or sign * value > sign * best[0]:
                    best = (value, row["port"], key[:-len("_optimism")])
    return best


def same(ports, first, second, quantities, label, names):
    # Equal values at every port, for the constraint checks
    rows, counts = [], {"checked": 0, "passed": 0, "failed": 0, "not checked": 0}
    finite = 0
    for port in ports:
        row = {"port": port, "class": port_class(port)}
        bad = []
        for quantity, other in quantities(port):
            if (port, quantity) not in first or (port, other) not in second:
                raise CheckError(f"{label}: no {quantity} of {port}")
            a, b = first[(port, quantity)], second[(port, other)]
            row[f"{quantity}_{names[0]}"] = "INF" if a is None else f"{a:.3f}"
            row[f"{other}_{names[1]}"] = "INF" if b is None else f"{b:.3f}"
            if a is None or b is None:
                if a is not b:
                    bad.append(f"{quantity} timed in one run only")
                continue
            finite += 1
            if abs(a - b) > SAME_BOUND:
                bad.append(f"{quantity} differs by {b - a:.3f}")
        row["status"] = "FAIL" if bad else "PASS"
        row["remark"] = "; ".join(bad)
        counts["failed" if bad else "passed"] += 1
        rows.append(row)
    counts["checked"] = counts["passed"] + counts["failed"]
    if not finite:
        raise CheckError(f"{label}: no port has a finite value")
    return rows, counts


def write_table(path, rows):
    # Name and verdict first, then the quantities in a fixed order
    keys = []
    for row in rows:
        keys += [key for key in row if key not in keys]
    order = ["port", "class", "direction", "status"] + [f"{quantity}_{side}" for quantity in
                                                       ("setup", "setup_nocrpr", "hold", "hold_nocrpr", "c2o_max",
                                                        "c2o_min", "cap", "ins_min", "ins_max")
                                                       for side in ("flat", "model", "optimism", "nominal_flat",
                                                                    "signoff", "standalone", "numeric")]
    keys = [key for key in order if key in keys] + [key for key in keys if key not in order]
    with path.open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=keys, restval="")
        writer.writeheader()
        writer.writerows(rows)


def verdict(label, counts):
    result = "PASS" if counts["failed"] == 0 and counts["checked"] > 0 else "FAIL"
    return (f"handoff-check: {label}: {counts['checked']} checked, {counts['passed']} passed, "
            f"{counts['failed']} failed, {counts['not checked']} not checked {result}"), result == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Compare the model's port timing with the flat block's, and "
                                     "the stand-alone constraints with the constraints as read, for one layout.")
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the runs' values")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further contexts as MODE:CONTEXT:CORNER")
    parser.add_argument("--models", required=True, help="model path with {mode} and {corner}")
    parser.add_argument("--notes", type=pathlib.Path, required=True)
    parser.add_argument("--summary", type=pathlib.Path, required=True)
    parser.add_argument("--no-standalone", action="store_true", help="judge the model alone, for the bad inputs")
    arguments = parser.parse_args()

    lines, passed = [], True
    total = {"checked": 0, "passed": 0, "failed": 0, "not checked": 0}

    def say(line, good=True, counts=None):
        nonlocal passed
        print(line, flush=True)
        lines.append(line)
        passed = passed and good
        for key, value in (counts or {}).items():
            total[key] += value

    try:
        ports = read_ports(arguments.dir / "ports.csv")
        notes = read_notes(arguments.notes)
        contexts = [(mode, corner, corner) for mode in arguments.modes for corner in arguments.corners]
        contexts += [tuple(item.split(":")) for item in arguments.extra]
        for mode, context, corner in contexts:
            label = f"{arguments.design} {mode} {context}"
            flat = read_values(arguments.dir / f"{mode}_{context}_flat.csv")
            model = read_values(arguments.dir / f"{mode}_{context}_model.csv")
            clocks = [port for port in ports if port_class(port) == "clock"]
            model_insertion(model, clock_tree_tables(pathlib.Path(arguments.models.format(mode=mode, corner=corner))),
                            clocks)
            rows, counts = compare(ports, flat, model, notes, mode)
            write_table(arguments.dir / f"results_{mode}_{context}.csv", rows)
            line, good = verdict(f"{label} model against flat", counts)
            say(line, good, counts)
            for sign, word in ((1, "optimism"), (-1, "pessimism")):
                found = worst(rows, sign)
                if found:
                    say(f"  worst {word} {sign * found[0]:+.1f} ps at {found[1]} ({found[2]})")
            for row in rows:
                if row["status"] == "FAIL":
                    say(f"  FAIL {row['port']}: {row['remark']}")
            by_class = {}
            for row in rows:
                by_class.setdefault(row["class"], {"PASS": 0, "FAIL": 0, "not checked": 0})[row["status"]] += 1
            say("  classes: " + ", ".join(f"{name} {c['PASS']}/{c['FAIL']}/{c['not checked']}"
                                          for name, c in sorted(by_class.items())) + " (passed/failed/not checked)")

            if context != corner:
                # Show that the model's output tables follow the heavier load as the flat block does
                base_flat = read_values(arguments.dir / f"{mode}_{corner}_flat.csv")
                base_model = read_values(arguments.dir / f"{mode}_{corner}_model.csv")
                grows = [(flat[(p, "c2o_max")] - base_flat[(p, "c2o_max")], model[(p, "c2o_max")] - base_model[(p, "c2o_max")], p)
                         for p, direction in ports.items() if direction == "output" and flat[(p, "c2o_max")] is not None
                         and model[(p, "c2o_max")] is not None]
                if not grows:
                    raise CheckError(f"{label}: no output was timed at the heavier load")
                apart = max(grows, key=lambda item: abs(item[1] - item[0]))
                say(f"  clock-to-output grows with the load by {sum(g[0] for g in grows) / len(grows):.1f} ps flat and "
                    f"{sum(g[1] for g in grows) / len(grows):.1f} ps in the model on average, at most "
                    f"{apart[1] - apart[0]:+.1f} ps apart ({apart[2]})")
            if arguments.no_standalone or context != corner:
                continue
            # The stand-alone constraints against the constraints as read, and the numeric constraints against them
            signoff = read_values(arguments.dir / f"{mode}_{corner}_signoff.csv")
            standalone = read_values(arguments.dir / f"{mode}_{corner}_standalone.csv")
            rows, counts = same(ports, signoff, standalone, lambda port: [("setup", "setup"), ("hold", "hold")],
                                f"{label} stand-alone SDC", ("signoff", "standalone"))
            write_table(arguments.dir / f"standalone_{mode}_{corner}.csv", rows)
            line, good = verdict(f"{label} stand-alone SDC against the constraints as read", counts)
            say(line, good, counts)
            for row in rows:
                if row["status"] == "FAIL":
                    say(f"  FAIL {row['port']}: {row['remark']}")
            timed = [port for port in ports if port_class(port) != "clock"]
            outputs = [port for port in timed if ports[port] == "output"]

            def numeric(port):
                checks = [("setup_nocrpr", "setup"), ("hold_nocrpr", "hold")]
                return checks + ([("c2o_max", "c2o_max"), ("c2o_min", "c2o_min")] if ports[port] == "output"
                                 else [("cap", "cap")])

            rows, counts = same(timed, standalone, flat, numeric, f"{label} numeric constraints", ("standalone", "numeric"))
            write_table(arguments.dir / f"numeric_{mode}_{corner}.csv", rows)
            line, good = verdict(f"{label} flat shell with numeric constraints against the stand-alone SDC", counts)
            say(line, good, counts)
            for row in rows:
                if row["status"] == "FAIL":
                    say(f"  FAIL {row['port']}: {row['remark']}")
            credit = [(standalone[(p, q)] - standalone[(p, q + "_nocrpr")], p, q) for p in outputs for q in SLACKS
                      if standalone[(p, q)] is not None and standalone[(p, q + "_nocrpr")] is not None]
            if credit:
                most = max(credit)
                say(f"  common path credit of the reference pins, which numeric delays leave out: "
                    f"up to {most[0]:.1f} ps ({most[1]} {most[2]})")
    except CheckError as error:
        say(f"handoff-check: {arguments.design}: {error}: 0 checked, 0 passed, 1 failed, 0 not checked FAIL", False)

    say(f"handoff-check: {arguments.design} every check: {total['checked']} checked, {total['passed']} passed, "
        f"{total['failed']} failed, {total['not checked']} not checked {'PASS' if passed else 'FAIL'}", passed)
    arguments.summary.write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
