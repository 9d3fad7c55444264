#!/usr/bin/env python3
"""Writes a copy of the netlist in which the flop behind one output port, or the flop of
one register named by its instance, has its reset tied off. A register that clears
through its data input takes its own output there instead.

    reset_bad_netlist.py PORT|REGISTER NETLIST OUT
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import gate_netlist  # noqa: E402
from netlist_edit import set_pin  # noqa: E402


def main():
    port, netlist, out = sys.argv[1:4]
    design = gate_netlist.read_verilog(netlist)
    registers = [name for name in design.pins if name.split("$")[0] == port and "RESET_B" in design.pins[name]]
    if registers and tied_high(design, design.pins[registers[0]]["RESET_B"]):
        return hold_value(netlist, out, port, registers[0], design.pins[registers[0]]["Q"])
    if registers:
        return tie_reset(netlist, out, port, registers[0])
    net = port
    while True:
        driver = design.driver(net)
        if driver is None:
            raise SystemExit(f"{port} has no flop behind it")
        instance, _ = driver
        if "RESET_B" in design.pins[instance]:
            break
        if not design.masters[instance].startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            raise SystemExit(f"{port} is driven by {design.masters[instance]} {instance}")
        net = design.pins[instance]["A"]
    tie_reset(netlist, out, port, instance)


def tied_high(design, net):
    if net in ("1'b1", "1'h1"):
        return True
    driver = design.driver(net)
    return driver is not None and design.masters[driver[0]].startswith("sg13g2_tiehi")


def hold_value(netlist, out, name, instance, q_net):
    """A register cleared through its data input: it takes its own output instead, so it keeps its power-up value."""
    with open(netlist) as stream:
        body = stream.read()
    body = set_pin(body, instance, "D", q_net)
    with open(out, "w") as stream:
        stream.write(body)
    print(f"{name}: data input of flop {instance} tied to its own output")


def tie_reset(netlist, out, name, instance):
    with open(netlist) as stream:
        body = stream.read()
    body = set_pin(body, instance, "RESET_B", "1'b1")
    with open(out, "w") as stream:
        stream.write(body)
    print(f"{name}: reset of flop {instance} tied high")


if __name__ == "__main__":
    main()
