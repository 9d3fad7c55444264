12-bank part
============

The 12-bank part is release 1.5's function with ``NUM_BANKS`` at 12, laid out
afresh at 133 MHz in an outline of its own (Plan, 12-bank part). Every trial
below ran ``make bank12-global-route`` with 4 threads, from the same 12-bank
netlist, in a worktree of its own with the settings named. Markers are those of
the global route stage's last round, counted by spot with
``scripts/congestion_map.py``, and slacks are the flow's estimates at global
route, at the slow corner for setup and the fast corner for hold. Row
utilization is ``scripts/region_utilization.py`` on the placement, with the
clamp strip and the spare groups counted.

Floorplans tried
----------------

The first run used the 14-bank scripts unchanged: column A 40 um in from the
west edge, a channel of about 70 um to its east, 10 um halos all round and the
52% outline. Its spare stage had not ended after 20 minutes, and it was stopped.
The trials that followed changed one thing each against the run named.

.. list-table:: Trials at global route
   :header-rows: 1

   * - Run
     - Change
     - Always-on rows
     - Markers
     - Channel west of A
     - Channel A-B, switched side
     - Streets of A
     - Setup, hold (ns)
   * - east
     - Column A against the clamp strip, channel to its west, 52%
     - 73.7%
     - 4,073
     - 1,208
     - 641
     - 1,651
     - +0.543, +0.046
   * - halo
     - east with a 3.78 um halo on macro backs and sides
     - 70.3%
     - 3,334
     - 1,268
     - 526
     - 1,060
     - +0.548, +0.039
   * - rise
     - halo with every column raised by half the free height
     - 71.4%
     - 6,478
     - 2,368
     - 1,644
     - 1,085
     - -0.890, -0.054
   * - gap
     - halo with column B at 70% of the switched width
     - 70.0%
     - 3,931
     - 1,377
     - 556 (381 between B and C)
     - 1,011
     - +0.650, +0.084
   * - west
     - halo with column A against the west edge, channel to its east
     - 68.9%
     - 4,452
     - (846 east of A, 737 over A)
     - 759
     - 1,119
     - +0.145, +0.080
   * - street
     - halo with streets of 140 um
     - 71.5%
     - 4,566
     - 1,167
     - 1,149
     - 1,244
     - +0.353, -0.010
   * - grow
     - halo at 49% starting utilization
     - 64.7%
     - 2,818
     - 1,159
     - 484
     - 777
     - +0.604, +0.090
   * - face
     - grow with every column turned over to face the band
     - 63.2%
     - 1,179
     - 454
     - 277
     - 321
     - +0.508, +0.015

Every 52% trial left the always-on rows over 65%. Its third is 743 um wide
against a macro of 596 um, so the halos, the well gap and the clamp strip take
a larger share of it than at 14 banks, while the always-on logic hardly shrinks
(343,754 um2 at placement, against 339,057 um2 at 14 banks). The narrow halos
gave back 3.4 points, and no arrangement of the columns gave more. The core
was then grown to 49%, as the plan provides.

The maps of the 52% trials all look alike. The channel west of column A is
crowded over the height of the upper macros, where the read words, fail maps
and clock nets of the collars in both streets rise to the ports and the
analyzer in the band, and the west ends of the streets are crowded where those
wires turn into the channel. The nets named most often there were the collars'
``read_raw``, the clock tree, the ports' ``return_data`` and the fail maps.
Raising the columns put a second band below them but sent the ports' wires
down past the whole column, which doubled the markers. Moving column B east
only moved the switched read words' markers into the channel between B and C,
and wider streets gave rows to the streets that the band then lacked.

.. figure:: ../doc/images/bank12_trial_halo.png

   Markers of the halo trial (52%). Macros are grey, the boundary green,
   horizontal markers orange to red and vertical ones violet, darker where
   the excess is larger.

Growing the core took the always-on rows under 65% and the markers to 2,818,
with the same pattern. Turning the columns over then took the top macro's
collar into the band and left one collar in the half street, so that only the
middle street's two collars send their wires up past one macro. The channel
west of A fell from 1,159 to 454 markers and the streets from 777 to 321.

.. figure:: ../doc/images/bank12_trial_grow.png

   Markers of the grow trial (49%).

