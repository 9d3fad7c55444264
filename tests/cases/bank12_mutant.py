#!/usr/bin/env python3
"""Plants a deliberate test bug: one mutant that holds only where NUM_BANKS is below 14, in the 12-bank copy.

    bank12_mutant.py NAME [SOURCES]

SOURCES is the copy, build/bank12/src unless given. It is edited in place, so `make bank12-sources` restores it.
"""

import sys

from mutant_text import plant

SOURCES = "build/bank12/src"

# Each mutant names its file and a list of (text, replacement) pairs, and every text must occur once
MUTANTS = {
    # the port's range check and its map of closed banks both taken for 14
    # banks, so that banks 12 and 13 decode as populated
    "decode_fourteen_banks": ("rtl/ahb_port.sv", [
        ("assign new_invalid = (int'(haddr[13:10]) >= NUM_BANKS)",
         "assign new_invalid = (int'(haddr[13:10]) >= 14)"),
        ("assign closed_map = {{(16 - NUM_BANKS){1'b1}}, bank_closed};",
         "assign closed_map = {2'b11, {(14 - NUM_BANKS){1'b0}}, bank_closed};"),
    ]),
    # ID gives 14 banks whatever the bank count
    "id_fourteen_banks": ("rtl/control_registers.sv", [
        ("{16'h4D42, 8'(NUM_BANKS), 8'h02}", "{16'h4D42, 8'd14, 8'h02}"),
    ]),
}


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: bank12_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    path, pairs = MUTANTS[sys.argv[1]]
    target = (sys.argv[2] if len(sys.argv) == 3 else SOURCES) + "/" + path
    return plant(target, sys.argv[1], pairs)


if __name__ == "__main__":
    sys.exit(main())
