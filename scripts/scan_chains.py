#!/usr/bin/env python3
"""Traces the scan chains of a layout from scan_out back to scan_in and writes their lengths."""

import argparse
import re
import sys

import gate_netlist

CHAINS = 8
SPARE_FLOP = re.compile(r"(^|\.)spare_\d+_flop$")


def passes_through(design, instance):
    """The input pin that a buffer, delay cell, inverter or clamp passes on, and whether it inverts."""
    master = design.masters[instance]
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", False
    if master.startswith("sg13g2_inv_"):
        return "A", True
    if instance.endswith(".u_clamp.u_cell"):
        return "A", False
    return None, False


def is_scan_flop(design, instance):
    return design.masters[instance].startswith("sg13g2_sdf")


def clock_of(design, instance):
    net = design.pins[instance].get("CLK")
    inverted = False
    while net is not None:
        if net in design.inputs:
            return net, inverted
        driver = design.driver(net)
        if driver is None:
            break
        cell, _ = driver
        master = design.masters[cell]
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = design.pins[cell].get("A")
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = design.pins[cell].get("A")
        elif "lgcp" in master:
            net = design.pins[cell].get("CLK")
        else:
            break
    return None, inverted


def trace(design, number):
    net = design.port_nets.get(f"scan_out[{number}]")
    target = design.port_nets.get(f"scan_in[{number}]")
    flops = []
    inverted = False
    seen = set()
    while True:
        if net is None:
            raise ValueError(f"chain {number}: open net after {len(flops)} flops")
        if net == target:
            break
        if net in seen:
            raise ValueError(f"chain {number}: loop at net {net}")
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            raise ValueError(f"chain {number}: net {net} has no driver, {len(flops)} flops from scan_out")
        instance, _ = driver
        pin, inverts = passes_through(design, instance)
        if pin is not None:
            inverted ^= inverts
            net = design.pins[instance].get(pin)
        elif is_scan_flop(design, instance):
            flops.append(instance)
            net = design.pins[instance].get("SCD")
        else:
            raise ValueError(f"chain {number}: reached {design.masters[instance]} {instance}, "
                             f"{len(flops)} flops from scan_out")
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--plusargs", help="file of simulator plusargs to write")
    parser.add_argument("--used-spares", help="spare cells that a metal-only change wired in, one a line")
    arguments = parser.parse_args()

    design = gate_netlist.read(arguments.layout)
    used = gate_netlist.used_spares(arguments.used_spares, design.masters, "scan chains")
    failed = False
    chained = set()
    plusargs = []
    print(f"{'chain':>5} {'flops':>6} {'clock':>6} {'negedge':>8} {'inverted':>8}  first .. last")
    for number in range(CHAINS):
        try:
            flops, inverted = trace(design, number)
        except ValueError as error:
            print(f"scan chains: {error}")
            failed = True
            continue
        clocks = [clock_of(design, flop) for flop in flops]
        ports = sorted({str(port) for port, _ in clocks})
        falling = [position for position, (_, edge) in enumerate(clocks) if edge]
        chained.update(flops)
        print(f"{number:>5} {len(flops):>6} {','.join(ports):>6} {len(falling):>8} {int(inverted):>8}  "
              f"{flops[0]} .. {flops[-1]}")
        if len(ports) != 1:
            print(f"scan chains: chain {number} mixes clocks {ports}")
            failed = True
        if falling and falling != list(range(len(falling))):
            print(f"scan chains: chain {number} has falling-edge flops behind rising-edge ones "
                  f"(positions {falling[:8]})")
        plusargs += [f"+chain_length_{number}={len(flops)}", f"+chain_inverted_{number}={int(inverted)}"]

    # Spare flops wait, tied, for a metal-only change and belong on no chain.
    # A used one is a flop of the design and must be on a chain.
    scan_flops = {name for name in design.masters if is_scan_flop(design, name)}
    spares = {name for name in scan_flops if SPARE_FLOP.search(name.replace("\\", ""))}
    if arguments.used_spares:
        taken = sorted(name for name in spares if name.replace("\\", "") in used)
        spares -= set(taken)
        print(f"scan chains: {len(taken)} used spare flops taken as the design's: {', '.join(taken) or 'none'}")
    stitched_spares = sorted(spares & chained)
    print(f"scan chains: {len(spares)} spare flops, {len(stitched_spares)} of them on a chain")
    if stitched_spares:
        print(f"scan chains: spare flop {stitched_spares[0]} is on a chain")
        failed = True
    scan_flops -= spares
    unchained = sorted(scan_flops - chained)
    print(f"scan chains: {len(chained)} of {len(scan_flops)} scan flops on chains")
    if unchained:
        print(f"scan chains: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
        failed = True

    if failed:
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
