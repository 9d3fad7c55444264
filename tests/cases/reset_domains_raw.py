#!/usr/bin/env python3
"""Plants the raw resets in a copy of reset_domains_mended.v.

    reset_domains_raw.py COPY

The front-end is cleared by hresetn itself, so its output reaches the write
buffer across reset groups, and the drain reset is taken from the counter
without its register, so it is released through the counter's clear.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import mutant_text  # noqa: E402

EDITS = [
    ("    .D(request),\n    .RESET_B(reset_copy)\n", "    .D(request),\n    .RESET_B(hresetn)\n"),
    ("    .A0(drain_q),\n", "    .A0(count_low),\n"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: reset_domains_raw.py COPY", file=sys.stderr)
        return 1
    return mutant_text.plant(sys.argv[1], "raw resets", EDITS)


if __name__ == "__main__":
    sys.exit(main())
