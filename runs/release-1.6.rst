Release 1.6
===========

Release 1.6 adds the 12-bank part at 133 MHz, with the function of release 1.5
laid out afresh in an outline of its own (run record 12-bank part), and signs
off every part under the constraints' new checks of ``trstn`` (Plan, Clocks,
resets and modes). Its figures were first written by ``signoff run
signoff/sram_subsystem_12bank.toml --record`` with every check but ``rebuilt``
on the 12-bank layout in the working build folder (29 checks passed, the goals
open on the listed die area, 93 min), and the exceptions figures of the four
14-bank configurations, which the new checks change, by ``signoff run ...
--only exceptions --record`` on each of their layouts. Their other rows in
``runs/signoff.csv`` were kept, since their layouts did not change.

The release run used a clean checkout. The layout half of ``make signoff`` (the
same commands, by a script) ran at ``514914c`` in 11 min 41 s, and the hand-off
half at ``9d61ed8`` in 34 min, while the last documents and the record were
still being written. In that half ECO 1's hand-off stopped once, because it and
ECO 2's hand-off wrote the stamp of ECO 1's sources at the same time, and it was
run again alone. The views of all five parts were copied from that checkout into
the repository. The checkout was then moved forward to ``d21b1ce``, which adds
those views, the record's rows, its excerpt and documents, none of them an input
of a layout or a hand-off, and ``make signoff SIGNOFF_FLAGS=--release`` ran in
it. Make found every layout and hand-off up to date by the contents of its
inputs and went on to the sign-offs and own checks.

The rebuilt layouts carry the bytes of the releases: release 1.2's DEF and GDS
passed ``sha256sum --check eco/eco1/start.sha256``, ECO 1 gave release 1.3's DEF
(``458dc370...``), the grade gave release 1.4's DEF and GDS (``938cb756...``,
``87cc899e...``, ``make eco2-start``), ECO 2 gave release 1.5's DEF and GDS
(``a718bcf6...``, ``a3eb3f74...``), and the 12-bank part gave the DEF and GDS of
its record run (``83d0f422...``, ``48a2f6aa...``). The five sign-offs ran side by
side (``signoff/reports/release-1.6-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_150: 32 passed; not applicable: levels, faults
    SIGNOFF FAIL sram_subsystem_150_eco2 (not signed off): 32 passed; failed: faults; not applicable: levels
    SIGNOFF FAIL sram_subsystem_12bank (not signed off): 31 passed; failed: goals; not applicable: frozen, levels

In all five, ``record`` matched 19 of 19 figures and ``rebuilt`` 19 of 19 views.
ECO 2's faults check stopped on 10 of its 17 mutants because the machine's disk
filled while the sign-off copied the project for each fault (``No space left on
device``); the other 7 were caught. After old build folders were removed, the
same command, ``signoff run signoff/sram_subsystem_150_eco2.toml --release``,
ran again in the same checkout into a folder of its own:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  faults       17 of 17 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sram_subsystem_150_eco2: 33 passed; not applicable: levels

It took 42 min 13 s, and every check passed as in the first run, the faults
included.

The 12-bank configuration fails only its die-area goal under ``--release``,
which admits no open item: 2.772 mm2 against the limit of 2.6 mm2, which
misstates the requirement, since the 12-bank netlist gives 2.616 mm2 even at
the 52% starting utilization (Plan, 12-bank part, Die and core). The row stays in
``tb/pending``, and every other check of the part passed, its 32 faults among
them.

Every own check then passed on the five layouts with its self-test: the hand-off
views against the sign-off's figures and GDS, routed insertion delay (2.557,
2.556, 2.404, 2.404 and 2.298 ns, the last with 3,518 sinks), scan shift, the
four isolation runs, both reset runs (``ID`` 0x4D420C02 on the 12-bank part),
the repair proof at three seeds, the floorplan rules, the supply taps of the
12-bank part, the patch guards and net finder of ECO 2, its wiring comparison,
the GDS XOR, and the early-read mutant's proof and bench case. ``make signoff``
ended with exit 2, from the two failed verdicts above, after 77 min 12 s.

.. list-table:: Sign-off figures of this run
   :header-rows: 1

   * - Part
     - Setup at slow, func, standby, shift (ns)
     - Hold at fast, func, standby, shift (ns)
     - Power (mW)
     - IR drop, VDD, VDD_SW, VSS
   * - Release 1.2
     - +0.772, +0.882, +3.261
     - +0.069, +0.071, +0.069
     - 106.0
     - 0.30, 0.30, 0.45%
   * - Release 1.3
     - +0.770, +0.882, +3.261
     - +0.069, +0.071, +0.069
     - 105.6
     - 0.30, 0.30, 0.44%
   * - Release 1.4
     - +0.383, +0.584, +3.578
     - +0.114, +0.101, +0.114
     - 119.0
     - 0.43, 0.42, 0.59%
   * - Release 1.5
     - +0.377, +0.584, +3.548
     - +0.114, +0.102, +0.114
     - 119.0
     - 0.43, 0.42, 0.59%
   * - 12-bank part
     - +0.525, +0.671, +2.554
     - +0.076, +0.076, +0.076
     - 93.5
     - 0.31, 0.27, 0.45%

The setup in ``shift`` fell on every 14-bank part, because its worst path is
now the recovery of ``trstn`` at a TAP flop, which the old bound did not time
against ``tck``. Nothing else moved on those layouts.

