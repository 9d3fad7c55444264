#!/usr/bin/env python3
"""Writes a copy of a mode's constraints with an input delay on a port that the
design does not have, and prints the miss that flow/check.tcl must report.

Usage: placement_check_bad_sdc.py MODE_SDC BAD_SDC
"""

import sys

PORT = "no_such_port"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()
    text += f"\nset_input_delay 1.0 -clock hclk [get_ports {PORT}]\n"
    open(target, "w").write(text)
    print(f"check: get_ports {PORT} matches nothing")


if __name__ == "__main__":
    main()
