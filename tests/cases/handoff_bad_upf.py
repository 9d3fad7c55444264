#!/usr/bin/env python3
"""Writes a doctored copy of the hand-off UPF and prints the miss that
flow/handoff/readback_upf.tcl must report for it.

  supply   the primary power net of PD_SW is mistyped
  missing  the first PD_SW element that the flow inserted is left out
  extra    a netlist cell that is not in PD_SW is added to it

Usage: handoff_bad_upf.py supply|missing UPF BAD_UPF
       handoff_bad_upf.py extra UPF BAD_UPF NETLIST
"""

import re
import sys


def element_list(text, source):
    start = "create_power_domain PD_SW -elements {\n"
    first = text.find(start)
    if first < 0:
        sys.exit(f"handoff_bad_upf: no PD_SW element list in {source}")
    first += len(start)
    last = text.index("\n}\n", first) + 1
    return first, last


def main():
    arity = {"supply": 4, "missing": 4, "extra": 5}
    if len(sys.argv) < 2 or arity.get(sys.argv[1]) != len(sys.argv):
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:4]
    text = open(source).read()

    if mode == "supply":
        line = "set_domain_supply_net PD_SW -primary_power_net VDD_SW"
        if line not in text:
            sys.exit(f"handoff_bad_upf: no line '{line}' in {source}")
        open(target, "w").write(text.replace(line, line.replace("VDD_SW", "VDDSW"), 1))
        print("PD_SW primary power net VDDSW is no supply net on a power pin")
        return

    first, last = element_list(text, source)
    lines = text[first:last].splitlines(keepends=True)
    names = [line.strip().strip("{}") for line in lines]

    if mode == "missing":
        # A cell the flow inserted has no u_switched prefix
        index = next((i for i, name in enumerate(names) if not name.startswith("u_switched.")), None)
        if index is None:
            sys.exit(f"handoff_bad_upf: every PD_SW element of {source} is in u_switched")
        del lines[index]
        open(target, "w").write(text[:first] + "".join(lines) + text[last:])
        print(f"PD_AON has 1 instance on VDD_SW in the layout ({names[index]})")
        return

    # Plain names only, so that the Verilog and the layout spell them alike
    listed = set(names)
    instance = re.compile(r"^\s*sg13g2_\w+\s+([A-Za-z_]\w*)\s*\(")
    name = None
    for line in open(sys.argv[4]):
        match = instance.match(line)
        if match and match.group(1) not in listed:
            name = match.group(1)
            break
    if name is None:
        sys.exit(f"handoff_bad_upf: no plain cell name in {sys.argv[4]} outside PD_SW")
    lines.insert(0, f"    {name}\n")
    open(target, "w").write(text[:first] + "".join(lines) + text[last:])
    print(f"PD_SW has 1 instance on VDD in the layout ({name})")


if __name__ == "__main__":
    main()
