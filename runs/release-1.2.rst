Release 1.2
===========

Release 1.2 is commit ``b438419``. It is a second layout of the RTL of release
1.1, built for margin: a setup guard band of 0.375 ns in every mode at the slow
corner, 0.05 ns of hold at the fast corner, every edge within 0.75 ns, and power
at most 5% above 1.1. The outline, the pins and the supply straps under the taps
are those of 1.1. What changed and why is in the run records Margin layout and
Global-route overflow of the margin layout, and the models' new clock axis in
Hand-off models over the clock edge.

Two clean checkouts built the layout from the RTL. ``make signoff
SIGNOFF_FLAGS=--record`` on ``23f3836`` wrote ``runs/signoff.csv``
(``signoff/reports/record-1.2-run-excerpt.txt``), and ``make signoff
SIGNOFF_FLAGS=--release`` on ``b438419`` gave the verdict. That commit adds the
recorded figures and the documents, and a fix of the CI check of the global
placement, which had counted the timer's own lookup of the design's name for
``set_max_transition [current_design]`` as a constraint that matches nothing
(the first CI run of the candidate ``6fe1b54`` failed on it). Nothing that the
layout is built from changed. From ``signoff/reports/release-1.2-run-excerpt.txt``::

    PASS  rebuilt      19 of 19 items passed, 15 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    against_signoff: 9 mode and corner pairs, 0 beyond 5 ps; table in build/handoff/readback/signoff_table.rst
    readback: gds sha256 770af572e1b291a5, equal to that of build/signoff/sram_subsystem/report.json for build/route/final.gds
    insertion delay: PASS, 3866 sinks, latest 2.557 ns, limit 3.000 ns

The run took 37 minutes 27 seconds. ``release`` is set in its report, the
record check found all 19 figures of ``23f3836`` again, exactly, and every
read-back, own check and self-test after the sign-off passed (footprint, scan
shift, four-state isolation and reset, repair proof, insertion delay, region
utilization, floorplan rules). The sign-off does not read the project's own row
in ``tb/pending``, so its verdict is PASS while the overflow target below stays
missed.

Both runs built the same layout, and the GDS repeats byte for byte:

.. list-table::
   :header-rows: 1

   * - Run
     - Final DEF, sha256
     - GDS, sha256
   * - ``--record`` on ``23f3836``
     - ``38db8355ebc15a560bef2c7e89a66bb85bc9306a5bbe5cba82a0e900f8a7df12``
     - ``770af572e1b291a5906dc29bb31be50d277a4f6aa778eb0e5cc58f5f4c6c7f0f``
   * - ``--release`` on ``b438419``
     - ``38db8355ebc15a560bef2c7e89a66bb85bc9306a5bbe5cba82a0e900f8a7df12``
     - ``770af572e1b291a5906dc29bb31be50d277a4f6aa778eb0e5cc58f5f4c6c7f0f``

Against release 1.1
-------------------

The 1.1 column comes from the release run of 1.1 and from ``signoff run --only
slack,electrical,ir`` on a rebuild of ``febafa3`` in this session. Transitions
marked as OpenROAD's come from ``scripts/insertion_delay.tcl`` on the routed
layout at the slow corner, which extracts with OpenROAD's rules. Markers are
counted in ``build/route/congestion.rpt`` with ``scripts/congestion_spots.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.056, +0.507, +3.559
     - +0.772, +0.882, +4.050
   * - Setup at typical, ``func``, ``standby``, ``shift`` (ns)
     - +1.933, +2.026, +4.033
     - +2.157, +2.157, +4.324
   * - Setup at fast, ``func``, ``standby``, ``shift`` (ns)
     - +2.576, +2.637, +4.289
     - +2.725, +2.725, +4.476
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - +0.068, +0.068, +0.068
     - +0.069, +0.071, +0.069
   * - Hold at typical, ``func``, ``standby``, ``shift`` (ns)
     - +0.115, +0.115, +0.115
     - +0.140, +0.140, +0.142
   * - Hold at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.221, +0.221, +0.221
     - +0.230, +0.230, +0.230
   * - Worst data transition, slow
     - 1.940 ns (OpenROAD's), no limit below the kit's
     - 0.715 ns (OpenROAD's); the sign-off's least slack against 0.75 ns is
       0.005 ns
   * - Worst clock transition, slow (OpenROAD's)
     - ``hclk`` 0.188 ns, ``tck`` 0.160 ns
     - ``hclk`` 0.178 ns, ``tck`` 0.125 ns
   * - Global-route markers
     - 1,288
     - 669 (target 0, missed)
   * - Markers in the neck between the upper macros of A and B
     - 660
     - 290
   * - Markers at the east ends of streets A0 and A1
     - 293 and 49
     - 244 and 28
   * - Markers in the channel between B and C, the west channel, elsewhere
     - 26, 119, 141
     - 21, 0, 86
   * - Cells, synthesized and placed
     - 26,581 and 35,696
     - 26,581 and 39,563
   * - Standard-cell area
     - 555,515 um2
     - 594,163 um2
   * - Power at the parallel March (typical, workload run)
     - 105.5 mW
     - 106.0 mW
   * - Static IR drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.31%, 0.31%, 0.43%
     - 0.30%, 0.30%, 0.45%
   * - ``hclk`` insertion delay, latest sink
     - 2.476 ns
     - 2.557 ns
   * - Die
     - 2,429.76 x 1,232.28 um
     - 2,429.76 x 1,232.28 um, footprint equal to 1.1

The synthesized netlist is that of 1.1, since the constraints' new transition
limit did not change it, and equivalence, the bench, coverage and mutants passed
again with the same figures (March 2,586 cycles, uncontended read 5 cycles,
slowest tested-bank read 22 cycles, coverage 99.8% of lines and 99.2% of
branches, mutants 100%).

Open
----

The global route ends with 669 markers, where the target was none. It is the one
row of ``tb/pending``. Six different changes to the floorplan and placement were
judged at global route, and the best kept. The rest of the markers lie where
every always-on wire from below the logic band must climb to it, and the
detailed router clears them with no violation. Release 1.2 is therefore not
signed off at that target.

Besides it, the integration notes (Open items) list the ``trstn`` assertion,
which the models do not carry, the data-input edges, which the models take from
the SDC's driver, and the one early-read mutant that changes nothing at the
ports. ``make model`` was not run for this release, since the pipeline model and
the RTL are those of 1.0. CI (``.ci/run``) passed on ``b438419`` in 10 minutes 33
seconds with an empty home folder.
