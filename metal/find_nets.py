#!/usr/bin/env python3
"""Nets of the spare-cell layout that carry the BLOCK_ID word's read select"""

import argparse
import glob
import gzip
import random
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
WIDTH = 512


def read_functions(lib_dir):
    functions = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_TT_nldm_*.lib*") + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*")
    if not files:
        raise SystemExit(f"find_nets: FAIL, no Liberty files in {lib_dir}")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    return functions


def read_netlist(path):
    instances = {}
    drivers = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not instances:
        raise SystemExit(f"find_nets: FAIL, no cells read from {path}")
    return instances, drivers


def main():
    parser = argparse.ArgumentParser(description="Find, by random simulation, the nets that carry the complement "
                                     "of 'a valid request to the block words' and of 'block word 0' in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    functions = read_functions(arguments.lib_dir)
    instances, drivers = read_netlist(arguments.netlist)
    print(f"find_nets: {len(instances)} cells, {len(functions)} cell functions")

    # Give every register output a random word, the address bits mostly zero, so that the decodes toggle
    generator = random.Random(2)
    mask = (1 << WIDTH) - 1
    values = {}
    registers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(("SDF", "DFF")):
            registers[name.replace("\\", "")] = pins["QN"]
            word = generator.getrandbits(WIDTH)
            if "u_axi.request_addr_o" in name:
                for _ in range(3):
                    word |= generator.getrandbits(WIDTH)
            values[pins["QN"]] = word

    def value(net):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        function = None
        if driver is not None:
            cell, pins = instances[driver[0]]
            if not cell.startswith(("SDF", "DFF", "ICG", "DLL", "fake")):
                function = functions.get(cell, {}).get(driver[1])
        if function is None:
            values[net] = generator.getrandbits(WIDTH)
            return values[net]
        inputs = {pin: value(other) for pin, other in pins.items() if pin not in OUTPUTS}
        values[net] = eval(function, {"v": inputs}) & mask
        return values[net]

    for net in list(drivers):
        value(net)

    def register(name):
        net = registers.get(name)
        if net is None:
            raise SystemExit(f"find_nets: FAIL, no register {name}")
        return values[net]

    # Form the complements of the two selects from the request registers' inverted outputs
    address_zero_high = mask
    for bit in range(6, 16):
        address_zero_high &= register(f"u_axi.request_addr_o[{bit}]$_SDFF_PP0_")
    word_zero = mask
    for bit in range(2, 6):
        word_zero &= register(f"u_axi.request_addr_o[{bit}]$_SDFF_PP0_")
    valid = ~register("u_axi.request_valid_o$_SDFF_PP0_") & mask
    targets = {"valid_block_n": ~(valid & address_zero_high) & mask, "word0_n": ~word_zero & mask}

    # List the register outputs that a net depends on, through combinational cells
    def support(net, seen):
        if net in seen:
            return seen[net]
        driver = drivers.get(net)
        if driver is None:
            found = {net}
        else:
            cell, pins = instances[driver[0]]
            if cell.startswith(("SDF", "DFF", "ICG", "DLL", "fake")) or cell not in functions:
                found = {net}
            else:
                found = set()
                for pin, other in pins.items():
                    if pin not in OUTPUTS:
                        found |= support(other, seen)
        seen[net] = found
        return found

    # Prove a candidate over every pattern of the signals that it depends on, the select's own inputs among
    # them: each signal carries a word whose bit p is its value in pattern p
    def exhaustive(net, inputs, target):
        inputs = sorted(inputs)
        patterns = 1 << len(inputs)
        full = (1 << patterns) - 1
        words = {}
        for index, name in enumerate(inputs):
            word = 0
            for pattern in range(patterns):
                if pattern >> index & 1:
                    word |= 1 << pattern
            words[name] = word
        cache = dict(words)

        def evaluate(other):
            if other in cache:
                return cache[other]
            cell, pins = instances[drivers[other][0]]
            function = functions[cell][drivers[other][1]]
            arguments = {pin: evaluate(wire) for pin, wire in pins.items() if pin not in OUTPUTS}
            cache[other] = eval(function, {"v": arguments}) & full
            return cache[other]

        return evaluate(net) == target(words, full)

    address = {bit: registers[f"u_axi.request_addr_o[{bit}]$_SDFF_PP0_"] for bit in range(2, 16)}
    valid_net = registers["u_axi.request_valid_o$_SDFF_PP0_"]

    def valid_block_n(words, full):
        word = ~words[valid_net] & full
        for bit in range(6, 16):
            word &= words[address[bit]]
        return ~word & full

    def word0_n(words, full):
        word = full
        for bit in range(2, 6):
            word &= words[address[bit]]
        return ~word & full

    allowed = {"valid_block_n": ({valid_net} | {address[bit] for bit in range(6, 16)}, valid_block_n),
               "word0_n": ({address[bit] for bit in range(2, 6)}, word0_n)}

    lines = []
    seen = {}
    for target, word in targets.items():
        if bin(word).count("1") in (0, WIDTH):
            raise SystemExit(f"find_nets: FAIL, {target} does not toggle in the random words")
        nets = sorted(net for net, net_value in values.items() if net_value == word and net in drivers)
        print(f"find_nets: {target} matches {len(nets)} nets in the random words: {' '.join(nets[:8])}")
        inputs, function = allowed[target]
        proven = []
        for net in nets:
            depends = support(net, seen)
            if len(depends) > 18:
                print(f"find_nets: {net} depends on {len(depends)} signals, too many to prove, dropped")
            elif not exhaustive(net, depends | inputs, function):
                print(f"find_nets: {net} differs from {target} in some pattern of its {len(depends | inputs)} inputs, dropped")
            else:
                print(f"find_nets: {net} equals {target} in all {1 << len(depends | inputs)} patterns of its inputs")
                proven.append(net)
        if not proven:
            raise SystemExit(f"find_nets: FAIL, no net is proven to carry {target}")
        lines.append(f"set candidates({target}) {{{' '.join(proven)}}}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("# Written by metal/find_nets.py\n" + "\n".join(lines) + "\n")
    print(f"find_nets: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
