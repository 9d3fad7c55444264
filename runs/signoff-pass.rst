Whole sign-off from a clean checkout of 8e88c8e
===============================================

We cloned the repository at ``8e88c8e`` into an empty folder with an empty
``build/`` and ran ``make signoff SIGNOFF_FLAGS=--record``. It built the layout
from the RTL to GDS with its ECO rounds, wrote the hand-off views, ran the
sign-off with 10 cores and then the project's own checks and proofs. The run
took 20 minutes 40 seconds. The verdict was SIGNOFF PASS, with all 30 checks
passed and frozen, levels, faults and record not applicable (record because the
run wrote ``runs/signoff.csv``). Every own check and every self-test passed.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        63 of 63 items passed, 121 s
    PASS  clocks       24 of 24 items passed, 228 s
    PASS  drc          3 of 3 items passed, 847 s
    SIGNOFF PASS sram_subsystem: 30 passed; not applicable: frozen, levels, faults, record
    insertion delay: PASS, 3866 sinks, latest 2.476 ns, limit 3.000 ns
    REPAIR PROOF PASS

What changed since the clean run of 9f948ad
-------------------------------------------

- The Liberty models sort each pin's timing groups, so the committed views
  repeat (``rebuilt`` failed on arc order before).
- The RTL of ``7058a7c``: a port's urgent buffer goes ahead of its own read,
  and the transparent test claims its bank after 16 refused first reads. This
  closes the read bound of the bank under test at 23 cycles and review finding
  C1. The bench of ``cd8d451`` holds the new bounds and the byte-write stream
  case.
- Placement density 0.40 and the clock gates outside the collars at their
  registers (``f1474e4``, record Global-route overflow in the switched region).

.. list-table:: Figures of the two clean runs
   :header-rows: 1

   * - Figure
     - ``9f948ad``
     - ``8e88c8e``
   * - Setup, func slow / typical / fast (ns)
     - +0.114 / +1.957 / +2.537
     - +0.056 / +1.933 / +2.576
   * - Setup, standby slow; shift slow (ns)
     - +0.177; +3.484
     - +0.507; +3.559
   * - Hold, func slow / typical / fast (ns)
     - +0.171 / +0.133 / +0.096
     - +0.221 / +0.115 / +0.068
   * - Static IR drop, VDD / VDD_SW / VSS
     - 0.32% / 0.32% / 0.44%
     - 0.31% / 0.31% / 0.43%
   * - Insertion delay, latest sink (ns)
     - 2.573 of 3,861 sinks
     - 2.476 of 3,866 sinks
   * - Synthesized cells; placed cells; cell area (um2)
     - 27,045; 36,116; 562,558
     - 26,581; 35,696; 555,515
   * - Die (um); area (um2)
     - 2,433.12 x 1,232.28; 2,998,285
     - 2,429.76 x 1,232.28; 2,994,145
   * - Global route markers; router violations
     - 1,522; 0
     - 1,288; 0
   * - Power in the workload run (mW)
     - 105.6
     - 105.5
   * - Bench: March; slowest read of the tested bank (cycles)
     - 2,586; 22
     - 2,586; 22
   * - Coverage, lines / branches; mutants, all / control
     - 99.8% / 99.2%; 100% / 100%
     - 99.8% / 99.2%; 100% / 100%

Setup at the slow corner in func has less in hand than before (+0.056 ns
against +0.114 ns). The worst path is always on, from ``fail_select[1]`` to
``fail_row[9]`` (the fail row readout), and the ECO stage repairs to met and
no further.

What was not run or stays open
------------------------------

- The global route is still not at zero. The router clears its 1,288
  markers, and where they sit is in the record Global-route overflow in the
  switched region.
- The pipeline model's two cases with the test ran past five minutes at this
  commit, so ``make model`` was not part of this run.
- The run does not include CI's ``make ci``, which runs on landing.
