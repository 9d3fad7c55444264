#!/usr/bin/env python3
"""Plants a deliberate test bug: one mutant of the ECO 2 overrun interrupt in the patched control registers.

    eco2_mutant.py NAME [SOURCES]

SOURCES is the patched copy, build/eco2/src unless given (build/bank12/src for the 12-bank part,
which carries the patch too). The copy is edited in place, so `make eco2-sources` or
`make bank12-sources` restores it.
"""

import sys

from mutant_text import plant

SOURCES = "build/eco2/src"

OVERRUN_SET = "irq_set[ECC_OVERRUN] = log_enable & log_next[30] & ~ecc_log[30];"
STATUS_WRITE = "irq_status <= (irq_status & ~write_data[9:0]) | irq_set;"

# Each mutant is a list of (text, replacement) pairs, and every text must occur once.
MUTANTS = {
    "overrun_never_set": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = 1'b0;"),
    ],
    "overrun_while_set": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = log_enable & log_next[30];"),
    ],
    "overrun_any_log_edge": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = log_enable & ~ecc_log[30];"),
    ],
    "overrun_without_hold": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = log_enable & log_uncorrectable & ~ecc_log[30];"),
    ],
    "overrun_over_clear": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = log_held & log_uncorrectable & ~ecc_log[30];"),
    ],
    "overrun_level": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = ecc_log[30];"),
    ],
    # the set term registered once more, so that the bit comes one edge late
    "overrun_one_edge_late": [
        (OVERRUN_SET, "irq_set[ECC_OVERRUN] = overrun_late;"),
        ("  // Interrupts\n",
         "  logic overrun_late;\n"
         "  always_ff @(posedge clk or negedge rst_n)\n"
         "    if (!rst_n) overrun_late <= 1'b0;\n"
         "    else overrun_late <= log_enable & log_next[30] & ~ecc_log[30];\n\n"
         "  // Interrupts\n"),
    ],
    "overrun_not_cleared": [
        (STATUS_WRITE, "irq_status <= (irq_status & ~{1'b0, write_data[8:0]}) | irq_set;"),
    ],
    "overrun_cleared_by_any_write": [
        (STATUS_WRITE, "irq_status <= (irq_status & ~{1'b1, write_data[8:0]}) | irq_set;"),
    ],
    "overrun_lost_at_clear": [
        (STATUS_WRITE, "irq_status <= (irq_status & ~write_data[9:0]) | {1'b0, irq_set[8:0]};"),
    ],
    "clear_wins": [
        (STATUS_WRITE, "irq_status <= (irq_status | irq_set) & ~write_data[9:0];"),
    ],
    "enable_not_written": [
        ("irq_enable <= write_data[9:0];", "irq_enable <= {1'b0, write_data[8:0]};"),
    ],
    "irq_without_overrun": [
        ("irq <= |(irq_status & irq_enable);", "irq <= |(irq_status[8:0] & irq_enable[8:0]);"),
    ],
    "status_read_without_overrun": [
        ("IRQ_STATUS_WORD: read_data = {22'b0, irq_status};",
         "IRQ_STATUS_WORD: read_data = {23'b0, irq_status[8:0]};"),
    ],
    "enable_read_without_overrun": [
        ("IRQ_ENABLE_WORD: read_data = {22'b0, irq_enable};",
         "IRQ_ENABLE_WORD: read_data = {23'b0, irq_enable[8:0]};"),
    ],
    "id_revision_01": [
        ("{16'h4D42, 8'(NUM_BANKS), 8'h02}", "{16'h4D42, 8'(NUM_BANKS), 8'h01}"),
    ],
    "gate_without_write": [
        ("assign log_enable = log_event | write_ecc_log;", "assign log_enable = log_event;"),
    ],
}


# The same register in a copy whose registers clear synchronously (the clock-gated part)
SYNCHRONOUS_LATE = [
    (OVERRUN_SET, "irq_set[ECC_OVERRUN] = overrun_late;"),
    ("  // Interrupts\n",
     "  logic overrun_late;\n"
     "  always_ff @(posedge clk)\n"
     "    if (front_clear) overrun_late <= 1'b0;\n"
     "    else overrun_late <= log_enable & log_next[30] & ~ecc_log[30];\n\n"
     "  // Interrupts\n"),
]


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: eco2_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    target = (sys.argv[2] if len(sys.argv) == 3 else SOURCES) + "/rtl/control_registers.sv"
    pairs = MUTANTS[sys.argv[1]]
    with open(target) as stream:
        synchronous = "input  logic                    front_clear," in stream.read()
    if sys.argv[1] == "overrun_one_edge_late" and synchronous:
        pairs = SYNCHRONOUS_LATE
    return plant(target, sys.argv[1], pairs)


if __name__ == "__main__":
    sys.exit(main())
