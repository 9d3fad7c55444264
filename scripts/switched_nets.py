#!/usr/bin/env python3
"""Writes the testbench include that forces the switched region's nets and watches the always-on state and outputs."""

import argparse
import re
import sys

import gate_netlist

# Flops, latches and the latch of a clock gate. The delay cells sg13g2_dlygate* are not latches.
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dlh|dll|s?lgcp)")
SPARE = re.compile(r"^(u_switched\.)?spare_\d+_flop$")


def output_pins(paths):
    """Output pins of every LEF macro, by master."""
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    pins.setdefault(master, set())
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin and words[1] in ("OUTPUT", "INOUT"):
                    pins[master].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, master):
                    pin = None
    return pins


def supply_connections(path):
    """Instances that the DEF joins to each power net, by net."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
    members = {}
    for record in re.split(r"\n\s*- ", section.group(0))[1:]:
        connections = record.split("+")[0]
        instances = members.setdefault(record.split()[0], set())
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance != "PIN":
                instances.add(instance.replace("\\[", "[").replace("\\]", "]"))
    return members


def switched_group(path):
    """Members of the PD_SW group of a DEF, which also holds repair and clock buffers on VDD_SW."""
    members = set()
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.replace("\\[", "[").replace("\\]", "]").split()
            if words[:1] == ["GROUPS"]:
                inside = True
                continue
            if words[:2] == ["END", "GROUPS"]:
                break
            if not inside or not words:
                continue
            if words[0] == "-":
                current = words[1]
                words = words[2:]
            if "+" in words:
                words = words[:words.index("+")]
            if current == "PD_SW":
                members.update(word for word in words if word != ";")
    return members


def vector(stream, name, references):
    stream.write(f"wire [{len(references) - 1}:0] {name} = {{\n")
    stream.write(",\n".join(f"  {reference}" for reference in references))
    stream.write("\n};\n\n")


def names(stream, name, items):
    stream.write(f"string {name} [{len(items)}] = '{{\n")
    stream.write(",\n".join(f'  "{item}"' for item in items))
    stream.write("\n};\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the VDD_SW supply connections")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--used-spares", help="spare cells that a metal-only change wired in, one a line")
    arguments = parser.parse_args()

    design = gate_netlist.read_verilog(arguments.netlist)
    used = gate_netlist.used_spares(arguments.used_spares, design.masters, "switched nets")
    pins = output_pins(arguments.lef)

    # The region is every instance on VDD_SW, and the hierarchy and the fence must agree with it
    supplies = supply_connections(arguments.layout)
    switched = supplies.get("VDD_SW", set()) & set(design.masters)
    powered = supplies.get("VDD", set()) & set(design.masters)
    group = switched_group(arguments.layout)
    problems = []
    if "*" in supplies.get("VDD_SW", set()) | supplies.get("VDD", set()):
        problems.append("a power net joins its instances by wildcard, so the region can't be read")
    both = switched & powered
    if both:
        problems.append(f"{len(both)} instances on both VDD and VDD_SW, such as {min(both)}")
    unsupplied = set(design.masters) - switched - powered
    if unsupplied:
        problems.append(f"{len(unsupplied)} instances on neither supply, such as {min(unsupplied)}")
    misplaced = {name for name in design.masters if name.startswith("u_switched.")} - switched
    if misplaced:
        problems.append(f"{len(misplaced)} instances of u_switched not on VDD_SW, such as {min(misplaced)}")
    outside = (group & set(design.masters)) - switched
    if outside:
        problems.append(f"{len(outside)} PD_SW members not on VDD_SW, such as {min(outside)}")
    unknown = sorted(master for master in set(design.masters.values()) if master not in pins)
    if unknown:
        problems.append(f"no LEF for {', '.join(unknown)}")
    for problem in problems:
        print(f"switched nets: {problem}")
    if problems:
        return 1

    # Every net on an output pin of a switched instance, macro data outputs included
    forced = set()
    for instance in switched:
        for pin, net in design.pins[instance].items():
            if pin in pins[design.masters[instance]] and net:
                forced.add(net)
    forced = sorted(forced - design.inputs)
    beside = [net for net in forced if design.driver(net) is None or design.driver(net)[0] not in switched]
    if beside:
        print(f"switched nets: {len(beside)} forced nets have a driver off VDD_SW, such as {beside[0]}")
        return 1
    macro_outputs = sum(1 for net in forced if design.driver(net)[1].startswith("A_DOUT"))

    # Spare flops wait for a metal-only change with Q open and take no part.
    # A used one is watched like any always-on flop, so its Q must drive a net.
    spares = sorted(name for name, master in design.masters.items()
                    if SEQUENTIAL.match(master) and SPARE.match(name.replace("\\", "")))
    taken = [name for name in spares if name.replace("\\", "") in used]
    spares = [name for name in spares if name not in taken]
    open_spares = [name for name in spares if design.pins[name].get("Q")]
    if open_spares:
        print(f"switched nets: spare flop {open_spares[0]} drives a net")
        return 1
    idle = [name for name in taken if not design.pins[name].get("Q")]
    if idle:
        print(f"switched nets: used spare flop {idle[0]} drives no net")
        return 1
    if arguments.used_spares:
        print(f"switched nets: {len(taken)} used spare flops watched with the always-on flops: "
              f"{', '.join(taken) or 'none'}")
    sequential = sorted(name for name, master in design.masters.items()
                        if SEQUENTIAL.match(master) and name not in switched and name not in spares)
    flops = [name for name in sequential if "Q" in design.pins[name]]
    gates = [name for name in sequential if "GCLK" in design.pins[name]]
    if len(flops) + len(gates) != len(sequential):
        print(f"switched nets: always-on state elements without Q or GCLK: {set(sequential) - set(flops) - set(gates)}")
        return 1
    sw_open = [name for name in flops if name.startswith("u_reset_control.sw_open$")]
    if len(sw_open) != 1:
        print(f"switched nets: expected one sw_open flop, found {sw_open}")
        return 1
    ports = sorted(design.outputs)

    with open(arguments.output, "w") as stream:
        stream.write("// Generated by scripts/switched_nets.py from " + arguments.netlist + "\n\n")
        stream.write("task automatic force_switched();\n")
        for net in forced:
            stream.write(f"  force dut.{gate_netlist.reference(net)} = 1'bx;\n")
        stream.write("endtask\n\ntask automatic release_switched();\n")
        for net in forced:
            stream.write(f"  release dut.{gate_netlist.reference(net)};\n")
        stream.write("endtask\n\n")
        stream.write(f"localparam int ALWAYS_ON_FLOPS = {len(flops)};\n")
        stream.write(f"localparam int ALWAYS_ON_GATES = {len(gates)};\n")
        stream.write(f"localparam int OUTPUT_PORTS = {len(ports)};\n\n")
        vector(stream, "always_on_q", [f"dut.{gate_netlist.reference(name)}.Q" for name in flops])
        names(stream, "always_on_name", flops)
        vector(stream, "always_on_gclk", [f"dut.{gate_netlist.reference(name)}.GCLK" for name in gates])
        names(stream, "always_on_gate_name", gates)
        vector(stream, "output_q", [f"dut.{gate_netlist.reference(name)}" for name in ports])
        names(stream, "output_name", ports)
        stream.write(f"wire sw_open_q = dut.{gate_netlist.reference(sw_open[0])}.Q;\n")
    print(f"switched nets: {len(switched)} instances on VDD_SW, {len(forced)} nets forced ({macro_outputs} macro "
          f"data outputs), {len(flops)} always-on flops, {len(gates)} always-on clock gates and {len(ports)} "
          f"output bits watched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
