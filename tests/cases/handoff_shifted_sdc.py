#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC with the setup delay of cpu_haddr[0] 0.05 ns
later, and prints the port that the comparison with the project's constraints
must name.

Usage: handoff_shifted_sdc.py SDC BAD_SDC
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    pattern = r"^set_input_delay (\S+) (-clock \[get_clocks \{hclk\}\] -max .*\[get_ports \{cpu_haddr\[0\]\}\])$"
    line = re.search(pattern, text, re.M)
    if not line:
        sys.exit("handoff_shifted_sdc: no setup delay of cpu_haddr[0]")
    shifted = f"set_input_delay {float(line.group(1)) + 0.05:.4f} {line.group(2)}"
    open(target, "w").write(text.replace(line.group(0), shifted, 1))
    print("cpu_haddr[0] setup")


if __name__ == "__main__":
    main()
