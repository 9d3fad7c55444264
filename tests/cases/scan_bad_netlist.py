#!/usr/bin/env python3
"""Writes a copy of the netlist with one scan chain broken: a cut scan input or two flops swapped.

    scan_bad_netlist.py cut CHAIN POSITION NETLIST OUT
    scan_bad_netlist.py swap CHAIN FIRST SECOND NETLIST OUT

Prints the chain and the flops that were changed.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402
from netlist_edit import set_pin  # noqa: E402


def main():
    mode = sys.argv[1]
    chain = int(sys.argv[2])
    netlist, out = sys.argv[-2:]
    design = gate_netlist.read_verilog(netlist)
    flops, _ = scan_chains.trace(design, chain)
    with open(netlist) as stream:
        body = stream.read()

    if mode == "cut":
        position = int(sys.argv[3])
        flop = flops[position]
        body = set_pin(body, flop, "SCD", "")
        print(f"chain {chain}: scan input of flop {position} ({flop}) left open")
    elif mode == "swap":
        first, second = sorted(int(value) for value in sys.argv[3:5])
        if second - first < 2 or second + 1 >= len(flops):
            raise SystemExit("swap needs two flops apart, neither of them the last")
        a, b = flops[first], flops[second]
        after_a, after_b = flops[first + 1], flops[second + 1]
        scan_input = {flop: design.pins[flop]["SCD"] for flop in (a, b, after_a, after_b)}
        body = set_pin(body, a, "SCD", scan_input[b])
        body = set_pin(body, b, "SCD", scan_input[a])
        body = set_pin(body, after_a, "SCD", scan_input[after_b])
        body = set_pin(body, after_b, "SCD", scan_input[after_a])
        clocks = [scan_chains.clock_of(design, flop) for flop in (a, b)]
        edges = ["falling" if inverted else "rising" for _, inverted in clocks]
        print(f"chain {chain}: flop {first} ({a}, {edges[0]} edge) and flop {second} ({b}, {edges[1]} edge) swapped")
    else:
        raise SystemExit(f"unknown case {mode}")

    with open(out, "w") as stream:
        stream.write(body)


if __name__ == "__main__":
    main()
