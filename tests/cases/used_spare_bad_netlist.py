#!/usr/bin/env python3
"""Writes a copy of an ECO netlist with one fault of its used spare flops, and
prints the line that the check must fail with.

Usage: used_spare_bad_netlist.py CASE USED_SPARES NETLIST OUT

Cases:
  off_chain        the first used spare flop taken off its chain: the cell
                   after it on the way to scan_out takes its scan input
                   instead (scripts/scan_chains.py)
  unused_on_chain  the first unused always-on spare flop stitched in after
                   the last flop of chain 0 (scripts/scan_chains.py)
  open_output      the first used spare flop with Q left open
                   (scripts/switched_nets.py)
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402
from netlist_edit import add_pin, remove_pin, set_pin  # noqa: E402

CASES = ("off_chain", "unused_on_chain", "open_output")


# Flops of a chain, each with the pin that takes its output on the way to
# scan_out
def chain_takers(design, number):
    net = design.port_nets[f"scan_out[{number}]"]
    target = design.port_nets[f"scan_in[{number}]"]
    taker = None
    takers = {}
    while net != target:
        instance, _ = design.driver(net)
        if scan_chains.is_scan_flop(design, instance):
            takers[instance] = taker
            taker = (instance, "SCD")
        else:
            pin, _ = scan_chains.passes_through(design, instance)
            if pin is None:
                raise SystemExit(f"chain {number}: {instance} is no cell of a scan path")
            taker = (instance, pin)
        net = design.pins[instance][taker[1]]
    return takers


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in CASES:
        sys.exit(__doc__)
    case, used_list, netlist, out = sys.argv[1:]
    design = gate_netlist.read_verilog(netlist)
    used = gate_netlist.read_used_spares(used_list, design.masters)
    spare_flops = sorted(name for name in design.masters
                         if scan_chains.is_scan_flop(design, name) and scan_chains.SPARE_FLOP.search(name))
    used_flops = [name for name in spare_flops if name in used]
    with open(netlist) as stream:
        body = stream.read()

    if case == "off_chain":
        takers = {}
        for number in range(scan_chains.CHAINS):
            takers.update(chain_takers(design, number))
        flop = next((name for name in used_flops if takers.get(name)), None)
        if flop is None:
            raise SystemExit("no used spare flop with a cell after it on a chain")
        instance, pin = takers[flop]
        body = set_pin(body, instance, pin, design.pins[flop]["SCD"])
        expected = f"scan chains: 1 scan flops on no chain, such as {flop}"
    elif case == "unused_on_chain":
        flop = next((name for name in spare_flops if name not in used and not name.startswith("u_switched.")), None)
        if flop is None:
            raise SystemExit("no unused always-on spare flop")
        takers = chain_takers(design, 0)
        last = next(iter(takers))
        if takers[last] is None:
            raise SystemExit(f"{last} drives scan_out[0] with no cell between")
        instance, pin = takers[last]
        body = set_pin(body, flop, "SCD", design.pins[last]["Q"])
        body = add_pin(body, flop, "Q", f"{flop}_scan")
        body = set_pin(body, instance, pin, f"{flop}_scan")
        expected = f"scan chains: spare flop {flop} is on a chain"
    else:
        if not used_flops:
            raise SystemExit("no used spare flop")
        flop = used_flops[0]
        body = remove_pin(body, flop, "Q")
        expected = f"switched nets: used spare flop {flop} drives no net"

    with open(out, "w") as stream:
        stream.write(body)
    print(expected)


if __name__ == "__main__":
    main()
