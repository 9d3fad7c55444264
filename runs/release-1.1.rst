Release 1.1
===========

Release 1.1 is commit ``febafa3``. It hands over the layout of release 1.0 with
new hand-off views: an SDC and an early and a late Liberty model for each mode
and corner, antenna areas on the LEF pins, a UPF that names the flat netlist's
switched cells, and a read-back of every view (run record Hand-off views of
release 1.1). Nothing that the layout is built from changed, and the run rebuilt
the DEF of release 1.0.

We cloned the commit into an empty folder with an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--release``. It builds the layout from the RTL to GDS
with its ECO rounds, writes and reads back the hand-off views, runs the sign-off
under the release bars, compares the views with the sign-off's figures and GDS,
and then runs the project's own checks and proofs. The run took 15 minutes 17
seconds. The verdict was SIGNOFF PASS with ``release`` set in the report, 31
checks passed and frozen, levels and faults not applicable. Every read-back, own
check and self-test passed (``signoff/reports/release-1.1-run-excerpt.txt``)::

    PASS  rebuilt      19 of 19 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    against_signoff: 9 mode and corner pairs, 0 beyond 5 ps; table in build/handoff/readback/signoff_table.rst
    readback: gds sha256 61495c4f651df855, equal to that of build/signoff/sram_subsystem/report.json for build/route/final.gds
    insertion delay: PASS, 3866 sinks, latest 2.476 ns, limit 3.000 ns

The final DEF has the sha256 ``e0c8dce61aaaa5ab743ae6b088e36a509529d58f8160390b1e4012efedda61bc``,
the same as in the release run of 1.0, so the figures of the whole sign-off of
``8e88c8e`` still hold and the ``record`` check found all 19 within their bands:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst (``func``, slow)
     - +0.056 ns
     - +0.056 ns
   * - Hold, worst (fast)
     - +0.068 ns
     - +0.068 ns
   * - IR drop, worst net (``VSS``)
     - 0.43%
     - 0.43%
   * - Die
     - 2,429.76 x 1,232.28 um
     - 2,429.76 x 1,232.28 um
   * - Cells, synthesized and placed
     - 26,581 and 35,696
     - 26,581 and 35,696
   * - Power at the parallel March
     - 105.5 mW
     - 105.5 mW
   * - March, uncontended read, slowest tested-bank read
     - 2,586, 5 and 22 cycles
     - 2,586, 5 and 22 cycles
   * - Coverage, lines and branches
     - 99.8% and 99.2%
     - 99.8% and 99.2%
   * - Mutants, all and control
     - 100% and 100%
     - 100% and 100%
   * - Hand-off views compared by ``rebuilt``
     - 4
     - 19 (the LEF and 18 models)

The GDS has a different sha256 from that of 1.0, because the writer stamps the
date into it. The bench of 1.1 adds the runs with ``tck`` stopped and the exact
edges of sub-word writes, and passed with the same figures.

``make model`` was not run for this release: the pipeline model and the RTL are
those of 1.0. CI (``.ci/run``, which calls ``make ci``) passed on the same commit in
4 minutes 29 seconds with an empty home folder.

What the release does not cover is listed in the integration notes (Open items):
the 1,288 global-route markers that the router clears, the data slews of up to
1.5 ns on the worst path (run record Data slews of release 1.0), the path of the
``trstn`` assertion, which the models do not carry, and the models' single
clock slew.
