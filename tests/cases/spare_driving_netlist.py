#!/usr/bin/env python3
"""Copies a layout netlist with the first always-on spare flop's Q driving a net of its own.

Usage: spare_driving_netlist.py NETLIST OUTPUT
"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
match = re.search(r"sg13g2_sdfrbpq_1 (spare_\d+_flop) \(\.CLK\(", text)
if not match:
    sys.exit(f"spare_driving_netlist: no always-on spare flop in {sys.argv[1]}")
flop = match.group(1)
start = match.end() - len(".CLK(")
text = text[:start] + f".Q({flop}_out),\n    " + text[start:]
open(sys.argv[2], "w").write(text)
print(f"case: {flop} drives {flop}_out", file=sys.stderr)
