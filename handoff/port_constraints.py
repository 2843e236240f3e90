#!/usr/bin/env python3
"""Numeric port constraints of the block"""

import argparse
import csv
import pathlib
import re
import sys
import tkinter

# Objects that a line may name and still hold at the shell's ports
PORT_KINDS = {"port", "clock"}
GETTERS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
           "get_lib_cells": "lib_cell", "get_nets": "net"}
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
        "set_load", "set_input_delay", "set_output_delay", "set_input_transition"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
DROPPED = {"current_design", "set_max_transition", "set_max_capacitance", "set_max_fanout"}


class Constraints:
    def __init__(self):
        self.commands = []
        self.tcl = tkinter.Tcl()
        self.tcl.eval("rename unknown {}; rename source {}; rename exec {}; rename open {}")
        self.objects = []
        self.tcl.createcommand("object", self.object)
        for getter, kind in GETTERS.items():
            self.tcl.eval(f"proc {getter} {{args}} {{ lmap name [lindex $args end] {{ object {kind} $name }} }}")
        self.tcl.createcommand("record", self.record)
        for name in KEPT | EXCEPTIONS | DROPPED | {"set_timing_derate"}:
            self.tcl.eval(f"proc {name} {{args}} {{ record {name} $args }}")

    def object(self, kind, name):
        self.objects.append((kind, name))
        return f"@{len(self.objects) - 1}"

    def record(self, name, arguments):
        self.commands.append((name, list(self.tcl.splitlist(arguments))))

    def read(self, path):
        try:
            self.tcl.eval(path.read_text())
        except tkinter.TclError as error:
            sys.exit(f"port-constraints: {path}: {error}")


def objects(constraints, word):
    # Tell an object list from a plain word; a list of lists of objects counts as one list
    words, found = [word], []
    while words:
        word = words.pop(0)
        if word.startswith("@") and word[1:].isdigit():
            found.append(constraints.objects[int(word[1:])])
            continue
        try:
            parts = list(constraints.tcl.splitlist(word))
        except tkinter.TclError:
            return None
        if len(parts) < 2 and parts == [word] or not parts:
            return None
        words = parts + words
    return found


def spell(constraints, word):
    found = objects(constraints, word)
    if found is None:
        return word if word and all(c not in word for c in " {}[]$\\\"") else "{" + word + "}"
    getters = {kind: getter for getter, kind in GETTERS.items()}
    parts = [f"[{getters[kind]} {{{name}}}]" for kind, name in found]
    return parts[0] if len(parts) == 1 else "[list " + " ".join(parts) + "]"


def kinds(constraints, words):
    found = set()
    for word in words:
        for kind, _ in objects(constraints, word) or []:
            found.add(kind)
    return found


def read_arrivals(path, mode, corner):
    arrivals = {}
    with path.open(newline="") as file:
        for row in csv.DictReader(file):
            if row["mode"] == mode and row["corner"] == corner:
                arrivals[(row["clock"], row["reference_pin"])] = (float(row["early_ps"]), float(row["late_ps"]))
    if not arrivals:
        sys.exit(f"port-constraints: {path} has no arrival of mode {mode} at {corner}")
    return arrivals


def port_delay(constraints, name, words, arrivals):
    # Take the reference pin's arrival into the delay: OpenSTA launches -max inputs and captures -min outputs at
    # the late arrival, and the other two at the early one
    options, positional, at = {}, [], 0
    while at < len(words):
        word = words[at]
        if word in ("-clock", "-reference_pin"):
            options[word] = words[at + 1]
            at += 2
            continue
        if re.fullmatch(r"-[a-z_]+", word):
            options[word] = None
        else:
            positional.append(word)
        at += 1
    if len(positional) != 2:
        sys.exit(f"port-constraints: {name} {' '.join(words)}: expected a delay and ports")
    delay, ports = float(positional[0]), positional[1]
    reference = options.pop("-reference_pin", None)
    sides = [side for side in ("-max", "-min") if side in options] or ["-max", "-min"]
    if reference is None and len(sides) == 2:
        return [words]
    for side in ("-max", "-min"):
        options.pop(side, None)
    shifts = {"-max": 0.0, "-min": 0.0}
    if reference is not None:
        pins = objects(constraints, reference)
        if not pins or len(pins) != 1 or pins[0][0] != "pin":
            sys.exit(f"port-constraints: {name} names no single reference pin")
        if "-clock_fall" in options:
            sys.exit(f"port-constraints: {name} has -clock_fall and a reference pin, whose arrival is of the rising edge")
        clock = objects(constraints, options["-clock"])[0][1]
        if (clock, pins[0][1]) not in arrivals:
            sys.exit(f"port-constraints: no arrival of {clock} at {pins[0][1]}")
        early, late = arrivals[(clock, pins[0][1])]
        if name == "set_input_delay":
            shifts = {"-max": late, "-min": early}
        else:
            shifts = {"-max": -early, "-min": -late}
    result = []
    for side in sides:
        line = [f"{delay + shifts[side]:.4f}", side]
        for option, value in options.items():
            line += [option] if value is None else [option, value]
        if len(sides) == 2 and "-add_delay" not in options:
            line.append("-add_delay")
        result.append(line + [ports])
    return result


def main():
    parser = argparse.ArgumentParser(description="Turn the stand-alone constraints of one mode and corner into "
                                     "numeric constraints at the block's ports, and its derates into a file of their own.")
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--arrivals", type=pathlib.Path, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--derates", type=pathlib.Path, required=True)
    parser.add_argument("--output-load", type=float, help="load on every output in place of the stated one")
    arguments = parser.parse_args()

    constraints = Constraints()
    constraints.read(arguments.sdc)
    arrivals = read_arrivals(arguments.arrivals, arguments.mode, arguments.corner)

    lines, derates, internal, counts = [], [], [], {}
    for name, words in constraints.commands:
        counts[name] = counts.get(name, 0) + 1
        if name in DROPPED:
            continue
        if name == "set_timing_derate":
            derates.append(" ".join([name] + [spell(constraints, word) for word in words]))
            continue
        if name in EXCEPTIONS and not kinds(constraints, words) <= PORT_KINDS:
            internal.append(name)
            continue
        if name == "set_load" and arguments.output_load is not None:
            words = [f"{arguments.output_load:.4f}" if i == len(words) - 2 else word for i, word in enumerate(words)]
        for line in port_delay(constraints, name, words, arrivals) if name in ("set_input_delay", "set_output_delay") else [words]:
            found = kinds(constraints, line)
            if not found <= PORT_KINDS:
                sys.exit(f"port-constraints: {name} names {', '.join(sorted(found - PORT_KINDS))} inside the block")
            lines.append(" ".join([name] + [spell(constraints, word) for word in line]))

    for needed in ("create_clock", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load"):
        if needed not in counts:
            sys.exit(f"port-constraints: {arguments.sdc} has no {needed}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    arguments.derates.write_text("\n".join(derates) + "\n")
    print(f"port-constraints: {arguments.output.name}, {len(lines)} lines at the ports, {len(derates)} derates, "
          f"{len(internal)} exceptions inside the block left out, {len(arrivals)} reference arrivals")


if __name__ == "__main__":
    main()
