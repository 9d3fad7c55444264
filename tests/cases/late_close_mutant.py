#!/usr/bin/env python3
"""Plants a deliberate test bug in the gated 12-bank copy: a port that mishandles a switched word refused at E4.

    late_close_mutant.py NAME [SOURCES]
    late_close_mutant.py --list

SOURCES is the copy, build/gated12/src unless given. It is edited in place, so `make gated12-sources` restores
it. --list prints each mutant with its file and the behaviour of the Interface specification that it breaks.
The texts are those of release 1.9's port.
"""

import sys

from mutant_text import plant

SOURCES = "build/gated12/src"
PORT = "rtl/ahb_port.sv"

# name: (behaviour, [(text, replacement)])
MUTANTS = {
    "alive_ignored": ("a read whose bank closes before the sample at E4 answers ERROR (Responses, Standby)",
                      [("assign live_ok = s4_switched ? (return_live & return_alive & sw_alive) : return_live;",
                        "assign live_ok = return_live;")]),
    "refused_okay": ("a read refused for its live bit never answers OKAY with wrong data (Standby)",
                     [("      respond_ok = live_ok & ~uncorrectable;\n"
                       "      respond_error = ~(live_ok & ~uncorrectable);",
                       "      respond_ok = 1'b1;\n"
                       "      respond_error = 1'b0;")]),
    "write_lost_dropped": ("a dropped buffered write sets IRQ_STATUS.write_lost (Standby)",
                           [("assign write_lost = rmw_lost | switched_lost;", "assign write_lost = 1'b0;")]),
    "error_take_lost": ("the port takes the address phase given in the second cycle of an ERROR (Transfers)",
                        [("      judge = take;", "      judge = take & ~resp;")]),
    "wait_resp_high": ("hresp high in a wait state only as the first cycle of an ERROR (Transfers)",
                       [("      hresp <= resp_next;",
                         "      hresp <= resp_next | ((state_next == READ_FLIGHT) & (state != READ_FLIGHT));")]),
    "stale_write_lost": ("write_lost only for a write that did not retire before the close (Standby)",
                         [("assign write_lost = rmw_lost | switched_lost;",
                           "assign write_lost = rmw_lost | (buffer_switched & ~sw_open);")]),
    "refused_logged": ("a refused word is neither logged nor counted (ECC)",
                       [("assign ecc_event = (current_return | rmw_return) & live_ok & (correctable | uncorrectable);",
                         "assign ecc_event = (current_return | rmw_return) & (correctable | uncorrectable);")]),
    "switched_unlogged": ("a corrected read is logged in ECC_LOG and counted in ECC_COUNT (ECC)",
                          [("assign ecc_event = (current_return | rmw_return) & live_ok & (correctable | uncorrectable);",
                            "assign ecc_event = (current_return | rmw_return) & live_ok & ~s4_switched\n"
                            "                   & (correctable | uncorrectable);")]),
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
