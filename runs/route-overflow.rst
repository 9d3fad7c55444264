Global-route overflow in the switched region
============================================

The layout of ``fe6ae91`` reached global route with 1,522 overflow markers,
which detailed routing cleared with no violation. We looked for where the
markers sit before changing anything. All runs below are ``make
global-route`` on ``fe6ae91`` with 4 threads, the first from an empty
``build/`` and the trials from its netlist. The flow gives the same layout
again for the same inputs, and the first run repeated the 1,522 markers of
the main line exactly. Markers were counted
from ``build/route/congestion.rpt`` with ``scripts/congestion_spots.py``.

Where the markers were
----------------------

The global router counts 3,252 tracks of overflow on 1,985 gcell edges,
mostly on Metal2 (1,456) and Metal3 (1,090), and reports that every one of
those edges still has free tracks. So the markers are against the reserve
that the layer adjustments hold back, not against the tracks.

.. list-table:: Markers by spot, main line
   :header-rows: 1

   * - Spot
     - Markers
   * - Neck between the upper macros of columns A and B (vertical, y 600 to 850 um)
     - 726
   * - West end of street B1, the street of the switched column's upper pair
     - 256
   * - East end of street A0, the always-on column's lower street
     - 208
   * - Channel between columns B and C
     - 111
   * - East end of street A1
     - 71
   * - West channel
     - 39
   * - Elsewhere
     - 111

Of the 1,522 markers, 809 lie east of the boundary, in a region whose rows
are only 17% filled. We traced the 2,392 nets through the neck to their pins.
Many of them never leave it. 516 nets have every pin in the switched part of
the channel (x 838 to 1004 um), and 361 in the always-on part. The switched
return multiplexer had gathered there at the height of the upper macro row,
at about 0.41 of the rows, and the nets from bank 10 and 11 collars ran west
along street B1 into that heap. The placer's log shows why it was allowed to.
Each fenced region gets the same target density, 0.60, and the switched cells,
which fill about a sixth of their region, could pack to that wherever timing
pulled them.

Change
------

We lowered ``placement_density`` to 0.40. The placer raises the target of a
region to what its cells need, so the always-on region still gets 0.59, and
only the switched cells spread further. The effect is not smooth, because
the floorplan is sensitive, but every target at or below 0.50 more than
halved the switched markers, and 0.40 was best.

.. list-table:: Target density at global route
   :header-rows: 1

   * - Target
     - Markers
     - Switched side
     - Setup, hold (ns)
   * - 0.60 (main line)
     - 1,522
     - 809
     - +0.417, +0.026
   * - 0.50
     - 1,112
     - 292
     - +0.120, +0.010
   * - 0.45
     - 947
     - 273
     - +0.352, +0.049
   * - 0.40 (kept)
     - 586
     - 147
     - +0.238, +0.018
   * - 0.35
     - 846
     - 347
     - +0.225, +0.002
   * - 0.30
     - 892
     - 384
     - +0.397, +0.055

With 0.40 the neck falls to 206 markers and the west end of street B1 and
the channel between B and C are clear (1 each). Metal2 overflow goes from
1,456 tracks to 275 and Metal3 from 1,090 to 493. Global route needs one
repair round instead of two.

Three floorplan changes were then judged on top of the new target, and none
was kept:

.. list-table:: On top of the 0.40 target
   :header-rows: 1

   * - Change
     - Markers
     - Setup, hold (ns)
   * - None
     - 586
     - +0.238, +0.018
   * - Column B moved east, ``boundary_gap_share`` 0.6 (alone at 0.60 it gave 1,085)
     - 589
     - +0.461, +0.031
   * - Column A 20 um from the west edge instead of 40
     - 1,470
     - +0.493, +0.035
   * - Streets 130 um instead of 120
     - 790
     - +0.101, +0.043

Moving column A left 267 markers west of it, in the narrower channel there.

Routed result
-------------

