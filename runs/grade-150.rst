150 MHz speed grade
===================

The grade is release 1.3's function laid out afresh at 6.667 ns in release
1.2's footprint, with spare groups from the floorplan on (Plan, 150 MHz speed
grade). Every run below is ``make grade150-...`` with 4 threads for the placement
stages and 8 for the routing stages, in ``build/grade150`` of a worktree of its
own, and global route markers are counted with ``scripts/congestion_spots.py``.
Slacks at global route are the flow's estimates at the slow corner in ``func``.

Release 1.3 at 6.667 ns
-----------------------

Before any layout we timed release 1.2's routed layout (``build/route/final.odb``
of ``1fb11f4``, the same DEF as the release) with the grade's constraints and
OpenROAD's extraction. C3 missed by 0.062 ns, and four other kinds of path were
under the guard band of 0.333 ns:

.. code-block:: text

   setup slow:   -0.062 ns  u_dma_port.return_syndrome[4]  from u_switched.g_bank[6].u_collar.read_raw[40]
   setup slow:    0.050 ns  u_march_engine.tbist_fail_addr[0]  from g_bank[0].u_collar.read_raw[32]
   setup slow:    0.100 ns  u_dma_port.state[2]  from u_dma_port.addr_word[7]
   setup slow:    0.129 ns  u_switched.g_bank[13].u_collar.u_sram.u_macro/A_ADDR[7]  from u_cpu_port.buffer_word[7]
   setup slow:    0.298 ns  u_control_registers.g_element[5].element[8]/RESET_B  from hresetn

The C3 path shows the cause. The switched read register was clocked at 2.24 ns
and the port's syndrome register at 1.89 ns, so 0.35 ns of skew worked against
the stage, and the return wire was driven by a ``sg13g2_buf_1`` (0.51 ns, 0.49 ns
edge) into a ``sg13g2_nand3_1`` (0.60 ns). The layout had been repaired for
7.5 ns, where it had 0.77 ns to spare, so nothing sized these cells up. No path
was limited by its logic depth, so no RTL change was needed.

Floorplan trials
----------------

The first layout of the grade took release 1.2's floorplan with 34 spare groups
in proportion to the logic. Its timing was met at global route without any
skew, but the channel east of column A held 1,025 markers. Each trial below
changed one thing against the one it names, and each ran to global route.

.. list-table:: Markers at the end of global route
   :header-rows: 1

   * - Run
     - Change
     - Markers
     - Channel east of A
     - Street A0 east
     - Street A1 east
     - Channel B-C
     - West channel
     - Setup, hold (ns)
   * - g1
     - release 1.2's floorplan, 34 groups up to 20 um from the clamp and return strips
     - 1,311
     - 1,025
     - 50
     - 113
     - 7
     - 0
     - +0.526, +0.086
   * - v1
     - g1 without spares
     - 1,053
     - 797
     - 48
     - 98
     - 6
     - 0
     - +0.548, +0.079
   * - v2
     - g1 with column B east (``boundary_gap_share`` 0.7)
     - 932
     - 75
     - 269
     - 179
     - 322
     - 2
     - +0.680, +0.088
   * - v3
     - g1 with no group within 150 um of the boundary
     - 859
     - 570
     - 98
     - 90
     - 16
     - 0
     - +0.489, +0.085
   * - v4
     - v3 with column B east
     - 641
     - 23
     - 174
     - 88
     - 322
     - 0
     - +0.563, +0.082
   * - v6
     - v3 with column B at 0.65
     - 938
     - 193
     - 151
     - 146
     - 343
     - 33
     - +0.507, +0.088
   * - v5
     - v4 with the band at 60 um
     - 774
     - 69
     - 22
     - 152
     - 327
     - 125
     - +0.281, +0.067
   * - v7
     - v5 with 68 groups (2%)
     - 715
     - 13
     - 259
     - 62
     - 290
     - 24
     - +0.535, +0.040
   * - final
     - v5 with groups added per region until every row point is within 150 um
       (66 groups)
     - 791
     - 99
     - 139
     - 148
     - 327
     - 0
     - +0.587, +0.051

The spare groups cost about 250 markers where they stood in the channel (g1
against v1), and moving column B east opens the channel at the height of the
upper macros, from about 655 to 1,080 um. The markers then move to the two
places that it narrows or feeds: the channel between columns B and C (116 um
wide) and the east ends of column A's streets. Setting column B at 0.65 kept
most of the channel's markers and added those of B-C, as the trials of release
1.2 found. We kept column B at 0.7 and the band of 60 um, which lets groups stand
near the logic beside the boundary. The first layout was routed in detail at
1,311 markers and the router cleared them with no violation, as it did each
layout since.

Spare reach
-----------

.. list-table:: Logic cells within 150 um of a spare group, after global placement
   :header-rows: 1

   * - Run
     - Groups (always on, switched)
     - Straight line
     - Along x plus y
     - Farthest, straight line
   * - v5, 1% in proportion
     - 34 (21, 13)
     - about 82%
     - 70.8%
     - 295 um
   * - v8, 1.5% in proportion
     - 51 (31, 20)
     - 90.6%
     - 82.7%
     - 240 um
   * - v7, 2% in proportion
     - 68 (42, 26)
     - 96.8%
     - 87.6%
     - 199 um
   * - final, added until every row point is within 150 um
     - 66 (24, 42)
     - 100.0% in both domains
     - 96.8% always on, 96.5% switched
     - 145 um

