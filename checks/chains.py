#!/usr/bin/env python3
"""Scan chain structure check"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"(?:^|\.)u_\w*(?:sync|reset)\w*\.stage_1\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
MAX_SPREAD = 0.05


class Netlist:
    """Instances, ports and drivers of a flat gate-level module"""

    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        # Split the top module into statements
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        found = False
        inside = False
        statement = []
        for token in tokens:
            if token == "endmodule":
                inside = False
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            if statement[0] == "module":
                inside = statement[1] == top
                found = found or inside
            elif inside:
                self.read_statement(statement[:-1])
            statement = []
        if not found:
            raise ValueError("no module %s in %s" % (top, path))

        # Index the driver of each net
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if self.is_output(cell, pin):
                    for net in nets:
                        self.drivers[net] = (name, pin)

    @staticmethod
    def is_output(cell, pin):
        if STANDARD_CELL.search(cell):
            return pin in OUTPUT_PINS
        return pin.endswith("_out")

    @staticmethod
    def net_list(tokens):
        """Expand a connection (net, bit, constant or concatenation) into single nets"""
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
                name += "[%s]" % tokens[index + 2]
                index += 4
            else:
                index += 1
            nets.append(name)
        return nets

    def read_statement(self, words):
        kind = words[0]

        # Note each port's direction and width
        if kind in ("input", "output", "inout"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[name.lstrip("\\")] = (kind, width)

        # Treat an assignment as a wire between two nets
        elif kind == "assign":
            equal = words.index("=")
            targets = self.net_list(words[1:equal])
            sources = self.net_list(words[equal + 1:])
            for target, source in zip(targets, sources):
                self.aliases[target] = source

        # Read an instance's pin connections
        elif kind not in KEYWORDS:
            name = words[1].lstrip("\\")
            pins = {}
            body = words[words.index("(") + 1:-1]
            index = 0
            while index < len(body):
                if body[index] != ".":
                    index += 1
                    continue
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = self.net_list(body[index + 3:end])
                index = end + 1
            self.instances[name] = (kind, pins)

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def source(self, net):
        """Follow assign statements to the net that carries the value"""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def clock_port(self, net, cache):
        """Name the clock port behind a net, through buffers, inverters and clock gates"""
        start = net
        for _ in range(64):
            if net is None:
                break
            net = self.source(net)
            if net in cache:
                cache[start] = cache[net]
                return cache[net]
            port = re.sub(r"\[\d+\]$", "", net)
            if port in self.ports and self.ports[port][0] == "input":
                cache[start] = net
                return net
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            cell = self.instances[name][0]
            if CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(name, "A")
            else:
                break
        cache[start] = None
        return None


class Chain:
    """One chain in shift order, as traced back from its scan output"""

    def __init__(self, index):
        self.index = index
        self.elements = []
        self.inversions = 0
        self.fault = None

    @property
    def flops(self):
        return [element for element in self.elements if element[0] == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element[0] == "latch"]


def trace_chain(netlist, index, clocks):
    chain = Chain(index)
    net = "scan_out_o[%d]" % index
    seen = set()
    while True:

        # Stop at a loop, a constant or an input port
        net = netlist.source(net)
        if net in seen:
            chain.fault = "loop at net %s" % net
            break
        seen.add(net)
        if re.match(r"\d+'", net):
            chain.fault = "reaches the constant %s" % net
            break
        port = re.sub(r"\[\d+\]$", "", net)
        if netlist.ports.get(port, ("",))[0] == "input":
            if net != "scan_in_i[%d]" % index:
                chain.fault = "starts at %s" % net
            break
        if net not in netlist.drivers:
            chain.fault = "net %s has no driver" % net
            break

        # Step back through one flip-flop, latch, buffer or inverter
        name, pin = netlist.drivers[net]
        cell = netlist.instances[name][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            clock = netlist.clock_port(netlist.pin_net(name, "CLK"), clocks)
            chain.elements.append(("flop", name, clock))
            chain.inversions += 1
            net = netlist.pin_net(name, "SI")
        elif LATCH.match(cell) and pin == "Q":
            clock = netlist.clock_port(netlist.pin_net(name, "CLK"), clocks)
            chain.elements.append(("latch", name, clock))
            net = netlist.pin_net(name, "D")
        elif BUFFER.match(cell):
            net = netlist.pin_net(name, "A")
        elif INVERTER.match(cell):
            chain.inversions += 1
            net = netlist.pin_net(name, "A")
        else:
            chain.fault = "reaches %s (%s) at pin %s" % (name, cell, pin)
            break
        if net is None:
            chain.fault = "%s has no scan input net" % name
            break
    chain.elements.reverse()
    return chain


def trace_all(netlist, count):
    clocks = {}
    return [trace_chain(netlist, index, clocks) for index in range(count)]


def judge(name, passed, detail, results):
    print("chains: %-4s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))
    results.append((name, passed))


def check(netlist, chains, expected_count):
    results = []

    # Count the chains at the ports
    inputs = netlist.ports.get("scan_in_i", ("", 0))[1]
    outputs = netlist.ports.get("scan_out_o", ("", 0))[1]
    judge("chain count", inputs == outputs == expected_count == len(chains),
          "%d scan inputs, %d scan outputs, %d expected" % (inputs, outputs, expected_count), results)

    # Print each chain
    for chain in chains:
        domains = []
        for element in chain.flops:
            if not domains or domains[-1][0] != element[2]:
                domains.append([element[2], 0])
            domains[-1][1] += 1
        runs = ", ".join("%d on %s" % (run[1], run[0]) for run in domains)
        ending = chain.flops[-1][1] if chain.flops else "-"
        print("chains: chain %2d  %4d flip-flops, lockup latches %d, inversions %d (%s), ends on %s"
              % (chain.index, len(chain.flops), len(chain.latches), chain.inversions, runs or "empty", ending))

    # Trace every chain from its own scan input
    faults = ["chain %d %s" % (chain.index, chain.fault) for chain in chains if chain.fault]
    judge("continuity", not faults, "; ".join(faults) or "every chain runs from scan_in_i[k] to scan_out_o[k]", results)

    # Hold every scan flip-flop on exactly one chain
    all_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    on_chains = [element[1] for chain in chains for element in chain.flops]
    missing = all_flops - set(on_chains)
    repeated = len(on_chains) - len(set(on_chains))
    judge("coverage", bool(all_flops) and not missing and not repeated,
          "%d scan flip-flops, %d on chains, %d on none%s, %d on two"
          % (len(all_flops), len(set(on_chains)), len(missing),
             " (%s)" % ", ".join(sorted(missing)[:3]) if missing else "", repeated), results)

    # Balance the lengths
    lengths = [len(chain.flops) for chain in chains]
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        judge("spread", spread <= MAX_SPREAD, "%d to %d flip-flops, spread %.2f %% (limit %.0f %%)"
              % (min(lengths), max(lengths), 100 * spread, 100 * MAX_SPREAD), results)
    else:
        judge("spread", False, "a chain holds no flip-flop", results)

    # Keep each clock together, with a lockup latch of the launching clock at each change
    unknown = []
    scattered = []
    unlatched = []
    for chain in chains:
        seen = []
        previous = None
        latches = []
        for element in chain.elements:
            kind, name, clock = element
            if clock is None:
                unknown.append(name)
            if kind == "latch":
                latches.append(element)
                continue
            if previous is not None and clock != previous[2]:
                if not any(latch[2] == previous[2] for latch in latches):
                    unlatched.append("chain %d %s -> %s" % (chain.index, previous[1], name))
                if clock in seen:
                    scattered.append("chain %d %s" % (chain.index, clock))
            if clock not in seen:
                seen.append(clock)
            previous = element
            latches = []
    judge("clock tracing", not unknown, "%d elements without a clock port%s"
          % (len(unknown), " (%s)" % ", ".join(unknown[:3]) if unknown else ""), results)
    judge("clock grouping", not scattered, "; ".join(scattered) or "each clock in one run per chain", results)
    changes = sum(len(chain.latches) for chain in chains)
    judge("lockup latches", not unlatched, "; ".join(unlatched[:4]) or "%d latches, one at every change of clock"
          % changes, results)

    # End no chain on a synchronizer's first stage
    endings = ["chain %d %s" % (chain.index, chain.flops[-1][1]) for chain in chains
               if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1][1])]
    judge("chain ends", not endings, "; ".join(endings) or "no chain ends on a synchronizer's first stage", results)
    return results


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and checks their structure.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bwm")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    # Read and trace
    print("chains: reading %s" % args.netlist)
    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print("chains: FAIL, cannot read the netlist: %s" % error)
        return 1
    print("chains: %d instances, %d ports" % (len(netlist.instances), len(netlist.ports)))
    count = netlist.ports.get("scan_out_o", ("", 0))[1]
    chains = trace_all(netlist, count)

    # Judge the rules and sum up
    results = check(netlist, chains, args.chains)
    misses = [name for name, passed in results if not passed]
    lengths = [len(chain.flops) for chain in chains] or [0]
    if misses:
        print("chains: FAIL, %d of %d rules missed (%s)" % (len(misses), len(results), ", ".join(misses)))
        return 1
    print("chains: PASS, %d chains of %d to %d flip-flops, %d lockup latches"
          % (len(chains), min(lengths), max(lengths), sum(len(chain.latches) for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
