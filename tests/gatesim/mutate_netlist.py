#!/usr/bin/env python3
"""Writes a copy of a netlist with one deliberate fault, for checking that the gate-level simulations catch it."""

import argparse
import re
import sys

from scan_netlist import BUFFER, INVERTER, SCAN_FLOP, Netlist, trace_chain


def reconnect(netlist, instance, pin, net):
    statement = instance.text
    pattern = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    # An escaped name ends at white space.
    text = net + " " if net.startswith("\\") else net
    changed, count = pattern.subn(lambda match: f".{pin}({text})", statement)
    if count != 1:
        raise ValueError(f"pin {pin} of {instance.name} found {count} times")
    return {netlist.index_of[instance.name]: changed}


def flop_behind(netlist, port):
    net = port
    while True:
        source = netlist.driver.get(net)
        if source is None:
            raise ValueError(f"nothing drives {net}")
        instance, _ = source
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = instance.pins["A"]
        elif SCAN_FLOP.match(instance.master):
            return instance
        else:
            raise ValueError(f"{port} is driven through {instance.master} {instance.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", required=True, choices=["tie-si", "skip-flop", "unreset"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain, counted from scan_in")
    parser.add_argument("--output", default="reg_irq", help="control output for the unreset fault")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.fault == "unreset":
        # The flop then loads its own inverted output and never leaves X.
        flop = flop_behind(netlist, args.output)
        edit = reconnect(netlist, flop, "D", flop.pins["QN"])
        print(f"unreset: D of {flop.name} (behind {args.output}) now takes its own QN")
    else:
        flops, _ = trace_chain(netlist, args.chain)
        flop = flops[args.position]
        if args.fault == "tie-si":
            edit = reconnect(netlist, flop, "SI", "1'b0")
            print(f"tie-si: SI of flop {args.position} of chain {args.chain} ({flop.name}) tied low")
        else:
            previous = flops[args.position - 1]
            edit = reconnect(netlist, flop, "SI", previous.pins["SI"])
            print(f"skip-flop: chain {args.chain} now bypasses flop {args.position - 1} ({previous.name})")
    netlist.write(args.out, replace=edit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
