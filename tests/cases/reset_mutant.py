#!/usr/bin/env python3
"""Plants a deliberate test bug in the gated 12-bank copy: a stuck net in the reset logic of resets/rtl.patch.

    reset_mutant.py NAME [SOURCES]
    reset_mutant.py --list

SOURCES is the copy, build/gated12/src unless given. It is edited in place, so `make gated12-sources` restores
it. --list prints each mutant with its files and the behaviour of the Interface specification that it breaks.
"""

import sys

from mutant_text import plant

SOURCES = "build/gated12/src"

# The synchronizer module is shared by every crossing, so the stuck first stage goes into a copy of it that
# only the power-good instance takes, under the same instance name.
META_HIGH = ("endmodule\n", """endmodule

module sync_2ff_meta_high (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  assign meta = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= meta;
    end
  end

endmodule
""")

# name: (behaviour, [(file, [(text, replacement)])])
MUTANTS = {
    "front_rstn_raw": ("command crossing cleared from the first edge that sees hresetn low (Resets)",
                       [("rtl/reset_control.sv",
                         [("assign front_rstn = test_mode ? hresetn : (hresetn | ~low_cycles[0]);",
                           "assign front_rstn = test_mode ? hresetn : (hresetn | ~1'b1);")])]),
    "power_good_meta_high": ("sw_open rises at the seventh edge after pwr_good_sw returns (Standby)",
                             [("rtl/sync_2ff.sv", [META_HIGH]),
                              ("rtl/reset_control.sv",
                               [("  sync_2ff u_power_good_sync (", "  sync_2ff_meta_high u_power_good_sync (")])]),
    "start_window_open": ("a start within two cycles of an accepted start refused (Commands from both sides)",
                          [("rtl/control_registers.sv",
                            [("      started <= {started[0], start_march | start_transparent};",
                              "      started <= '0;")])]),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (behaviour, edits) in MUTANTS.items():
            print(f"{name}\t{','.join(path for path, _ in edits)}\t{behaviour}")
        return 0
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: reset_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    sources = sys.argv[2] if len(sys.argv) == 3 else SOURCES
    for path, pairs in MUTANTS[sys.argv[1]][1]:
        if plant(f"{sources}/{path}", sys.argv[1], pairs):
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
