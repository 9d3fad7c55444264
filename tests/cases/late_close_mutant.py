#!/usr/bin/env python3
"""Plants a deliberate test bug in the gated 12-bank copy: a port that mishandles a switched word refused late.

    late_close_mutant.py NAME [SOURCES]
    late_close_mutant.py --list

SOURCES is the copy, build/gated12/src unless given. It is edited in place, so `make gated12-sources` restores
it. --list prints each mutant with its file and the behaviour of the Interface specification that it breaks.
The texts are those of release 1.10's port.
"""

import sys

from mutant_text import plant

SOURCES = "build/gated12/src"
PORT = "rtl/ahb_port.sv"

# The E4 refusal of a word with its live bit low is backed by the refusal in C5, since the alive sample is
# low whenever the live bit was. Faults of the E4 refusal alone pass the cases, so the mutants break the C5
# refusal and its outputs. With iso_en closing every clamp, switched_lost drops a merged write in the same
# cycle as the late drop, so only the cases that clear the alive flag an edge before sw_open_q falls catch
# the late drop mutants.

# name: (behaviour, [(text, replacement)])
MUTANTS = {
    "alive_ignored": ("a read whose bank closes before the sample at E4 answers ERROR (Responses, Standby)",
                      [("    alive_sample <= sw_alive;", "    alive_sample <= 1'b1;")]),
    "late_refusal_ignored": ("a read that E4 accepted with the alive sample low answers ERROR in C5 (Standby)",
                             [("assign late_error = switched_answer & ~alive_sample;", "assign late_error = 1'b0;"),
                              ("assign bus_late_error = bus_answer & ~alive_sample;",
                               "assign bus_late_error = 1'b0;")]),
    "bus_alive_ignored": ("a read refused in C5 never answers OKAY (Responses, Standby)",
                          [("assign bus_late_error = bus_answer & ~alive_sample;",
                            "assign bus_late_error = 1'b0;")]),
    "front_alive_ignored": ("the second cycle of a read refused in C5 is ERROR too (Transfers, Standby)",
                            [("assign late_error = switched_answer & ~alive_sample;",
                              "assign late_error = 1'b0;")]),
    "merge_always_dropped": ("a read-modify-write whose bank stays open is written back (Standby)",
                             [("assign late_lost = switched_merge & ~alive_sample & buffer_valid;",
                               "assign late_lost = switched_merge & buffer_valid;")]),
    "write_lost_dropped": ("a dropped buffered write sets IRQ_STATUS.write_lost (Standby)",
                           [("assign write_lost = rmw_lost | late_lost | switched_lost;",
                             "assign write_lost = 1'b0;")]),
    "error_take_lost": ("the port takes the address phase given in the second cycle of an ERROR (Transfers)",
                        [("      judge = take;", "      judge = take & ~resp;")]),
    "wait_resp_high": ("hresp high in a wait state only as the first cycle of an ERROR (Transfers)",
                       [("      bus_resp <= resp_next;",
                         "      bus_resp <= resp_next | ((state_next == READ_FLIGHT) & (state != READ_FLIGHT));")]),
    "stale_write_lost": ("write_lost only for a write that did not retire before the close (Standby)",
                         [("assign write_lost = rmw_lost | late_lost | switched_lost;",
                           "assign write_lost = rmw_lost | late_lost | (buffer_switched & ~sw_open);")]),
    "late_refused_logged": ("a word refused in C5 is neither logged nor counted (ECC)",
                            [("assign ecc_event = event_valid & ~(event_switched & ~alive_sample);",
                              "assign ecc_event = event_valid;")]),
    "switched_unlogged": ("a corrected read is logged in ECC_LOG and counted in ECC_COUNT (ECC)",
                          [("assign ecc_event = event_valid & ~(event_switched & ~alive_sample);",
                            "assign ecc_event = event_valid & ~event_switched;")]),
    "late_drop_unreported": ("a merged write dropped at E5 for a low alive sample sets IRQ_STATUS.write_lost (Standby)",
                             [("assign write_lost = rmw_lost | late_lost | switched_lost;",
                               "assign write_lost = rmw_lost | switched_lost;")]),
    "late_drop_missing": ("a read-modify-write accepted at E4 with the alive sample low drops its merged write at E5 "
                          "(Standby)",
                          [("assign late_lost = switched_merge & ~alive_sample & buffer_valid;",
                            "assign late_lost = 1'b0;")]),
    "bus_answer_unreset": ("at once at hresetn the ports hold hreadyout high with OKAY (Resets)",
                           [("      bus_answer <= 1'b0;\n", ""),
                            ("      bus_answer <= answer_now;\n    end\n  end\n",
                             "    end\n  end\n\n  always_ff @(posedge clk) begin\n"
                             "    bus_answer <= answer_now;\n  end\n")]),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (behaviour, _) in MUTANTS.items():
            print(f"{name}\t{PORT}\t{behaviour}")
        return 0
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in MUTANTS:
        print(f"usage: late_close_mutant.py {{{'|'.join(MUTANTS)}}} [SOURCES]", file=sys.stderr)
        return 1
    sources = sys.argv[2] if len(sys.argv) == 3 else SOURCES
    return plant(f"{sources}/{PORT}", sys.argv[1], MUTANTS[sys.argv[1]][1])


if __name__ == "__main__":
    sys.exit(main())
