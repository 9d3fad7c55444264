#!/usr/bin/env python3
"""Copy of a netlist whose register-port state bit 1 drives nothing, so that
no net computes the write strobes any more: the finder of ECO 2's nets must
stop and name them."""

import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
pattern = r"(u_reg_port\.state\[1\]\$_DFF_PN0_\s*\(\.Q\()([^)]*)\)"
match = re.search(pattern, text)
if not match:
    sys.exit("case: no state bit 1 flop in the netlist")
text = text[:match.start()] + match.group(1) + "case_state_cut)" + text[match.end():]
open(copy, "w").write(text)
print(f"case: state bit 1 flop drives case_state_cut, not {match.group(2).strip()}")
