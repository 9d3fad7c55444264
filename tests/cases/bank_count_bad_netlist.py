#!/usr/bin/env python3
"""Writes a copy of the netlist without the macro of one bank.

    bank_count_bad_netlist.py BANK NETLIST OUT
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import gate_netlist  # noqa: E402


def main():
    bank = int(sys.argv[1])
    netlist, out = sys.argv[2:4]
    design = gate_netlist.read_verilog(netlist)
    macros = [name for name, master in design.masters.items()
              if master.startswith("RM_IHPSG13_") and f"g_bank[{bank}]." in name]
    if len(macros) != 1:
        raise SystemExit(f"expected one macro of bank {bank}, found {macros}")
    with open(netlist) as stream:
        body = stream.read()
    instance = re.compile(r"^\s*\S+\s+" + re.escape(gate_netlist.reference(macros[0])) + r"\s*\(.*?\);\n",
                          re.M | re.S)
    body, removed = instance.subn("", body, count=1)
    if removed != 1:
        raise SystemExit(f"{macros[0]} is not written as expected")
    with open(out, "w") as stream:
        stream.write(body)
    print(f"macro {macros[0]} removed")


if __name__ == "__main__":
    main()
