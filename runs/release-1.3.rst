Release 1.3
===========

Release 1.3 is release 1.2 with ECO 1 (run record ECO 1: the held ECC log). Its
figures were first written by ``signoff run signoff/sram_subsystem_eco1.toml
--record`` on the ECO layout of ``571d41c`` (SIGNOFF PASS, 32 checks, 48 min
46 s), and release 1.2's rows of ``runs/signoff.csv`` were kept, since its layout
did not change. Then ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean
checkout of ``5c927cc``, in 66 min 25 s, and ended with exit 0.

The run rebuilt release 1.2 from its sources, and ``sha256sum --check
eco/eco1/start.sha256`` found its DEF and GDS equal to those of the release
(``38db8355...``, ``770af572...``). The ECO built from it gave the DEF and GDS of
the recorded ECO layout (``458dc370...``, ``9b339e71...``). The two sign-offs then
ran side by side (``signoff/reports/release-1.3-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_eco1: 33 passed; not applicable: levels

In both, ``record`` matched 19 of 19 figures and ``rebuilt`` 19 of 19 views. The
ECO's ``faults`` caught its 14 mutants. After them every own check passed on both
layouts: the hand-off views against the sign-off's figures and GDS, the routed
insertion delay (2.557 ns for 1.2, 2.556 ns for the ECO), scan shift, the four
isolation runs, both reset runs and the repair proof at three seeds, the region
utilization, the floorplan check on 1.2's placement and the ECO's comparison with
1.2's routed layout, each with its self-test.

.. list-table:: Release 1.2 and release 1.3 (the ECO layout), from this run
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.772, +0.882, +4.050
     - +0.770, +0.882, +4.050
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - +0.069, +0.071, +0.069
     - +0.069, +0.071, +0.069
   * - Power at the parallel March
     - 106.0 mW
     - 105.6 mW
   * - Worst IR drop (VSS)
     - 0.45%
     - 0.44%
   * - Cells added, removed, nets rerouted
     - 
     - 62, 3, 165
   * - Placed cells
     - 39,563
     - 39,622

CI (``.ci/run`` with an empty ``HOME``) passed on ``5c927cc`` in 12 min 28 s,
with the ECO's bench in it.

Open
----

Release 1.3 is not signed off at the zero-overflow target of the global route,
which it inherits from release 1.2's layout (669 markers, ``tb/pending``). The
timing models still have no arc for the assertion of ``trstn`` and take the edge
at a data input from the SDC's driver, and one early-read mutant of 1.2 is still
unobservable. The GDS XOR of the two layouts is in the run record of the ECO. The
sign-off's DRC checks no density and takes the SRAM macros as black boxes.
