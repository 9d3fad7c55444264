#!/usr/bin/env python3
"""Reads the bank count of a layout from its macros and writes it as a simulator plusarg.

Usage: bank_count.py LAYOUT [--plusargs FILE]
"""

import argparse
import re
import sys

import gate_netlist

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ALWAYS_ON_BANKS = 4
# haddr[13:10] selects the bank
MOST_BANKS = 16
BANK = re.compile(r"(?:^|\.)g_bank\[(\d+)\]\.")


def count(design):
    """The bank count and the problems that keep it from being trusted."""
    banks = {}
    problems = []
    for name, master in sorted(design.masters.items()):
        if master != MACRO:
            continue
        plain = name.replace("\\", "")
        match = BANK.search(plain)
        if match is None:
            problems.append(f"macro {plain} names no bank")
            continue
        bank = int(match.group(1))
        if bank in banks:
            problems.append(f"bank {bank} has two macros, {banks[bank]} and {plain}")
            continue
        banks[bank] = plain
        switched = plain.startswith("u_switched.")
        if switched != (bank >= ALWAYS_ON_BANKS):
            problems.append(f"bank {bank} is {'in' if switched else 'outside'} u_switched: {plain}")
    total = max(banks) + 1 if banks else 0
    missing = [bank for bank in range(total) if bank not in banks]
    if missing:
        problems.append(f"no macro of bank {missing[0]}, below bank {total - 1}")
    if not ALWAYS_ON_BANKS < total <= MOST_BANKS:
        problems.append(f"{total} banks, where the address map has room for {ALWAYS_ON_BANKS + 1} to {MOST_BANKS}")
    return total, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--plusargs", help="file of simulator plusargs to write")
    arguments = parser.parse_args()

    total, problems = count(gate_netlist.read(arguments.layout))
    for problem in problems:
        print(f"bank count: {problem}")
    if problems:
        return 1
    print(f"bank count: {total} banks, always-on banks 0 to {ALWAYS_ON_BANKS - 1}, "
          f"switched banks {ALWAYS_ON_BANKS} to {total - 1}")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+banks={total}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
