#!/usr/bin/env python3
"""Plants a deliberate test bug: one single-term mutant of the early read in a copy of ahb_port.

    early_read_mutant.py NAME COPY

COPY is a copy of rtl/ahb_port.sv, which is edited in place. Each mutant holds
one factor of early_candidate at 1.
"""

import sys

MUTANTS = {
    "closed_bank_open": (
        "& ~(addr_switched & ~sw_open) & ~addr_claimed;",
        "& 1'b1 & ~addr_claimed;",
    ),
    "data_phase_ignored": (
        "assign early_candidate = (state == WRITE_DATA) &",
        "assign early_candidate = 1'b1 &",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        print(f"usage: early_read_mutant.py {{{'|'.join(MUTANTS)}}} COPY", file=sys.stderr)
        return 1
    name, target = sys.argv[1:]
    old, new = MUTANTS[name]
    with open(target) as stream:
        text = stream.read()
    start = text.find("assign early_candidate =")
    statement = text[start:text.find(";", start) + 1] if start >= 0 else ""
    found = text.count(old)
    if found != 1 or old not in statement:
        print(f"{target}: the text of mutant {name} occurs {found} times, not once in early_candidate",
              file=sys.stderr)
        return 1
    with open(target, "w") as stream:
        stream.write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
