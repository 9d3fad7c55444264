Grid, channels and routing to GDS
=================================

These runs took the 14-bank design from the overflowing first global route
(see "First clock tree and global route") to a routed DEF and GDS. Each idea
was judged at global route with all else equal.

Grid
----

The Metal5 stripes no longer meet the Metal1 rails through arrays along
their whole length. Each rail segment gets one 10-cut via to the stripe above
it, plus the stacks where the TopMetal1 straps cross. Global route went from
16,075 markers to 11,111 on this change alone, and ``check_power_grid`` stays
clean on VDD, VDD_SW and VSS. Metal5 stays over the whole core, because a
macro grid inside the switched domain draws no stripes of its own.

Channels
--------

About 1,370 nets cross the row of the upper always-on macro pair, and the
only vertical room at that height is in the channels between the columns.

.. list-table::
   :header-rows: 1

   * - Change, each on top of the kept ones
     - Markers
     - Setup, hold at global route (ns)
   * - Grid fix only
     - 11,111
     - -0.30, +0.06
   * - East column flush with the die edge
     - 10,103
     - -1.35, +0.02
   * - Layer adjustments 0.5, 0.35, 0.1 (Metal2, Metal3, above)
     - 5,230
     - -0.66, +0.08
   * - Four-macro switched column next to the boundary
     - 2,717
     - -0.30, +0.05
   * - Always-on column 40 um in from the west edge
     - 1,331
     - -0.02, +0.02
   * - Metal5 stripes 1.0 um wide
     - 956
     - +0.21, +0.03

Tried and not kept: density screens and soft blockages in the channels (they
pushed cells into the streets, 13,001 to 18,114 markers), routability-driven
placement (10,446), wider streets (5,700). The biggest step was the column
order. With the six-macro column next to the boundary, its top pair walled off
the rows beside the logic band and the switched return logic sat in the
channel; with the four-macro column there, that logic moves above the macros
and its wires turn west. The figures move by thousands of markers with small
floorplan changes, so the floorplan is sensitive here.

Detailed routing starts at up to 2,000 markers. A trial at 1,331 markers
closed in 37 s with no router violation, and every routed run since has
ended with none. This departs from starting only at zero overflow, which was
set for routes that stall; the remaining markers sit in three small spots
(the east end of the always-on column's lower street, the channel between the
switched columns, the west channel).

Clock tree and repair
---------------------

Hold is repaired with 0.03 ns everywhere and 0.1 ns at the SRAM inputs, by a
clock uncertainty on the 14 ``A_CLK`` pins that is taken off after the repair.
The macro clock hookups skip tree nets that already have 8 loads, which
cleared the fanout and clock-slew misses of the first sign-off. The scan
chains end on the rising-edge flop nearest the middle of their class, which
cleared the port-skew misses. Port buffers cover ``scan_out[6:4]`` and
``trstn``.

Sign-off read the long return paths about 0.5 ns slower than the flow's
global-route estimate, so the repair rounds aim 0.3 ns past met and keep a
fifth of the slew and load limits in hand. The rounds still moved misses
between setup and hold from run to run, so the stage keeps its best round,
and a last repair runs on the extracted routes with incremental rerouting.

.. list-table:: Last runs
   :header-rows: 1

   * - Figure
     - Netlist of 05:02
     - Netlist of ``6b05a7a`` (RTL of today)
   * - Global route markers
     - 894
     - 1,587
   * - Setup, hold at global route (ns)
     - +0.43, +0.06
     - -0.41, -0.18 (best round, routed again)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0 (after the repair on routes too)
   * - Flow's extracted setup, hold (ns)
     - +0.24, +0.05
     - +0.13, +0.09
   * - Insertion delay, routed, slow corner
     - 2.413 ns
     - 2.429 ns
   * - Cells without fill
     - 35,809
     - 36,363 at global route

Open: the switched macros lead their collar flops by 0.20 to 0.46 ns against
the planned 0.5 ns, and sign-off's extraction reads long wires slower than
the flow's.
