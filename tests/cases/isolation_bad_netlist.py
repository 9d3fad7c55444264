#!/usr/bin/env python3
"""Writes a copy of the netlist with one isolation clamp bypassed: its output follows its input.

    isolation_bad_netlist.py CLAMP NETLIST OUT
"""

import sys

from netlist_edit import remove_pin, set_master


def main():
    clamp = f"g_clamp[{int(sys.argv[1])}].u_clamp.u_cell"
    netlist, out = sys.argv[2:4]
    with open(netlist) as stream:
        body = stream.read()
    body = remove_pin(body, clamp, "B")
    body = set_master(body, clamp, "sg13g2_buf_1")
    with open(out, "w") as stream:
        stream.write(body)
    print(f"clamp {clamp} bypassed")


if __name__ == "__main__":
    main()