At 2% in proportion the always-on rows reached 65.1% at placement, over the 65%
of design review R12, and the switched rows, which hold most of the empty row
area, still had cells 200 um from a group. Counting by reach puts more groups in
the switched region and fewer in the always-on one, and the always-on rows came
to 63.5%. The reach of the final run is counted against groups of each cell's
own domain (design review G4), and the v-runs against all groups.

Routing and ECO
---------------

Each run to GDS routed in detail with no router violation and no antenna.

.. list-table:: Final run (``build/grade150`` of the release's commit)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Placement, ideal clocks
     - +0.21
     - not read
     -
   * - Clock tree and repair
     - +0.26
     - +0.08
     - trunks of 3 always-on and 3 switched buffers, switched gate at
       (1,201.4, 812.7) for 383 sinks
   * - Global route
     - +0.587
     - +0.051
     - 791 markers
   * - ECO round 0, extracted
     - +0.387
     - +0.047
     - 11 slew misses
   * - ECO round 1
     - +0.382
     - +0.115
     - no slew or capacitance miss

On the routed layout C3 kept 0.68 ns. The switched read registers are clocked
2.14 to 2.49 ns after the edge and the 82 registers taken at E3 at 1.86 ns, so
the skew against the stage grew to about 0.5 ns, but repair took the data path
from 5.8 to 4.9 ns. No lend from C4 was needed. The SRAM clock leads are 0.48 to
0.84 ns, with C1 at least 0.54 ns, C2 at least 0.71 ns and the hold at the
macros' inputs at least 0.14 ns at the fast corner
(``scripts/sram_clock_budget.tcl`` on the routed layout).

Clamp strip
-----------

The hand-off of the first routed layout stopped in the UPF read-back: one of the
125 outputs of ``PD_SW`` was read by a cell that was no clamp. Hold repair had
put two cells (``hold20142``, a ``sg13g2_dlygate4sd3_1``, and ``hold23151``)
between the switched flop ``u_switched.sw_alive`` and its clamp, and the timer
had put them in the clamps' group beside the clamp that they drive. On ``VDD``
their input would float in standby. ``place_new_cells`` now moves any cell of
that group that a switched cell drives into the switched group, so it stands
inside the fence on ``VDD_SW``. Release 1.2's layout had no such cell, and its
rebuild keeps its DEF and GDS.

Sign-off
--------

``signoff run signoff/sram_subsystem_150.toml --record`` on the final layout
(``build/grade150`` of ``7cbabcc``, 47 min 16 s with 8 threads) ended with::

    SIGNOFF PASS sram_subsystem_150: 31 passed; not applicable: levels, faults, record

and wrote the grade's 17 figures to ``runs/signoff.csv``.

.. list-table:: The grade's final layout at sign-off
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Measured
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - at least +0.333
     - +0.383, +0.584, +3.722
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - at least +0.05
     - +0.114, +0.101, +0.115
   * - Worst data transition at slow
     - at most 0.667 ns
     - 0.595 ns
   * - Power at the parallel March, hclk at 6.667 ns
     - at most 125 mW
     - 119.0 mW
   * - Static drop, ``VDD``, ``VDD_SW``, ``VSS``
     - at most 1.6%
     - 0.43%, 0.42%, 0.59%
   * - hclk insertion delay, latest of 3,866 sinks
     - at most 3.0 ns
     - 2.404 ns (``scripts/insertion_delay.tcl``, routed, extracted)
   * - Placed cells, cell area
     -
     - 42,743, 625,984 um2
   * - Outline, ports, pins and pin order against release 1.2's final DEF
     - unchanged
     - unchanged (``frozen``)

The worst setup path of ``func`` is the DMA port's address into the collar of
bank 5, at the top of column C (C1). The own checks passed on the final layout
(``make grade150-checks``): scan shift through the eight chains (670, 670, 670,
669, 391, 391, 391 and 314 flops), the four isolation runs, both reset runs, the
repair proof at three seeds, the insertion delay, the region utilization (always-on
rows 64.4% at placement) and the floorplan rules at placement and on the routed
layout, each with its self-test. The hand-off views were built and read back
(``make grade150-handoff``), with the footprint of release 1.2 (0 differences)
and the 125 clamps on the 125 outputs of ``PD_SW``.

The picture is the grade's routed layout (``doc/images/layout.png``): column A
always on in the west, and the switched columns B and C with B east of the middle.

Not checked
-----------

The always-on rows were at 64.9% after global placement and 64.4% at
placement, under the 65% of design review R12 by less than one point, so a
larger netlist would meet that rule only with fewer always-on spare groups. The
spare reach does not follow the routes around the macros (design review G5). No
spare group has been used by a fix yet, so no metal-only change has been
routed on this layout.