The layout with the 0.40 target was taken on through ``make route``, ``make
eco`` and ``make final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line
     - 0.40 target
   * - Global route markers
     - 1,522
     - 586
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Setup, hold after detailed route, extracted (ns)
     - -0.11, +0.06
     - -0.36, +0.06
   * - Setup, hold after the ECO rounds (ns)
     - +0.114, +0.096
     - +0.043, +0.092
   * - Setup, hold of the final database (ns)
     - +0.11, +0.10
     - +0.04, +0.09

``signoff run --only slack,electrical`` on the final DEF passed, with setup
+0.043 ns (slow corner, func) and hold +0.083 ns (fast corner, every mode).
The whole sign-off of the main line had +0.114 ns and +0.096 ns. ``--only
routing,antenna,placement,macros`` passed too, with 3.85 m of wire against
3.98 m. DRC, LVS, IR drop and the other checks were not run on this layout.

Setup is met but with less in hand. The worst path after routing and after
the ECO is always on, from ``fail_select[0]`` to ``fail_row[4]``, across the
always-on column, and not in the switched logic that moved.

What is left
------------

Of the 586 markers left, 439 are on the always-on side, at the east ends of
its two streets (284), in its half of the neck (72) and in the west channel
(31). The always-on rows are about 60% full, which is the floor for their
cells, and the wires of the always-on collars leave their streets at the east
ends towards the port logic in the channel. The switched side keeps 147, of
which 134 are in the neck next to the return strip. The router again reports free tracks on every
overflowing edge (749 edges, 1,028 tracks), and detailed routing cleared
them with no violation. Closing them at global route needs room on the
always-on side, which the fixed boundary and die do not give.

With the arbitration change
---------------------------

The arbitration change of the same day (the owner's urgent buffer ahead of
its own read, and the transparent test's claim of its bank) gives a new
netlist, and the floorplan answered it differently. Both targets were run on
it to the end of the flow, side by side with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.60
     - 0.40
   * - Global route markers
     - 1,488
     - 1,290
   * - Setup, hold after the ECO rounds, flow (ns)
     - +0.024, +0.073
     - +0.115, +0.075
   * - Sign-off, ``--only slack,clocks,electrical``
     - hold in standby at the fast corner -0.012 ns (6 endpoints from
       ``dma_hwdata``), port skew in standby 0.524 ns
     - port skew in standby 0.582 ns

The gain of the lower target is smaller on this netlist (13% against 62%),
but it stays, and we kept 0.40. Both layouts missed the port skew window of
0.5 ns in standby, where the mean arrival of the port registers is lower. The
late registers were ``u_reg_port.hrdata`` at 2.03 ns and ``ecc_log`` at 1.95
ns. Their clock gates stood beside the enable logic, 690 and 490 um from the
registers, and the tree below each had three levels. The clock tree step now
moves every clock gate outside the collars that stands more than 100 um from
its registers to their centroid (8 gates). The rerun gave 1,288 markers, and
``signoff run --only slack,clocks,electrical`` passed with setup +0.056 ns
and hold +0.068 ns.

Where the markers of release 1.0 are
------------------------------------

The release layout (``5549c6f``, the same as that of ``f1474e4``) keeps 1,288
markers, counted from ``build/route/congestion.rpt`` with
``scripts/congestion_spots.py``. The global router's last line reads "1788
gcell edges exceed the adjusted capacity by 3188 tracks; all have free
tracks", so here too the markers stand against the reserve of the layer
adjustments, and detailed routing cleared them with no violation.

.. list-table:: Markers by spot, release 1.0
   :header-rows: 1

   * - Spot
     - Markers
   * - Neck between the upper macros of columns A and B
     - 660
   * - East end of street A0
     - 293
   * - East end of street A1
     - 49
   * - West end of street B1
     - 1
   * - Channel between columns B and C
     - 26
   * - West channel
     - 119
   * - Elsewhere, always-on side
     - 81
   * - Elsewhere, switched side
     - 59

Two thirds (858) are now on the always-on side, where the rows hold about 59%
of cells and the collars' wires leave the streets towards the port logic.
The neck is again the largest spot. Closing it at global route needs more
room beside the always-on column than the fixed boundary and die give, and
this was not tried further.
