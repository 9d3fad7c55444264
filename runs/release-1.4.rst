Release 1.4
===========

Release 1.4 is the 150 MHz part of the block: release 1.3's function laid out
afresh at 6.667 ns in release 1.2's footprint, with spare groups (run record 150
MHz speed grade). Its figures were first written by ``signoff run
signoff/sram_subsystem_150.toml --record`` on the grade's final layout in
``build/grade150`` of ``7cbabcc`` (SIGNOFF PASS, 31 checks, 47 min 16 s), and
the rows of releases 1.2 and 1.3 in ``runs/signoff.csv`` were kept, since their
layouts did not change. Then ``make signoff SIGNOFF_FLAGS=--release`` ran in a
clean checkout of ``9f65a96``, in 95 min 58 s, and ended with exit 0.

The run built release 1.2 and the grade side by side. ``sha256sum --check
eco/eco1/start.sha256`` found release 1.2's DEF and GDS equal to those of the
release (``38db8355...``, ``770af572...``), so the constraints and flow of the
grade left the 133 MHz part as it was. ECO 1 built on it gave the DEF and GDS of
release 1.3 (``458dc370...``, ``9b339e71...``), and the grade gave the DEF and
GDS of the recorded layout (``938cb756...``, ``87cc899e...``). The three
sign-offs then ran side by side (``signoff/reports/release-1.4-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_150: 32 passed; not applicable: levels, faults

In all three, ``record`` matched 19 of 19 figures and ``rebuilt`` 19 of 19
views. The grade's ``frozen`` held its ports, pins, pin order and outline to
release 1.2's final DEF. After the sign-offs every own check passed on the three
layouts, side by side: the hand-off views against the sign-off's figures and
GDS, the routed insertion delay (2.556 ns for 1.3, 2.404 ns for the grade),
scan shift, the four isolation runs, both reset runs and the repair proof at
three seeds, the region utilization, the floorplan rules at placement and on
the routed layouts, the patch and fill self-tests of ECO 1 and the spare reach
self-test of the grade, each with its self-test.

.. list-table:: The three layouts, from this run
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - 1.4 (150 MHz)
   * - Period of ``hclk``
     - 7.5 ns
     - 7.5 ns
     - 6.667 ns
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.772, +0.882, +4.050
     - +0.770, +0.882, +4.050
     - +0.383, +0.584, +3.722
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - +0.069, +0.071, +0.069
     - +0.069, +0.071, +0.069
     - +0.114, +0.101, +0.114
   * - Power at the parallel March
     - 106.0 mW
     - 105.6 mW
     - 119.0 mW
   * - Worst IR drop (VSS)
     - 0.45%
     - 0.44%
     - 0.59%
   * - Placed cells
     - 39,563
     - 39,622
     - 42,743

The models of the grade were written, as those of the 133 MHz part, one corner
to a session of the timer, so no view carries another corner's delays.

CI (``.ci/run`` with an empty ``HOME``) passed on ``9f65a96`` in 16 min 27 s,
with the grade's flow through global placement, its checks, equivalence, early
sign-off and floorplan rules in it.

Open
----

Neither part is signed off at the zero-overflow target of the global route
(``tb/pending``): release 1.2's layout, which 1.3 keeps, ends with 669 markers
and the grade's with 791, which the router clears. The open items of release
1.3 stay as they were and were not attempted: no model arc for the assertion of
``trstn``, models that follow only the SDC's driver at data inputs, and one
unobservable mutant of the early read. The grade's always-on rows are within a
point of the 65% allowed at placement, and its spare reach is taken in a
straight line through the macros.
