#!/usr/bin/env python3
"""Scan chain tracing and netlist preparation for the gate-level simulations."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 32
CLOCK_DOMAINS = {"clk_core": 0, "clk_reg": 1}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_\w+$")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
DECLARATION = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Instance:
    def __init__(self, master, name, pins, text):
        self.master = master
        self.name = name
        self.pins = pins
        self.text = text


def read_name(text, at):
    """Reads one identifier or net expression from text[at:], returning (name, end)."""
    if text[at] == "\\":
        end = at
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[at:end], end
    if text[at] == "{":
        depth = 0
        end = at
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    return text[at:end + 1], end + 1
            elif text[end] == "\\":
                _, end = read_name(text, end)
                continue
            end += 1
    end = at
    while end < len(text) and not text[end].isspace() and text[end] not in "(),;":
        end += 1
    return text[at:end], end


def skip_space(text, at):
    while at < len(text) and text[at].isspace():
        at += 1
    return at


def parse_instance(statement):
    at = skip_space(statement, 0)
    master, at = read_name(statement, at)
    if master in DECLARATION or not master:
        return None
    at = skip_space(statement, at)
    name, at = read_name(statement, at)
    at = skip_space(statement, at)
    if at >= len(statement) or statement[at] != "(":
        return None
    pins = {}
    while True:
        at = statement.find(".", at)
        if at < 0:
            break
        pin, at = read_name(statement, at + 1)
        at = skip_space(statement, at)
        if statement[at] != "(":
            raise ValueError(f"unexpected text after pin {pin} of {name}")
        at = skip_space(statement, at + 1)
        if statement[at] == ")":
            pins[pin] = None
            at += 1
            continue
        net, at = read_name(statement, at)
        at = skip_space(statement, at)
        if statement[at] != ")":
            raise ValueError(f"unexpected text in the connection of {name}.{pin}")
        pins[pin] = net
        at += 1
    return Instance(master, name, pins, statement)


def split_statements(text):
    """Splits a netlist into statements at semicolons outside escaped names and comments."""
    statements = []
    start = 0
    at = 0
    special = re.compile(r"[\\;/]")
    while True:
        found = special.search(text, at)
        if found is None:
            break
        at = found.start()
        if text[at] == "\\":
            space = re.compile(r"\s").search(text, at)
            at = len(text) if space is None else space.start()
        elif text.startswith("//", at):
            at = text.find("\n", at)
            at = len(text) if at < 0 else at
        elif text.startswith("/*", at):
            at = text.find("*/", at) + 2
        elif text[at] == ";":
            statements.append(text[start:at + 1])
            start = at + 1
            at += 1
        else:
            at += 1
    return statements, text[start:]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.statements, self.tail = split_statements(text)
        self.instances = []
        self.index_of = {}
        for index, statement in enumerate(self.statements):
            instance = parse_instance(statement)
            if instance is not None:
                self.instances.append(instance)
                self.index_of[instance.name] = index
        self.driver = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if net is not None and output_pin(instance.master, pin):
                    self.driver[net] = (instance, pin)
        self.by_name = {instance.name: instance for instance in self.instances}

    def write(self, path, drop=None, replace=None):
        replace = replace or {}
        with open(path, "w") as out:
            for index, statement in enumerate(self.statements):
                if index in replace:
                    out.write(replace[index])
                    continue
                if drop is not None and drop(index):
                    continue
                out.write(statement)
            out.write(self.tail)


def output_pin(master, pin):
    if master.startswith("fakeram"):
        return pin == "rd_out"
    return pin in {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def trace_clock(netlist, net, cache):
    """Follows a clock net back through buffers, inverters and clock gates to its port."""
    start = net
    seen = set()
    while net not in cache:
        if net in seen:
            raise ValueError(f"clock loop at {net}")
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            cache[net] = net
            break
        instance, _ = source
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = instance.pins["A"]
        elif CLOCK_GATE.match(instance.master):
            net = instance.pins["CLK"]
        else:
            cache[net] = f"{instance.master} {instance.name}"
            break
    root = cache[net]
    for visited in seen:
        cache[visited] = root
    cache[start] = root
    return root


def trace_chain(netlist, chain):
    """Walks from scan_out[chain] back to scan_in[chain]; returns (flops, parity)."""
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != target:
        if net in seen:
            raise ValueError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise ValueError(f"chain {chain}: path from scan_out[{chain}] stops at net {net}, which no cell drives")
        instance, pin = source
        master = instance.master
        if BUFFER.match(master):
            net = instance.pins["A"]
        elif INVERTER.match(master):
            inversions += 1
            net = instance.pins["A"]
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = instance.pins.get("SI")
            if net is None:
                raise ValueError(f"chain {chain}: SI of {instance.name} is unconnected")
        elif FALLING_SCAN_FLOP.match(master):
            raise ValueError(f"chain {chain}: falling-edge scan flop {instance.name} is not modelled")
        else:
            raise ValueError(f"chain {chain}: path from scan_out[{chain}] reaches {master} {instance.name} pin {pin}")
    flops.reverse()
    return flops, inversions % 2


def trace_all(netlist):
    chains = []
    problems = []
    clock_cache = {}
    for chain in range(CHAIN_COUNT):
        try:
            flops, parity = trace_chain(netlist, chain)
        except ValueError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        roots = {trace_clock(netlist, flop.pins["CLK"], clock_cache) for flop in flops}
        if not flops:
            problems.append(f"chain {chain}: no flops between scan_in[{chain}] and scan_out[{chain}]")
        elif len(roots) != 1 or next(iter(roots)) not in CLOCK_DOMAINS:
            problems.append(f"chain {chain}: flops clocked from {', '.join(sorted(roots))}")
        chains.append({"flops": flops, "parity": parity, "clock": next(iter(roots)) if roots else ""})
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the prepared netlist and chain table")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(args.netlist)

    # PHYSICAL-ONLY CELLS
    dropped = {netlist.index_of[i.name] for i in netlist.instances if PHYSICAL_ONLY.match(i.master)}
    netlist.write(out / "netlist.v", drop=lambda index: index in dropped)
    print(f"netlist: {len(netlist.instances)} instances, {len(dropped)} taps, fillers and decaps left out")

    # CHAINS
    chains, problems = trace_all(netlist)
    stitched = set()
    with open(out / "chains.hex", "w") as table, open(out / "chains.txt", "w") as report:
        report.write("chain  clock     flops  parity  first flop\n")
        for number, chain in enumerate(chains):
            if chain is None or not chain["flops"]:
                table.write("00000000\n")
                continue
            length = len(chain["flops"])
            domain = CLOCK_DOMAINS.get(chain["clock"], 3)
            table.write(f"{(domain << 17) | (chain['parity'] << 16) | length:08x}\n")
            report.write(f"{number:5d}  {chain['clock']:8s}  {length:5d}  {chain['parity']:6d}  {chain['flops'][0].name}\n")
            stitched.update(flop.name for flop in chain["flops"])

    scan_flops = [i.name for i in netlist.instances if SCAN_FLOP.match(i.master)]
    loose = [name for name in scan_flops if name not in stitched]
    print(f"chains: {sum(1 for c in chains if c)} of {CHAIN_COUNT} traced, {len(stitched)} of {len(scan_flops)} scan flops on them")
    for name in loose[:20]:
        problems.append(f"scan flop {name} is on no chain")
    if len(loose) > 20:
        problems.append(f"{len(loose) - 20} more scan flops are on no chain")

    print((out / "chains.txt").read_text(), end="")
    for problem in problems:
        print(f"TRACE FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
