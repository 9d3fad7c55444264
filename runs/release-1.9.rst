Release 1.9
===========

Release 1.9 is the clock-gated 12-bank part with its resets and power inputs
mended (run record Resets and power inputs, release 1.9), and the one part
that the project delivers. Its release run was one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of ``3d96bba`` with an empty build
folder, started on 2026-12-26 at 06:03 with ``make ci`` running beside it for
its first six minutes. It took 61 min and ended with exit 0
(``signoff/reports/release-1.9-run-excerpt.txt`` holds its lines).

.. code-block:: text

   wrote build/gated12/route/final.def sha256=d5ec1a5c6ff32b85270c3468352f043d4d1680301e50392b172ed22b8dbf4d4f
   PASS  faults       32 of 32 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sram_subsystem_12bank_gated: 32 passed; not applicable: frozen, levels
   release run: exit 0 in 3662 s

The layout came out with the DEF and GDS (``14a144b1...``) of the record run
on ``4d0dc62``, and the record check matched all 19 recorded figures, so the
figures of that run stand for the release. The hand-off views were read back
against the sign-off's figures and GDS. Every own check passed on the final
layout with its self-test: scan shift through the 8 chains, the four isolation
runs, the reset check in both power-up cases (ID 0x4D420C02), the repair proof
at three seeds, insertion delay (latest sink 2.315 ns), the floorplan rules,
the supply taps, the power script within its limits (82.05 mW in the March,
8.65 mW in traffic, 3.52 mW always-on in idle standby), the gating cases on the
RTL and the final netlist with 33 gating mutants caught and 2 proved
equivalent, the drain and pulse cases on both, and the reset-domain check of
the synthesis and final netlists.

Disk: the build folder reached 6.2 GB and the sign-off's copies of the project
in ``/var/tmp`` 17.8 GB, about 24 GB at the peak.

Not in this run: ``make gated12-reset-mutants``, which fails on the start
window's register (a listed miss), ``make model`` and the reset assertion
report. The release is not signed off at the zero-overflow target of the
global route (3,258 markers).