.. figure:: ../doc/images/bank12_trial_face.png

   Markers of the face trial, the floorplan that was kept.

The worst paths at placement were short register-to-register paths in the
ports in every trial, with the reset and isolation inputs next:

.. code-block:: text

   halo  u_dma_port.addr_word[6] -> u_dma_port.state[0]   +0.40 ns (func, slow, placement)
   face  u_cpu_port.state[1]    -> u_dma_port.state[2]   +0.28 ns (func, slow, placement)
   face  hresetn                -> u_reg_port.word[8]    +1.58 ns

The face floorplan was kept, with the spare reach taken along x plus y (Plan,
12-bank part, Spare groups). Its 1,179 markers are under the 2,000 at which the
plan starts detailed routing, but over the target of zero.

Closure
-------

The layout was then built to GDS with ``make bank12-final bank12-gds`` on 8
threads, with the face floorplan and a spare reach of 180 um along x plus y
(32 always-on and 58 switched groups, 1,170 cells). At placement the always-on
rows were 64.5% full with the clamp strip and 65.0% without it, and the switched
rows 15.4%. Global route ended in its first round with 564 markers, 246 of them
in the channel west of column A and 169 at the west end of its middle street,
with setup at +0.526 ns and hold at +0.024 ns on the route's estimate.
Detailed routing ended with no violation and no antenna.

On the extraction after detailed routing, setup was +0.523 ns and hold +0.076
ns, but three pins missed the 0.75 ns transition limit by 0.02 ns, all on one
net: a ``sg13g2_nor2_2``, the largest NOR2 of the library, driving 435 um of wire
from the band to the boundary. The routed ECO stage repairs such misses in
rounds, and in the first build each round lost setup: +0.341, +0.227 and
+0.134 ns after the three rounds, while the three misses stayed, because the
repair reads the incremental route's estimate, on which the wire meets its
limit, and each round also padded hold and sized clamps. The part's settings
now ask the rounds to act only on what the last extraction missed, and a slow
net gets a ``sg13g2_buf_4`` beside its driver. One round then buffered two nets
and ended with setup +0.523 ns, hold +0.076 ns and no transition miss.

.. code-block:: text

   eco: round 0, setup 0.523 ns, hold 0.076 ns, slew 3, capacitance 0, router violations 0, antennas 0
   eco: round 1, 2 slow nets buffered at their drivers
   eco: round 1, setup 0.523 ns, hold 0.076 ns, slew 0, capacitance 0, router violations 0, antennas 0

The routed insertion delay of ``hclk`` is 2.298 ns at the latest of 3,518 sinks
(limit 3.0 ns), the worst clock transitions are 0.224 ns (``hclk``) and 0.128
ns (``tck``), and the worst data transition is 0.674 ns, all from
``scripts/insertion_delay.tcl`` on the extracted final layout.

Sign-off record
---------------

``signoff run signoff/sram_subsystem_12bank.toml --record`` with every check but
``rebuilt`` (the hand-off views were built afterwards) ran on this layout in 93
minutes on a loaded machine. 29 checks passed, and the goals stayed open on the
die area alone, which is listed: 2.772 mm2 against the 2.6 mm2 of the limit
(Plan, 12-bank part, Die and core). The 32 faults (the mutants of ECO 1 and ECO 2
on the part's copy and two of its own) were all caught. The record wrote 17
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       32 of 32 items passed
   OPEN  goals        9 of 10 items passed
   figures: bench_march_cycles=2584 ... die_area_um2=2.7717e+06 ... power_mw=93.516 period_ns=7.5
            setup_slack_ns=0.52521 hold_slack_ns=0.075526

.. list-table:: Sign-off figures of the 12-bank part
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at the slow corner, func / standby / shift
     - +0.525 / +0.671 / +2.554 ns (at least +0.375)
   * - Hold at the fast corner, func / standby / shift
     - +0.076 / +0.076 / +0.076 ns (at least +0.05)
   * - Power at the parallel March
     - 93.5 mW (at most 106.0)
   * - Static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 0.31 / 0.27 / 0.45% (at most 1.6%)
   * - Cells, synthesized / placed
     - 22,127 / 37,584
   * - March, uncontended read
     - 2,584 cycles, 5 cycles

The excerpt of the run is ``signoff/reports/bank12-record-excerpt.txt``.
