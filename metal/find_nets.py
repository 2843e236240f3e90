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

    lines = []
    for target, word in targets.items():
        if bin(word).count("1") in (0, WIDTH):
            raise SystemExit(f"find_nets: FAIL, {target} does not toggle in the random words")
        nets = sorted(net for net, net_value in values.items() if net_value == word and net in drivers)
        print(f"find_nets: {target} on {len(nets)} nets: {' '.join(nets[:8])}")
        if not nets:
            raise SystemExit(f"find_nets: FAIL, no net carries {target}")
        lines.append(f"set candidates({target}) {{{' '.join(nets)}}}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("# Written by metal/find_nets.py\n" + "\n".join(lines) + "\n")
    print(f"find_nets: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
