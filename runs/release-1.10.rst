Release 1.10
============

Release 1.10 is the clock-gated 12-bank part with the ports' alive check (run
record Alive check, release 1.10), and the one part that the project delivers.
Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ``7c835f1`` with an empty build folder, started on 2026-12-26 at 10:14
with ``make ci`` (``CI_CORES=6``) running beside it for its first seven minutes.
It took 48 min and ended with exit 0
(``signoff/reports/release-1.10-run-excerpt.txt`` holds its lines).

.. code-block:: text

   wrote build/gated12/route/final.def sha256=56405182c6208f287c84468a493d33d7da65aa744f7508825b9cc81bfbfe5afa
   PASS  faults       32 of 32 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sram_subsystem_12bank_gated: 32 passed; not applicable: frozen, levels
   release run: exit 0 in 2894 s

The layout came out with the DEF and GDS (``84131915...``) of the record run
on ``2fd7fdc``, and the record check matched all 19 recorded figures, so the
figures of that run stand for the release. The hand-off views were read back
against the sign-off's figures and GDS. Every own check passed on the final
layout with its self-test: scan shift through the 8 chains, the four isolation
runs, the reset check in both power-up cases, the repair proof at three seeds,
insertion delay (latest sink 2.230 ns), the floorplan rules (starting
utilization 52.3%, always-on rows 67.2% at placement and 75.9% on the final
layout), the supply taps, the power script within its limits (81.68 mW in the
March, 9.10 mW in traffic, 3.95 mW always-on in idle standby), the gating cases
on the RTL and the final netlist with 34 gating mutants caught and 2 proved
equivalent, the drain, pulse and late-close cases on both with the clamp skew
cases on the RTL, 14 late-close mutants caught, and the reset-domain check with
its clamped returns on the synthesis and final netlists.

Disk: the build folder reached 5.9 GB and the sign-off's copies of the project
in ``/var/tmp`` 17.8 GB, about 24 GB at the peak.

Not in this run: ``make gated12-reset-mutants``, which fails on the start
window's register (a listed miss), ``make model``, the reset assertion report
and ``make gated12-isolation-paths``, whose figures in the plan come from the
record run's layout, the same DEF. The release is not signed off at the
zero-overflow target of the global route (2,740 markers).
