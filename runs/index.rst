Runs
====

One line a run of the flow. Slacks are at the slow corner in the functional
mode; hold before the clock tree is with ideal clocks. Area is the standard-cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Synthesis, 12 banks
     - ``77a2497``
     - synthesis
     - -0.92 (estimate)
     - -10.95 (estimate)
     - not timed
     - not routed
     - not routed
     - 363,319
     - Bank count from the first synthesis
   * - Synthesis, 14 banks
     - ``77a2497`` with 14 banks
     - synthesis
     - -0.86 (estimate)
     - not read
     - not timed
     - not routed
     - not routed
     - not read
     - Bank count from the first synthesis
   * - Trial placement, 12 banks
     - ``77a2497``
     - placement
     - +1.00
     - 0
     - -0.41
     - 8% of the die (trial global route)
     - not routed
     - about 418,000
     - Trial placement at twelve banks
   * - Placement, 14 banks
     - ``8cdc874``
     - placement
     - +1.08
     - 0
     - -0.40
     - not routed
     - not routed
     - 513,078
     - Placement at fourteen banks
   * - First clock tree and global route
     - ``ba72383`` on the placement of ``8cdc874``
     - global route (stopped on overflow)
     - +0.53
     - 0
     - +0.075
     - 16,075 markers
     - not routed
     - not read
     - First clock tree and global route
   * - Route at 894 markers (netlist of 05:02)
     - ``5fb82d4``
     - GDS
     - -0.213 (sign-off)
     - -0.64 (sign-off)
     - -0.003 (sign-off)
     - 894 markers
     - 0
     - not read
     - Grid, channels and routing to GDS
   * - First full sign-off (netlist of 05:02)
     - ``a079346`` flow of the working tree
     - sign-off
     - -0.151
     - -0.151
     - -0.050
     - about 1,000 markers
     - 0 (DRC clean, LVS clean)
     - 551,540
     - First full sign-off
   * - Route on the RTL of ``6b05a7a``
     - ``0a450e3``
     - GDS
     - +0.13 (flow's extraction)
     - 0
     - +0.09 (flow's extraction)
     - 1,587 markers
     - 0
     - not read
     - Grid, channels and routing to GDS
   * - Second full sign-off
     - ``0a450e3``, RTL ``6b05a7a``
     - sign-off
     - -0.379
     - -0.446
     - +0.075
     - 1,587 markers at global route
     - 0 (DRC clean, LVS clean)
     - 563,643
     - Second full sign-off
   * - Gate-level proofs on the final layout
     - ``0a450e3``, RTL ``6b05a7a``
     - gate simulation
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - not read
     - Gate-level proofs on the final layout
   * - Return path strip, drivers of the crossings held at the boundary
     - ``20710d4``
     - GDS, sign-off slack and electrical
     - -0.163 (global route), -0.384 (sign-off)
     - not read
     - -0.059 (global route), +0.030 (sign-off)
     - 1,918 markers
     - 0 router violations
     - not read
     - Return path against the boundary
   * - Routed timing against sign-off
     - layout of ``0a450e3``, flow of ``19ae3d5``
     - timing of the routed layout
     - -0.381 (flow), -0.379 (sign-off)
     - -0.446 (sign-off)
     - +0.075 (sign-off)
     - 1,587 markers
     - 0
     - as the second full sign-off
     - Routed timing against sign-off
   * - ECO on the second sign-off's layout
     - routed database of ``0a450e3``, ECO of ``19ae3d5``
     - GDS
     - +0.059 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 1,587 markers
     - 0
     - 861 more than before the ECO
     - ECO on the routed design
   * - Grid rework for IR drop
     - ``5fa8fa4`` with the new grid
     - GDS, sign-off ir, grid, power, routing and drc
     - +0.31 (flow's extraction)
     - 0
     - +0.04 (flow's extraction)
     - 1,324 markers
     - 0 (DRC clean, LVS not run)
     - not read
     - Grid rework for IR drop
   * - Hand-off views of the second full sign-off's layout
     - ``5fa8fa4``, layout of ``0a450e3``
     - hand-off views
     - -0.379 (hand-off netlist, SPEF and SDC)
     - not read
     - +0.075 (hand-off netlist, SPEF and SDC)
     - no route run
     - not run
     - not read
     - Hand-off views
   * - Whole sign-off from a clean checkout
     - ``9f948ad``
     - GDS, whole sign-off, own checks
     - +0.114 (sign-off, func slow)
     - 0
     - +0.096 (sign-off, func fast)
     - 1,522 markers
     - 0 (DRC clean, LVS clean)
     - 562,558
     - Whole sign-off from a clean checkout
   * - Placement density 0.40 on the old netlist
     - ``fe6ae91`` with ``placement_density`` 0.40
     - GDS, sign-off slack, electrical, routing, antenna, placement, macros
     - +0.043 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 586 markers
     - 0 router violations
     - not read
     - Global-route overflow in the switched region
   * - Arbitration change, placement density 0.60
     - ``7058a7c`` netlist, flow of ``fe6ae91``
     - GDS, sign-off slack, clocks and electrical
     - +0.024 (flow)
     - 0
     - -0.012 (sign-off, standby fast)
     - 1,488 markers
     - 0 router violations
     - not read
     - Global-route overflow in the switched region
   * - Arbitration change, placement density 0.40
     - ``7058a7c`` netlist, density 0.40
     - GDS, whole sign-off (port skew missed in standby)
     - +0.115 (flow)
     - 0
     - +0.075 (flow)
     - 1,290 markers
     - 0 (DRC clean, LVS clean)
     - not read
     - Global-route overflow in the switched region
   * - Clock gates at their registers
     - ``f1474e4``
     - GDS, sign-off slack, clocks and electrical
     - +0.056 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 1,288 markers
     - 0 router violations
     - not read
     - Global-route overflow in the switched region
   * - Whole sign-off from a clean checkout, SIGNOFF PASS
     - ``8e88c8e``
     - GDS, whole sign-off, own checks
     - +0.056 (sign-off, func slow)
     - 0
     - +0.068 (sign-off, func fast)
     - 1,288 markers
     - 0 (DRC clean, LVS clean)
     - 555,515
     - Whole sign-off from a clean checkout of 8e88c8e
   * - Release 1.0, under the release bars
     - ``5549c6f``
     - GDS, whole sign-off with ``--release``, own checks
     - +0.056 (sign-off, func slow)
     - 0
     - +0.068 (sign-off, func fast)
     - 1,288 markers
     - 0 (DRC clean, LVS clean)
     - 555,515
     - Release 1.0
   * - Release 1.1, under the release bars, with the new hand-off views
     - ``febafa3``
     - GDS, hand-off views and read-backs, whole sign-off with ``--release``, own checks
     - +0.056 (sign-off, func slow)
     - 0
     - +0.068 (sign-off, func fast)
     - 1,288 markers
     - 0 (DRC clean, LVS clean)
     - 555,515
     - Release 1.1, Hand-off views of release 1.1
   * - Margin layout trial t1, new repair settings
     - ``d333fee`` and the repair settings of ``2238e72``
     - global route
     - +0.617 (flow)
     - 0
     - -0.173 (flow)
     - 828 markers
     - not routed
     - not read
     - Global-route overflow of the margin layout
   * - Trial t2, t1 and routability-driven placement
     - as t1
     - global route
     - +0.944 (flow)
     - 0
     - +0.056 (flow)
     - 3,903 markers
     - not routed
     - not read
     - Global-route overflow of the margin layout
   * - Trial t3, t1 and column B moved east
     - as t1, ``boundary_gap_share`` 0.7
     - GDS, sign-off slack, electrical and power
     - +0.720 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 871 markers
     - 0 router violations
     - not read
     - Global-route overflow of the margin layout
   * - Trials t4, u1 to u7, floorplan and placement changes
     - as t1
     - global route
     - +0.511 to +1.118 (flow)
     - 0
     - +0.006 to +0.088 (flow)
     - 657 to 3,557 markers
     - not routed
     - not read
     - Global-route overflow of the margin layout
   * - Margin layout, collar registers padded, whole sign-off of the built layout
     - ``31e3472``
     - GDS, whole sign-off (views of 1.1, so rebuilt and record failed)
     - +0.776 (sign-off, func slow)
     - 0
     - +0.103 (sign-off, func fast)
     - 657 markers
     - 0 (DRC clean, LVS clean)
     - 597,843
     - Margin layout
   * - Margin layout, macro clock buffers buf_16
     - ``31e3472`` and the clock tree change of ``efe1101``
     - GDS, own checks, hand-off views
     - +0.673 (flow)
     - 0
     - +0.069 (flow)
     - 669 markers
     - 0 router violations
     - not read
     - Margin layout
   * - Whole sign-off from a clean checkout with ``--record``, layout of release 1.2
     - ``23f3836``
     - GDS, hand-off views and read-backs, whole sign-off, own checks
     - +0.772 (sign-off, func slow)
     - 0
     - +0.069 (sign-off, func fast)
     - 669 markers
     - 0 (DRC clean, LVS clean)
     - 594,163
     - Margin layout
   * - Hand-off models over the clock edge, footprint check, SDC transition limit
     - working checkout on ``3fa5a40``, layout of ``febafa3``
     - hand-off views and read-backs
     - +0.056 (hand-off netlist, SPEF and SDC)
     - not read
     - +0.068 (hand-off netlist, SPEF and SDC, func fast)
     - no route run
     - not run
     - not read
     - Hand-off models over the clock edge
   * - Release 1.2, under the release bars
     - ``b438419``
     - GDS, hand-off views and read-backs, whole sign-off with ``--release``, own checks
     - +0.772 (sign-off, func slow)
     - 0
     - +0.069 (sign-off, func fast)
     - 669 markers
     - 0 (DRC clean, LVS clean)
     - 594,163
     - Release 1.2
   * - ECO 1, first patch with a weak decode at the log
     - working checkout on ``42918db``
     - ECO rounds (stopped, not kept)
     - not read
     - not read
     - not read
     - incremental route
     - 14 slew misses, then 702 hold buffers in the ECO round
     - not read
     - ECO 1: the held ECC log
   * - ECO 1, gate patch on the routed layout of release 1.2, whole sign-off with ``--record``
     - ``571d41c``
     - patch, ECO rounds (nothing to repair), fill, GDS, hand-off views, whole sign-off, own checks
     - +0.770 (sign-off, func slow)
     - 0
     - +0.069 (sign-off, func fast)
     - incremental route
     - 0 (DRC clean, LVS clean)
     - 594,940
     - ECO 1: the held ECC log
   * - DRC and LVS run time, layouts of releases 1.1 and 1.2
     - ``febafa3`` rebuilt, GDS of ``b438419``
     - sign-off drc and lvs, with and without the extra rules
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 (DRC clean, LVS clean)
     - not read
     - DRC and LVS run time of release 1.2
   * - Release 1.3, release 1.2 and ECO 1 under the release bars
     - ``5c927cc``
     - both layouts to GDS, hand-off views and read-backs, both whole sign-offs with ``--release``, own checks
     - +0.770 (sign-off, ECO, func slow)
     - 0
     - +0.069 (sign-off, ECO, func fast)
     - incremental route of the ECO
     - 0 (DRC clean, LVS clean)
     - 594,940
     - Release 1.3
   * - ECO 1, self-tests of the patch's guard and of the fill restore, and the ECO again
     - ``9a0de69``
     - patch to its guard, fill restore, patch, fill and GDS of the ECO
     - not timed
     - not timed
     - not timed
     - incremental route of the ECO
     - 0 (router)
     - not read
     - ECO 1: the held ECC log
   * - 150 MHz grade, release 1.2's routed layout timed at 6.667 ns
     - ``1fb11f4``
     - timing of the routed layout only
     - -0.062
     - not read
     - not read
     - not routed again
     - not read
     - not read
     - 150 MHz speed grade
   * - 150 MHz grade, first layout (release 1.2's floorplan, 34 spare groups)
     - ``1fb11f4``
     - detailed route
     - +0.53 (route stage)
     - 0
     - +0.03 (route stage)
     - 1,311 markers
     - 0 (router)
     - not read
     - 150 MHz speed grade
   * - 150 MHz grade, eight floorplan and spare trials (v1 to v8)
     - ``1fb11f4`` with the trial's setting
     - global route
     - +0.281 to +0.680 (estimate)
     - not read
     - +0.040 to +0.088 (estimate)
     - 641 to 1,053 markers
     - not routed
     - not read
     - 150 MHz speed grade
   * - 150 MHz grade, 68 spare groups in proportion, column B east
     - ``1fb11f4`` with column B east and 2% of spares
     - GDS, sign-off of logic, timing and layout
     - +0.444 (ECO round 1)
     - 0
     - +0.112 (ECO round 1)
     - 715 markers
     - 0 (router)
     - not read
     - 150 MHz speed grade
   * - 150 MHz grade, spare groups by reach, before the clamp-group fix
     - ``f4bdbf1``
     - GDS, hand-off (stopped in the UPF read-back), whole sign-off without views or record
     - +0.363 (sign-off, func slow)
     - 0
     - +0.084 (sign-off, standby fast)
     - 796 markers
     - 0 (DRC clean, LVS clean)
     - 625,485
     - 150 MHz speed grade
   * - 150 MHz grade, final layout, whole sign-off with ``--record``
     - ``7cbabcc``
     - GDS, hand-off views and read-backs, whole sign-off, own checks
     - +0.383 (sign-off, func slow)
     - 0
     - +0.101 (sign-off, standby fast)
     - 791 markers
     - 0 (DRC clean, LVS clean)
     - 625,984
     - 150 MHz speed grade
   * - Release 1.4, releases 1.2 and 1.3 and the 150 MHz grade under the release bars
     - ``9f65a96``
     - three layouts to GDS, hand-off views and read-backs, three whole sign-offs with ``--release``, own checks
     - +0.383 (sign-off, grade, func slow)
     - 0
     - +0.101 (sign-off, grade, standby fast)
     - 791 markers (grade), 669 (1.2)
     - 0 (DRC clean, LVS clean)
     - 625,984 (grade)
     - Release 1.4
   * - ECO 2, word select by the read data (first build)
     - ``4edf3fd`` (working copy)
     - patch, routing of the changed nets, final
     - +0.38 (flow, extracted)
     - 0
     - +0.11 (flow, fast)
     - changed nets only
     - 0 (router); 2 pins over 0.667 ns of slew
     - 625,984
     - ECO 2: the overrun interrupt from spare cells
   * - ECO 2, six roles, scan stitched after the last flop's first cell
     - ``fd6d85d`` (working copy)
     - patch, routing, final, sign-off logic group
     - +0.38 (flow, extracted)
     - 0
     - +0.11 (flow, fast)
     - changed nets only
     - 0 (router); sign-off equiv failed on 2 registers
     - 625,984
     - ECO 2: the overrun interrupt from spare cells
   * - ECO 2, spare cells on the grade's routed layout, whole sign-off with ``--record``
     - ``835e212``
     - patch, routing of 97 nets, final, GDS, hand-off views, whole sign-off
     - +0.377 (sign-off, func slow)
     - 0
     - +0.102 (sign-off, standby fast)
     - changed nets only, 0 router violations
     - 0 (DRC clean, LVS clean)
     - 625,984
     - ECO 2: the overrun interrupt from spare cells
   * - Release 1.5, releases 1.2, 1.3 and 1.4 and ECO 2 under the release bars
     - ``f0e3695``
     - four layouts to GDS, hand-off views and read-backs, four whole sign-offs with ``--release``, own checks
     - +0.377 (sign-off, ECO 2, func slow)
     - 0
     - +0.102 (sign-off, ECO 2, standby fast)
     - 791 markers (grade, kept by ECO 2), 669 (1.2)
     - 0 (DRC clean, LVS clean)
     - 625,984 (ECO 2)
     - Release 1.5
   * - Hand-off models over the data edge, release 1.5 and the 12-bank part
     - working checkout on ``6dd130b``, layouts of releases 1.2 and 1.5
     - hand-off views and read-backs
     - +0.377 (hand-off netlist, release 1.5, func slow)
     - not read
     - +0.102 (hand-off netlist, release 1.5, standby fast)
     - no route run
     - not run
     - not read
     - Hand-off models over the data edge
   * - 12-bank floorplan trials (east, halo, rise, gap, west, street, grow, face)
     - ``346249a``, worktrees with the settings of each trial
     - global route
     - +0.508 (face, flow's estimate) to -0.890 (rise)
     - not read
     - +0.015 (face) to -0.054 (rise)
     - 1,179 (face) to 6,478 (rise) markers
     - not routed
     - not read
     - 12-bank part, Floorplans tried
   * - 12-bank part to GDS
     - ``f5f793f``
     - final layout and GDS
     - +0.523 (flow's extraction)
     - 0
     - +0.076 (flow's extraction)
     - 564 markers
     - 0 router violations
     - 560,813
     - 12-bank part, Closure
   * - Release 1.6, all five parts under the release bars
     - ``d21b1ce``
     - five layouts to GDS, hand-off views and read-backs, five whole sign-offs with ``--release``, own checks
     - +0.525 (sign-off, 12-bank part, func slow)
     - 0
     - +0.076 (sign-off, 12-bank part, func fast)
     - 564 markers (12-bank), 791 (grade), 669 (1.2)
     - 0 (DRC clean, LVS clean)
     - 560,813 (12-bank)
     - Release 1.6
   * - 12-bank trials at 52% (face52, gap65, cover, centre, strip)
     - ``611e7ce``, worktrees with the settings of each trial
     - global route
     - +0.757 (face52, flow's estimate) to +0.650 (centre)
     - not read
     - +0.094 (face52) to +0.020 (cover)
     - 1,679 (gap65) to 3,299 (centre) markers
     - not routed
     - not read
     - 12-bank part, At 52%
   * - 12-bank trials routed at 52% (cover, strip, strip with port buffers held)
     - ``611e7ce``, worktrees, route limit raised to 3,000
     - detailed route; strip to GDS with sign-off's slack and electrical checks
     - +0.557 (strip, sign-off), +0.541 (port buffers held, sign-off)
     - 0
     - +0.050 (strip, sign-off), +0.070 (port buffers held, sign-off)
     - 2,041, 2,611 and 2,644 markers
     - 0 router violations in all three
     - not read
     - 12-bank part, Routed at 52%
   * - 12-bank part at 52% to GDS, sign-off with ``--record`` on every layout check
     - ``51c385e``
     - final layout and GDS, hand-off views, 24 sign-off checks, own checks
     - +0.541 (sign-off, func slow)
     - 0
     - +0.070 (sign-off, func fast)
     - 2,644 markers
     - 0 (DRC clean, LVS clean)
     - 551,960
     - 12-bank part, Closure at 52%
   * - Release 1.7, all five parts under the release bars, one run from an empty build folder
     - ``3ce1910``
     - five layouts to GDS, hand-off views and read-backs, five whole sign-offs with ``--release``, own checks
     - +0.541 (sign-off, 12-bank part, func slow)
     - 0
     - +0.070 (sign-off, 12-bank part, func fast)
     - 2,644 markers (12-bank), 791 (grade), 669 (1.2)
     - 0 (DRC clean, LVS clean)
     - 551,960 (12-bank)
     - Release 1.7
   * - Power baseline of release 1.7's 12-bank layout, three workloads
     - ``d3dad31``, the script uncommitted
     - power script on the final layout
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - 551,960
     - Power baseline of the 12-bank part
   * - Clock-gated part, first layout, with the flow's own sign-off
     - ``4bd0cee`` and the ECO fixes of ``7673af1``
     - final layout and GDS, whole sign-off but for the views
     - +0.398 (flow's extraction)
     - 0
     - +0.075 (flow's extraction)
     - 2,628 markers
     - 0 router violations; sign-off port skew 0.684 ns over 0.5
     - not read
     - Clock-gated 12-bank part, First layout
   * - Clock-gated part, layouts 2 and 3, port register window
     - working tree between ``4bd0cee`` and ``c02ceb1``: 0.35 ns with ``buf_1``, then 0.15 ns with ``buf_2``
     - final layout and GDS, sign-off
     - +0.440, +0.679 (flow's extraction)
     - 0
     - +0.072, +0.077 (flow's extraction)
     - 2,711 and 2,781 markers
     - 0 router violations; sign-off clocks missed (port skew, then clock slew of 4 pins)
     - not read
     - Clock-gated 12-bank part, Port registers in the window
   * - Clock-gated part, layout 4, record run
     - ``c02ceb1`` (``buf_4``), views committed in ``e057266``
     - final layout and GDS, hand-off views, sign-off with ``--record`` on the main figures
     - +0.559 (sign-off, func slow)
     - 0
     - +0.062 (sign-off, standby fast)
     - 2,664 markers
     - 0 router violations (sign-off routing, lvs passed)
     - 540,715
     - Clock-gated 12-bank part, Results
   * - Release 1.8, all six parts under the release bars, one run from an empty build folder
     - ``812476f``
     - six layouts to GDS, hand-off views and read-backs, six whole sign-offs with ``--release`` (ECO 1's stopped for memory, then run alone on the same build), own checks
     - +0.559 (sign-off, clock-gated part, func slow)
     - 0
     - +0.062 (sign-off, clock-gated part, standby fast)
     - 2,664 markers (clock-gated), 2,644 (12-bank), 791 (grade), 669 (1.2)
     - 0 (DRC clean, LVS clean)
     - 540,715 (clock-gated)
     - Release 1.8
   * - Release 1.9, drain counter released from the counter, front-ends cleared through their reset pins
     - ``4e1a2e9``, RTL only
     - RTL benches
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Resets and power inputs, release 1.9, How the mend was reached
   * - Release 1.9, front-ends cleared through their reset pins from the counter
     - ``8969b30``
     - final layout, report of the reset assertions through clear-to-Q arcs
     - +0.731 at global route; -2.922 in the report (front-end clear at the macros)
     - 0
     - +0.019 at global route
     - 1,642 markers
     - 0 router violations
     - not read
     - Resets and power inputs, release 1.9, How the mend was reached
   * - Release 1.9, synchronous front-end clear
     - ``852efea``
     - global route
     - +0.669 (flow's estimate)
     - 0
     - +0.039 (flow's estimate)
     - 3,203 markers, over the guard of 3,000
     - not routed
     - not read
     - Resets and power inputs, release 1.9, Layouts
   * - Release 1.9, guard of 4,000 markers
     - ``cb41f4a``
     - final layout and GDS, hand-off views, sign-off with ``--record``
     - +0.51 (flow's extraction)
     - 0
     - +0.13 (flow's extraction)
     - 3,203 markers
     - 0 router violations; sign-off, stopped before its faults and record checks, missed crossings (4 unlisted) and fanout (a tree root of 9)
     - not read
     - Resets and power inputs, release 1.9, Layouts
   * - Release 1.9, tree roots split above 8 loads, record run
     - ``4d0dc62``
     - final layout and GDS, hand-off views, sign-off with ``--record`` on the main figures
     - +0.564 (sign-off, func slow)
     - 0
     - +0.066 (sign-off, func fast)
     - 3,258 markers
     - 0 router violations (sign-off routing, lvs and drc passed)
     - 546,202
     - Resets and power inputs, release 1.9, Layouts
   * - Release 1.9, the delivered part under the release bars, one run from an empty build folder
     - ``3d96bba``
     - layout to GDS, hand-off views and read-backs, whole sign-off with ``--release``, own checks
     - +0.564 (sign-off, func slow)
     - 0
     - +0.066 (sign-off, func fast)
     - 3,258 markers
     - 0 (DRC clean, LVS clean)
     - 546,202
     - Release 1.9
   * - Release 1.10, alive samples, first layout
     - ``c25f386``
     - final layout and GDS, hand-off views, sign-off
     - +0.657 (flow's extraction)
     - 0
     - +0.11 (flow's extraction)
     - 2,718 markers
     - 0 router violations; sign-off failed port skew (0.567 and 0.644 ns) and the part's bench (ECC events one edge later)
     - not read
     - Alive check, release 1.10, Layouts
   * - Release 1.10, late gates lifted, record run
     - ``1e49d9d``, signed off on ``2fd7fdc``
     - final layout and GDS, hand-off views, sign-off with ``--record``
     - +0.569 (sign-off, func slow)
     - 0
     - +0.090 (sign-off, standby fast)
     - 2,740 markers
     - 0 router violations (sign-off routing, lvs and drc passed)
     - 552,779
     - Alive check, release 1.10, Record run
   * - Release 1.10, the delivered part under the release bars, one run from an empty build folder
     - ``7c835f1``
     - layout to GDS, hand-off views and read-backs, whole sign-off with ``--release``, own checks
     - +0.569 (sign-off, func slow)
     - 0
     - +0.090 (sign-off, standby fast)
     - 2,740 markers
     - 0 (DRC clean, LVS clean)
     - 552,779
     - Release 1.10
