Release 1.5
===========

Release 1.5 is the 150 MHz part of release 1.4 with ECO 2, made from its spare
cells in the metal layers alone: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 9
(``ecc_overrun``) and ``ID`` revision 0x02 (run record ECO 2). Its figures were
first written by ``signoff run signoff/sram_subsystem_150_eco2.toml --record``
on the ECO layout in the working build folder, started at ``835e212`` (SIGNOFF
PASS, 32 checks, 66 min), and the rows of releases 1.2, 1.3 and 1.4 in
``runs/signoff.csv`` were kept, since their layouts did not change.

The release run then used a clean checkout of ``8305f6a``. The build half of
``make signoff`` (the same commands, by a script) ran there first, in 49 min,
while the record run was still going. The checkout was then moved forward to
``f0e3695``, which adds only the record's rows, its report excerpt and
documents, none of them an input of a layout, and ``make signoff
SIGNOFF_FLAGS=--release`` ran in it. Make found every layout up to date by the
contents of its inputs, so the run rebuilt only the hand-off views' self-tests
and read-backs, and went on to the sign-offs and own checks.

The whole run took 67 min 51 s and ended with exit 0. The rebuilt layouts
carry the bytes of the releases: release 1.2's DEF and GDS passed ``sha256sum
--check eco/eco1/start.sha256``, ECO 1 gave release 1.3's DEF (``458dc370...``),
the grade gave release 1.4's DEF and GDS (``938cb756...``, ``87cc899e...``,
``make eco2-start``), and ECO 2 gave the DEF and GDS of the recorded layout
(``a718bcf6...``, ``a3eb3f74...``). The four sign-offs ran side by side
(``signoff/reports/release-1.5-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_150: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sram_subsystem_150_eco2: 33 passed; not applicable: levels

In all four, ``record`` matched 19 of 19 figures and ``rebuilt`` 19 of 19
views. ECO 2's ``frozen`` held ports, pins, pin order, outline, placement, base
layers, logic and clock tree to the grade's final DEF, with the 7 registers and
4 tree cells of its exceptions, and its 17 faults were caught. Every own check
then passed on the four layouts with its self-test: the hand-off views against
the sign-off's figures and GDS, routed insertion delay (2.557, 2.556, 2.404 and
2.404 ns, the last with 3,868 sinks), scan shift, the four isolation runs, both
reset runs, the repair proof at three seeds, the floorplan rules, the patch
guards and net finder of ECO 2, its wiring comparison, the GDS XOR (eight layers
differ, none below Metal1), and the early-read mutant's proof and bench case.

.. list-table:: The 150 MHz part before and after ECO 2, from this run
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.383, +0.584, +3.722
     - +0.377, +0.584, +3.751
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - +0.114, +0.101, +0.114
     - +0.114, +0.102, +0.114
   * - Worst data transition, slow
     - 0.595 ns
     - 0.596 ns
   * - Power at the parallel March
     - 119.0 mW
     - 119.0 mW
   * - IR drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.43%, 0.42%, 0.59%
     - 0.43%, 0.42%, 0.59%
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 97
   * - Scan chain 2
     - 670 flops
     - 672 flops

CI (``.ci/run`` with an empty ``HOME``) passed on ``835e212`` in 18 min 46 s,
with ECO 2's model tests and bench in it.

Open
----

Neither part is signed off at the zero-overflow target of the global route
(``tb/pending``). ECO 2 routed only its changed nets, so release 1.5 keeps the
grade's 791 markers. The timing models still have no arc for the assertion of
``trstn`` and follow only the SDC's driver at data inputs: models with both were
built and read back in a working copy, but each 150 MHz hand-off then takes about
90 minutes, and release 1.5 does not carry them (integration notes, Open items).
The early-read mutant that was listed as unobservable is caught by a bench case
of its own, outside the sign-off's bench (run record Early-read mutant with the
closed-bank factor at 1). The grade's always-on rows stay within a point of the
65% allowed at placement. The spare reach along real routes is known only for
the six groups that ECO 2 took.
