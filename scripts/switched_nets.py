#!/usr/bin/env python3
"""Writes the testbench include that forces the switched region's nets and watches the always-on flops."""

import argparse
import sys

import gate_netlist


def switched_group(path):
    """Members of the PD_SW group of a DEF, which also holds repair and clock buffers on VDD_SW."""
    members = set()
    inside = False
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--def", dest="layout", help="DEF whose PD_SW group joins the region")
    arguments = parser.parse_args()

    design = gate_netlist.read_verilog(arguments.netlist)
    group = switched_group(arguments.layout) if arguments.layout else set()
    unknown = sorted(group - set(design.masters))
    if unknown:
        print(f"switched nets: {len(unknown)} PD_SW members are not in the netlist, such as {unknown[0]}")
        return 1

    def switched(instance):
        return instance.startswith("u_switched.") or instance in group

    forced = sorted(net for net, (instance, _) in design.drivers.items() if switched(instance))
    by_group = sum(1 for net in forced if not design.drivers[net][0].startswith("u_switched."))
    always_on = sorted(name for name, master in design.masters.items()
                       if master.startswith("sg13g2_sdf") and not switched(name))
    sw_open = [name for name in always_on if name.startswith("u_reset_control.sw_open$")]
    if len(sw_open) != 1:
        print(f"switched nets: expected one sw_open flop, found {sw_open}")
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("// Generated from " + arguments.netlist + "\n\n")
        stream.write("task automatic force_switched();\n")
        for net in forced:
            stream.write(f"  force dut.{gate_netlist.reference(net)} = 1'bx;\n")
        stream.write("endtask\n\ntask automatic release_switched();\n")
        for net in forced:
            stream.write(f"  release dut.{gate_netlist.reference(net)};\n")
        stream.write("endtask\n\n")
        stream.write(f"localparam int ALWAYS_ON_FLOPS = {len(always_on)};\n\n")
        stream.write(f"wire [ALWAYS_ON_FLOPS-1:0] always_on_q = {{\n")
        stream.write(",\n".join(f"  dut.{gate_netlist.reference(name)}.Q" for name in always_on))
        stream.write("\n};\n\n")
        stream.write("string always_on_name [ALWAYS_ON_FLOPS] = '{\n")
        stream.write(",\n".join(f'  "{name}"' for name in always_on))
        stream.write("\n};\n\n")
        stream.write(f"wire sw_open_q = dut.{gate_netlist.reference(sw_open[0])}.Q;\n")
    print(f"switched nets: {len(forced)} nets forced ({by_group} of them driven from the PD_SW group "
          f"outside u_switched), {len(always_on)} always-on flops watched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
