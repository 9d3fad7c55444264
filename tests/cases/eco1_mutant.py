#!/usr/bin/env python3
"""Plants a deliberate test bug: one mutant of the ECO 1 ECC log in the patched control registers.

    eco1_mutant.py NAME [SOURCES]

SOURCES is the patched copy, build/eco1/src unless given (build/bank12/src for the 12-bank part,
which carries the patch too). The copy is edited in place, so `make eco1-sources` or
`make bank12-sources` restores it.
"""

import sys

SOURCES = "build/eco1/src"

MUTANTS = {
    "held_without_uncorrectable": (
        "assign log_held = ecc_log[31] & ecc_log[22];",
        "assign log_held = ecc_log[31];",
    ),
    "overrun_never_set": (
        "log_next[30] = ecc_log[30] | log_uncorrectable;",
        "log_next[30] = ecc_log[30];",
    ),
    "overrun_always_set": (
        "log_next[30] = ecc_log[30] | log_uncorrectable;",
        "log_next[30] = 1'b1;",
    ),
    "overrun_cpu_only": (
        "assign log_uncorrectable = (cpu_ecc_event & cpu_ecc_uncorrectable) | (dma_ecc_event & dma_ecc_uncorrectable);",
        "assign log_uncorrectable = cpu_ecc_event & cpu_ecc_uncorrectable;",
    ),
    "overrun_dma_only": (
        "assign log_uncorrectable = (cpu_ecc_event & cpu_ecc_uncorrectable) | (dma_ecc_event & dma_ecc_uncorrectable);",
        "assign log_uncorrectable = dma_ecc_event & dma_ecc_uncorrectable;",
    ),
    "overrun_without_event": (
        "assign log_uncorrectable = (cpu_ecc_event & cpu_ecc_uncorrectable) | (dma_ecc_event & dma_ecc_uncorrectable);",
        "assign log_uncorrectable = cpu_ecc_uncorrectable | dma_ecc_uncorrectable;",
    ),
    "held_fields_replaced": (
        "      log_next[23:0] = ecc_log[23:0];\n",
        "",
    ),
    "held_flags_replaced": (
        "log_next[23:0] = ecc_log[23:0];",
        "log_next[21:0] = ecc_log[21:0];",
    ),
    "clear_ignored": (
        "assign write_ecc_log = write_en & (write_word == ECC_LOG_WORD);",
        "assign write_ecc_log = 1'b0;",
    ),
    "clear_drops_event": (
        "if (!log_event) begin",
        "if (1'b1) begin",
    ),
    "clear_keeps_hold": (
        "end else if (log_held) begin",
        "end\n    if (log_held) begin",
    ),
    "gate_without_write": (
        ".enable      (log_event | write_ecc_log),",
        ".enable      (log_event),",
    ),
    "decode_wrong_word": (
        "assign write_ecc_log = write_en & (write_word == ECC_LOG_WORD);",
        "assign write_ecc_log = write_en & (write_word == ECC_COUNT_WORD);",
    ),
    "decode_without_write": (
        "assign write_ecc_log = write_en & (write_word == ECC_LOG_WORD);",
        "assign write_ecc_log = write_word == ECC_LOG_WORD;",
    ),
}


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: eco1_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    target = (sys.argv[2] if len(sys.argv) == 3 else SOURCES) + "/rtl/control_registers.sv"
    old, new = MUTANTS[sys.argv[1]]
    with open(target) as stream:
        text = stream.read()
    found = text.count(old)
    if found != 1:
        print(f"{target}: the text of mutant {sys.argv[1]} occurs {found} times, not once", file=sys.stderr)
        return 1
    with open(target, "w") as stream:
        stream.write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
