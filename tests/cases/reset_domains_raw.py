#!/usr/bin/env python3
"""Plants the raw resets in a copy of reset_domains_mended.v.

    reset_domains_raw.py COPY

The front-end is cleared by hresetn itself, so its output reaches the write
buffer across reset groups, the drain reset is taken from the counter
without its register, so it is released through the counter's clear, and
hreadyout takes the clamped alive flag besides its own sample of it.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import mutant_text  # noqa: E402

EDITS = [
    ("    .D(request),\n    .RESET_B(reset_copy)\n", "    .D(request),\n    .RESET_B(hresetn)\n"),
    ("    .A0(drain_q),\n", "    .A0(count_low),\n"),
    ("  wire alive_sample;\n", "  wire alive_sample;\n  wire ready_next;\n"),
    ("  sg13g2_dfrbpq_1 \\u_port.hreadyout  (\n    .Q(ready),\n    .CLK(hclk),\n    .D(request),\n",
     "  sg13g2_and2_1 u_ready_alive (\n    .X(ready_next),\n    .A(request),\n    .B(alive_clamped)\n  );\n"
     "  sg13g2_dfrbpq_1 \\u_port.hreadyout  (\n    .Q(ready),\n    .CLK(hclk),\n    .D(ready_next),\n"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: reset_domains_raw.py COPY", file=sys.stderr)
        return 1
    return mutant_text.plant(sys.argv[1], "raw resets", EDITS)


if __name__ == "__main__":
    sys.exit(main())
