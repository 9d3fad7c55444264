Releases
========

A release is signed off by ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of its commit. Up to release 1.8 the run rebuilt every layout that the
release held and signed them off side by side, so the run of a later release
also signed off every earlier part. From release 1.9 the project delivers one
part, the clock-gated 12-bank part, and the run builds and signs off that part
alone. The earlier parts, their ECO scripts and their sign-off configurations
stay in the tree, and their layouts rebuild with ``make signoff`` at
``ad3815d``, the last commit whose run holds them. The Integration notes give
what the delivered release means for the chip, those at ``ad3815d`` what each
earlier release changed, and each release run has a run record of its own.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - What it hands over
   * - 1.0
     - ``5549c6f``
     - SIGNOFF PASS, 31 checks, record matched all 19 figures (run record
       Release 1.0)
     - GDS, netlists, LEF, Liberty at three corners, SPEF, SDC of each mode, UPF
   * - 1.1
     - ``febafa3``
     - SIGNOFF PASS, 31 checks, record matched all 19 figures, every read-back
       and own check passed, same DEF as 1.0 (run record Release 1.1)
     - The same layout, with an SDC and an early and a late Liberty model for
       each mode and corner, antenna areas on the LEF pins, a UPF for the flat
       netlist, each view read back (run record Hand-off views of release 1.1)
   * - 1.2
     - ``b438419``
     - SIGNOFF PASS, 31 checks, record matched all 19 figures, every read-back
       and own check passed, the same DEF and GDS bytes as the run with
       ``--record`` (run record Release 1.2). Not signed off at the
       zero-overflow target of the global route (669 markers)
     - A new layout of the same RTL with the same outline and pins: setup
       +0.772 ns and hold +0.069 ns, every edge within 0.75 ns. New GDS (no date
       stamp, the same bytes in both builds), netlist, SPEF, LEF antenna areas,
       models tabled over the clock edge, SDC with the transition limit, UPF
       with both clamp cells
   * - 1.3
     - ``5c927cc``
     - SIGNOFF PASS for 1.2 (31 checks) and the ECO (33 checks), record matched
       all 19 figures in both, 1.2 rebuilt with its exact DEF and GDS, every
       read-back and own check passed (run record Release 1.3). Not signed off
       at the zero-overflow target that it inherits
     - ECO 1 on 1.2's routed layout (Integration notes at ``ad3815d``, Release 1.3). New GDS,
       netlist, SPEF and models, the LEF with the same outline and pins
       (``views/eco1/``), the same SDC constraints and UPF
   * - 1.4
     - ``9f65a96``
     - SIGNOFF PASS for 1.2 (31 checks), 1.3 (33 checks) and the 150 MHz part
       (32 checks), record matched in all three, 1.2 rebuilt with its exact DEF
       and GDS, every read-back and own check passed (run record Release 1.4).
       Not signed off at the zero-overflow target of either part
     - The 150 MHz part of release 1.3's function in release 1.2's footprint:
       setup +0.383 ns and hold +0.101 ns at 6.667 ns, 119.0 mW, 66 spare groups
       for metal-only changes. GDS, netlist, SPEF, LEF with 1.2's footprint and
       models at 150 MHz (``views/grade150/``), the SDC of each mode from
       ``constraints/*_150.sdc``, UPF with the switched spares in ``PD_SW``
   * - 1.5
     - ``f0e3695``
     - Layout half run from ``8305f6a``, whose layout inputs are the same.
       SIGNOFF PASS for 1.2 (31 checks), 1.3 (33), 1.4 (32) and ECO 2 (33),
       record matched in all four, every layout rebuilt with its exact DEF and
       GDS, every read-back and own check passed (run record Release 1.5). Not
       signed off at the zero-overflow target of either part
     - ECO 2 on the 150 MHz layout in the metal layers alone (Integration notes at ``ad3815d``,
       Release 1.5, ECO 2 on the 150 MHz part), eight new masks (Via1 to
       Metal5). New GDS, netlist, SPEF and models, the LEF with 1.2's outline
       and pins (``views/eco2/``), the same SDC and UPF
   * - 1.6
     - ``d21b1ce``
     - Layout and hand-off halves run from ``514914c`` and ``9d61ed8``, whose
       layout and hand-off inputs are the same. SIGNOFF PASS for 1.2 (31
       checks), 1.3 (33) and 1.4 (32). ECO 2 (1.5) SIGNOFF PASS with 33 checks
       when its sign-off ran again in that checkout, after the first run's
       faults check had stopped on a full disk. The 12-bank part passed 31
       checks and failed only its die-area goal. Record and rebuilt matched 19
       of 19 in all five, every layout was rebuilt with its exact DEF and GDS,
       and every read-back and own check passed (run record Release 1.6). Not
       signed off at the zero-overflow target of any part
     - The 12-bank part of release 1.5's function at 133 MHz in an outline of
       its own (Integration notes at ``ad3815d``, Release 1.6, the 12-bank part): setup
       +0.525 ns and hold +0.076 ns, 93.5 mW, 90 spare groups. GDS, netlist,
       SPEF, LEF and models with data-edge tables (``views/bank12/``), the SDC
       of each mode, UPF. The constraints time the release of ``trstn`` at the
       TAP's flops, and the views of every part are rebuilt with them, the
       layouts unchanged
   * - 1.7
     - ``3ce1910``
     - One run from an empty build folder, 2 h 17 min. SIGNOFF PASS for 1.2
       (31 checks), 1.3 (33), 1.4 (32), 1.5 (33) and the 12-bank part (32).
       Record and rebuilt matched 19 of 19 in all five, every layout was
       rebuilt with its exact DEF and GDS, and every read-back and own check
       passed (run record Release 1.7). Not signed off at the zero-overflow
       target of any part
     - The 12-bank part laid out again at 52% (Integration notes at ``ad3815d``, The 12-bank
       part): die 2,268.96 x 1,152.90 um (2.616 mm2), new pin positions and
       taps, setup +0.541 ns and hold +0.070 ns, 95.1 mW, 63 spare groups. GDS,
       netlist, SPEF, LEF and models (``views/bank12/``), SDC of each mode, UPF

   * - 1.8
     - ``812476f``
     - One run from an empty build folder, 2 h 20 min, exit 2. SIGNOFF PASS for
       1.2 (31 checks), 1.4 (32), 1.5 (33), the 12-bank part (32) and the
       clock-gated part (32). The kernel stopped ECO 1's sign-off for want of
       memory with six sign-offs running, and it passed (33 checks) in a run
       of its own on the same build. Record and rebuilt matched in every part,
       every layout was rebuilt with its exact DEF and GDS, and every own check
       passed (run record Release 1.8). Not signed off at the zero-overflow
       target of any part
     - The clock-gated 12-bank part in release 1.7's outline, pins and taps
       (Integration notes at ``ad3815d``, The clock-gated 12-bank part): 122 clock gates,
       81.4 mW in the parallel March, 8.61 mW in traffic and 3.39 mW
       always-on in idle standby, setup +0.559 ns and hold +0.062 ns. GDS,
       netlist, SPEF, LEF and models (``views/gated12/``), SDC of each mode, UPF
   * - 1.9
     - ``3d96bba``
     - One run from an empty build folder, 61 min, exit 0. SIGNOFF PASS for the
       clock-gated part (32 checks), record matched all 19 figures, the DEF and
       GDS of the record run, every read-back and own check passed (run record
       Release 1.9). Not signed off at the zero-overflow target of the global
       route (3,258 markers)
     - The clock-gated 12-bank part with its resets and power inputs mended
       (Integration notes, Resets and Standby): drain of 18
       cycles, minimum ``hresetn`` of 22, every internal reset asserted at an
       edge, short power pulses that reset the switched banks. Setup +0.564 ns,
       hold +0.066 ns, 82.1 mW. GDS, netlist, SPEF, LEF and models
       (``views/gated12/``), SDC of each mode, UPF
   * - 1.10
     - ``7c835f1``
     - One run from an empty build folder, 48 min, exit 0. SIGNOFF PASS for the
       clock-gated part (32 checks), record matched all 19 figures, the DEF and
       GDS of the record run, every read-back and own check passed (run record
       Release 1.10). Not signed off at the zero-overflow target of the global
       route (2,740 markers)
     - The clock-gated 12-bank part with the ports' alive check (Interface
       specification, Standby and Revisions): one alive sample per port at E4,
       a switched word refused late answering ERROR in C5, ECC events one edge
       later, clocks driven at least as strongly as ``sg13g2_buf_2``. Setup
       +0.569 ns, hold +0.090 ns, 81.9 mW. GDS, netlist, SPEF, LEF and models
       (``views/gated12/``), SDC of each mode, UPF. The one part delivered

The hand-off files of each part, the make target that writes them and the
folder of its committed views are listed in the Integration notes at ``ad3815d`` (Release 1.4,
the 150 MHz part, and Hand-off views).

Building the parts
------------------

``make signoff`` builds the delivered part from a clean checkout: its sources
(``rtl/`` and ``tb/`` with the patches of ``eco/eco1/``, ``eco/eco2/``, the
bank count, ``gating/rtl.patch``, ``resets/`` and ``isolation/``), its layout to GDS (``make
gated12-final`` into ``build/gated12/``, with ``flow/config_gated12.tcl``), its
hand-off views, the sign-off of ``signoff/sram_subsystem_12bank_gated.toml``,
the read-backs of the views against the sign-off's figures and GDS, and ``make
gated12-checks``. Those checks are the scan-shift, isolation, reset and repair
checks on the final netlist, the insertion delay, the floorplan rules, the
supply taps, the power script on three workloads against the part's limits,
the gating cases on the RTL and final netlist with their mutants and proofs,
the drain, pulse and late-close cases on both with the late-close mutants, and
the reset-domain check of the synthesis and final netlists, each with its
self-test. Any flow target runs for the part
as ``make gated12-TARGET``.

``make ci`` runs the reference model's tests, ``signoff run
signoff/sram_subsystem.toml --only lock,design,bench,mutants,coverage`` on the
frozen RTL, the model tests of ECO 2's patched copy and the early-read
mutant's bench case, and for the delivered part ``signoff run
signoff/sram_subsystem_12bank_gated.toml --only lock,design,bench``, its gating
and drain cases on the RTL, the reset-domain check of its synthesis with its
self-test, the flow through global placement with its checks, the equivalence
of that netlist with the part's sources, ``signoff run --early`` on the placed
DEF, the floorplan and scan rules with their self-test, and the scan-shift,
isolation, reset and repair checks on the placement with their self-tests.

At ``ad3815d``, ``make signoff`` built three chains side by side, release 1.2
with ECO 1, the 150 MHz part with ECO 2, and the 12-bank part with the
clock-gated part, and signed off all six, and ``make ci`` covered every part.

Figures of each part
--------------------

The README gives the targets of the delivered part, release 1.10. The figures
of the earlier parts follow here. They come from the release run of 1.6
(``d21b1ce``), which rebuilt every layout byte for byte, unless the row names
another run. The insertion delay counts 3,866 sinks on the 14-bank layouts,
3,868 with the two flops that ECO 2 adds and 3,518 on the 12-bank part. The
worst data transition of releases 1.2 and 1.3 leaves 0.005 ns against the
``set_max_transition`` of each mode, and that of release 1.5 is at a spare
gate's input. In
``shift`` the worst setup path of every 14-bank part has been a recovery path
of ``trstn`` since release 1.6's checks. Before them the setup in ``shift`` was
+4.050 ns on the 133 MHz layouts, +3.722 ns on 1.4 and +3.751 ns on 1.5 (run
records Release 1.4 and Release 1.5).

133 MHz part (releases 1.2 and 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - ``hclk`` period, every mode and corner
     - 7.5 ns (50 ns in shift)
     - met in every mode and corner
     - sign-off, slack
   * - Worst clock transition of the tree, slow corner
     - no worse than release 1.1 (``hclk`` 0.188 ns, ``tck`` 0.160 ns)
     - ``hclk`` 0.178 ns, ``tck`` 0.125 ns (OpenROAD extraction, run record
       Release 1.2)
     - ``scripts/insertion_delay.tcl``
   * - Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%)
     - as specified
     - met in every mode and corner, skew at the port registers within limits
     - sign-off, sdc, slack, clocks
   * - Outline and pins
     - those of release 1.1
     - equal: outline, 313 pins, 318 pin shapes
     - ``flow/handoff/footprint.py``
   * - Read with contention, bank under transparent test
     - at most 23 cycles
     - 22
     - bench run ordering
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1,
       nothing on TopMetal2
     - sign-off, routing
   * - ECO 1: cells added to release 1.2's layout
     - at most 395 (1% of 39,563)
     - 62 added, 3 tie cells removed, none moved or resized
     - sign-off, frozen and goals
   * - ECO 1: logic outside the change
     - unchanged
     - no register but the 32 of ``ECC_LOG`` has new logic
     - sign-off, frozen (logic)
   * - ECO 1: ``ECC_LOG`` keeps the first uncorrectable error
     - as the Interface specification (ECC log) gives it
     - bench passes on the patched RTL and netlists, fails on release 1.2's
       RTL, 14 of 14 mutants of the patch caught
     - sign-off, bench, gatesim, faults

The repair proof runs BIST on the final netlist with seven stuck columns in five
banks: bank 0 column 5 at 1, bank 2 columns 13 and 34 at 0, bank 6 columns 0 at
0 and 31 at 1, bank 9 column 38 at 1 and bank 13 column 22 at 1. The March must
report exactly these columns. The repair words are read through the register
port and the TAP and loaded back over the fuse link after a reset, and two
retests with steering on find no failing column. The gate-level benches read the
bank count off the netlist's macros, so on the 12-bank part the last fault is in
bank 11, the fuse stream has 13 words with the header 0xA50C, and the reset
check expects the ``ID`` 0x4D420C02.

150 MHz part (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: images/layout.png
   :alt: Routed layout of the 150 MHz part

The routed layout of the 150 MHz part, made by ``make picture``. Column A is
always on in the west, and the switched fence covers the east two thirds with
column B east of the middle. Release 1.5 keeps this layout below Metal1.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - ``hclk`` period
     - 6.667 ns in func and standby, 50 ns in shift
     - met in every mode and corner
     - sign-off, slack
   * - Port budgets (AHB 45%, register 40%, fuse 50%, TAP 40%, ``hresetn``
       and ``sw_idle`` 40%)
     - as specified
     - met in every mode and corner (3.001, 2.667, 3.334 and 2.667 ns)
     - sign-off, sdc, slack, clocks
   * - Outline, pins, pin order and taps
     - those of release 1.2
     - unchanged against 1.2's final DEF, LEF footprint 0 differences
     - sign-off, frozen, ``flow/handoff/footprint.py``
   * - Spare groups
     - about 1% of the placed cells, every logic cell within about 150 um of a
       group
     - 66 groups, 858 cells (about 2%, added until every row point is within
       150 um). Every logic cell is within 150 um of a group of its own domain
       in a straight line, 96.5% along x plus y
     - ``report_spare_reach`` in the flow
   * - Always-on rows at placement
     - at most 65%
     - 64.4% (run record 150 MHz speed grade)
     - ``scripts/region_utilization.py``

ECO 2 on the 150 MHz part (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0. 22 spare cells of six always-on groups wired in, 97 nets
       routed again
     - sign-off, frozen and goals
   * - Layers below Metal1
     - unchanged anywhere on the die
     - unchanged, the GDS differs only on Via1 to Metal5 (eight masks)
     - ``make eco2-xor``
   * - Logic outside the change
     - unchanged
     - only the two new bits, ``reg_irq``, read data bits 0, 1 and 9 and scan
       chain 2 changed
     - sign-off, frozen (logic), equiv, rtl
   * - ``ecc_overrun`` and ``ID`` 0x02
     - as the Interface specification (ECC log, Revisions) gives them
     - bench passes on the patched RTL and the ECO netlist, fails on release
       1.4's RTL, 17 of 17 mutants of the patch caught
     - sign-off, bench, gatesim, faults
   * - Outline and pins
     - those of release 1.2
     - unchanged, LEF footprint 0 differences
     - sign-off, frozen, ``flow/handoff/footprint.py``
   * - Scan chains
     - those of release 1.4, chain 2 two flops longer
     - 670, 670, 672, 669, 391, 391, 391 and 314 flops
     - ``make eco2-checks``

12-bank part (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - ``hclk`` period
     - 7.5 ns in func and standby, 50 ns in shift
     - met in every mode and corner
     - sign-off, slack
   * - Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%,
       ``trstn`` 40% of ``tck``)
     - as specified
     - met in every mode and corner
     - sign-off, sdc, slack, clocks
   * - Starting utilization and die
     - 52%, die at most 2.625 mm2
     - 52.0%, 2,268.96 x 1,152.90 um (2.616 mm2)
     - ``flow/floorplan.tcl``, sign-off, goals
   * - Always-on rows at placement, spares counted
     - no limit (65% is the plan's estimate of where routing gets hard)
     - 69.5% without the clamp strip, 69.0% with it, 75.7% on the final layout
     - ``scripts/region_utilization.py``
   * - Outline, pins and taps
     - a rectangle about twice as wide as tall, AHB pins north, TAP, fuse link,
       isolation and power good west in release 1.2's order, 5/5/4 taps
     - 1.97:1, pins on their edges in that order, taps from
       ``scripts/supply_points.py``
     - ``scripts/check_floorplan.py``, ``make bank12-supply-points``
   * - Spare groups
     - every logic cell within reach of a group of its own domain
     - 63 groups, 819 cells, placed as a set cover of a reach of 180 um.
       Every logic cell is within 200 um of a group along x plus y (farthest
       196 um)
     - ``report_spare_reach`` in the flow
   * - Scan chains of the final netlist
     - eight (Plan, Scan)
     - 633, 633, 633, 630, 326, 326, 325 and 282 flops
     - ``make bank12-checks``

Release 1.6 laid the part out at 49%, because at 52% its always-on rows were
at 70.3% or more at placement in every floorplan then tried, and judged its die
of 2.772 mm2 (2,335.20 x 1,186.92 um) against a limit of 2.6 mm2, which
misstated the requirement. The locked limit is now 2.625 mm2, the 52% outline
of the 12-bank netlist with one row of rounding (Plan, 12-bank part, Die and
core). Release 1.7 lays the part out at 52%, where its rows are fuller and its
routes and guard bands judge them (run record 12-bank part, At 52%). Its
synthesized cell count is given two ways. The sign-off's size check counts 22,127 cells
without buffers and ties, from which the planned size at 12 banks is corrected
to about 22,000, and the recorded figure with them is 23,702.

Clock-gated 12-bank part (release 1.8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part takes the 12-bank part's place, so its outline, pins, taps, spare
groups and scan chains are held to release 1.7's, and only the figures that the
gates move are listed. They come from the part's record run and the power
script on its final layout (run record Clock-gated 12-bank part).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - Power in the parallel March
     - at most 92.0 mW
     - 81.4 mW
     - sign-off, goals
   * - Power in the testbench's traffic
     - at most 85% of release 1.7's 24.36 mW (20.71 mW)
     - 8.61 mW
     - ``make gated12-power``
   * - Always-on power in idle standby
     - at most half of release 1.7's 16.80 mW (8.40 mW)
     - 3.39 mW
     - ``make gated12-power``
   * - Outline, pins and supply straps
     - those of release 1.7's 12-bank part
     - equal, 313 pins and 318 shapes, no difference
     - hand-off footprint check
   * - Starting utilization in that outline
     - reported
     - 52.0% (the 12-bank netlist 52.5% by the same check)
     - ``scripts/check_floorplan.py``
   * - Always-on rows
     - no limit
     - 65.5% at global placement, 74.0% on the final layout
     - ``scripts/check_floorplan.py``
   * - Registers on port paths within 0.5 ns of their mean arrival
     - sign-off, clocks
     - met, 564 registers
     - sign-off, clocks
   * - Gating rules
     - every enable term needed
     - 35 of 35 mutants caught by the gating bench
     - ``make gated12-gating-mutants``

