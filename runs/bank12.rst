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

At 52%
------

The 49% core of release 1.6 rested on the 65% row estimate of design review R12,
and every 52% floorplan above was judged at global route before the columns were
turned. The part was therefore laid out again at the specification's 52%, on
the same netlist. Each trial below ran ``make bank12-global-route`` with 4
threads (face52 with 8) in a worktree of its own and changed one thing against
the run named.
All of them have the turned columns, the one-row halos on the macros' backs and
sides, and column A against the boundary side of the always-on third.

.. list-table:: Trials at 52%, global route
   :header-rows: 1

   * - Run
     - Change
     - Always-on rows
     - Markers
     - Channel west of A
     - Channel A-B, switched side
     - Street A0, west end and middle
     - Setup, hold (ns)
   * - face52
     - The kept floorplan of release 1.6 at 52%
     - 70.6%
     - 2,908
     - 1,315
     - 705
     - 237, 218
     - +0.757, +0.094
   * - gap65
     - face52 with column B at 65% of the switched gaps
     - 70.8%
     - 1,679
     - 921
     - 147
     - 199, 184
     - +0.656, +0.078
   * - cover
     - gap65 with the spare groups as a set cover (21 and 42 groups, from 28 and 62)
     - 71.9%
     - 2,041
     - 1,025
     - 183
     - 224, 250
     - +0.654, +0.020
   * - centre
     - cover with column A in the middle of the third, a 62 um channel on each side
     - 70.6%
     - 3,299
     - 849, 272 east of A
     - 386
     - 257, 446
     - +0.650, +0.048
   * - strip
     - cover with the clamp strip off column A's macros and the column against the well gap
     - 69.5%
     - 2,611
     - 1,024
     - 534
     - 243, 248
     - +0.737, +0.088

Row utilization is that of the always-on rows outside the clamp strip. Turning
the columns left the pattern of the 49% trials, with fewer markers: the read
words, repair words, broadcast and clock of column A's three lower collars rise
in the channel west of the column, and they crowd the west end of its middle
street where they turn into it. Column B at 65% of the switched gaps took the
switched side from 705 to 147 markers, because the turned columns send column
C's words west along the streets, and the channel between B and C carried 4
markers in face52. The set cover took 7 always-on and 20 switched groups out. Its first form let
two groups overlap in a row, which the centre trial's placement stopped on, so
a group now stands only at every third row point. The centre trial also kept
groups 15 um from the boundary and held cells to 240 um, since its east channel
lay within the usual 60 um clearance.
Putting column A in the middle split the channel in two, but both halves then
crowded, and the street's two ends with them. Taking the clamp strip off column
A's macros gave the channel 10 um and the always-on rows 1.1 points, since no
signal crosses the boundary beside the macros. The other row area that carries
no function was left as it was. The 4.8 um well gap keeps the wells on ``VDD``
and ``VDD_SW`` apart, the back and side halos are already one row, and the
band's height follows from the column's stack, whose streets carry the
crowded wires.

The marker counts of the last three rows vary more between runs than the
changes explain. Timing-driven placement moves the logic of the channel and the
street between runs that differ only slightly, and the switched side went from
147 to 534 markers with no change on that side. The cover and the strip were
kept for their own gains, the groups and the row area, which the counts do not
judge.

.. figure:: ../doc/images/bank12_trial_face52.png

   Markers of the face52 trial, the kept floorplan of release 1.6 at 52%, drawn
   by ``scripts/congestion_map.py`` from the stage's congestion report. Macros
   are grey, the boundary green, horizontal markers orange to red and vertical
   ones violet, darker where the excess is larger.

Routed at 52%
~~~~~~~~~~~~~

The cover and strip floorplans were routed to learn whether the router clears
these markers, since both ended above the 2,000 at which the flow starts
detailed routing. The limit was raised to 3,000 in the trials' copies of the
routing settings. The router cleared the cover floorplan's 2,041 markers and the
strip floorplan's 2,611 to no violation, each in about five minutes on 4
threads. The strip layout then went to GDS. Sign-off's ``slack`` and
``electrical`` checks (``--only slack,electrical``) passed the timing, setup
+0.557 ns at slow and hold +0.050 ns at fast, but failed ``port_buffers``:
setup repair at placement had taken the buffer of ``trstn`` out and left three
TAP flops on the port itself. The part now holds its port buffers against
repair (``keep_port_buffers``), and with that the same floorplan routed again
from 2,644 markers to no violation, with setup +0.541 ns and hold +0.070 ns in
the same two checks, and every electrical item passed. That floorplan was kept.
Its settings raise the part's route limit to 3,000 markers, with the reason in
``flow/config_bank12.tcl``. No third floorplan had to be routed, since the
second one closed at 52%.

Closure at 52%
~~~~~~~~~~~~~~

The kept floorplan was then built to GDS from the committed settings with
``make bank12-final bank12-gds`` on 4 threads, in a checkout of ``51c385e``. It
gave the DEF and GDS of the trial exactly (``45605e51...``, ``c79adc0b...``).

.. list-table:: The 12-bank layout at 49% (release 1.6) and at 52%
   :header-rows: 1

   * - Figure
     - 49%
     - 52%
   * - Die
     - 2,335.20 x 1,186.92 um, 2.772 mm2
     - 2,268.96 x 1,152.90 um, 2.616 mm2
   * - Always-on rows at placement, without and with the clamp strip
     - 65.0%, 64.5%
     - 69.5%, 69.0%
   * - Always-on rows after the clock tree, on the final layout
     - not read
     - 73.2%, 75.7% (without the clamp strip)
   * - Spare groups, always-on and switched
     - 32 and 58, 1,170 cells
     - 21 and 42, 819 cells
   * - Global route markers
     - 564
     - 2,644 (1,082 west of column A, 526 between the boundary and B)
   * - Detailed route
     - no violation
     - no violation, no antenna
   * - Routed ECO rounds
     - one, two slow nets buffered
     - none needed (setup +0.540 ns, hold +0.070 ns, no transition miss)
   * - ``hclk`` insertion delay, latest of 3,518 sinks
     - 2.298 ns
     - 2.569 ns
   * - Standard-cell area of the final layout
     - 560,813 um2
     - 551,960 um2

The worst setup paths after detailed routing, on the flow's extraction at the
slow corner, are the DMA port's own state logic and its bank address into the
switched macros of column C:

.. code-block:: text

   setup slow:    0.540 ns  u_dma_port.state[0]$_DFFE_PN0P_/D  from u_dma_port.addr_word[3]$_DFFE_PN0P_/Q
   setup slow:    0.618 ns  u_switched.g_bank[11].u_collar.u_sram.u_macro/A_WEN  from u_dma_port.addr_bank[2]$_DFFE_PN0P_/Q
   setup slow:    0.704 ns  u_switched.g_bank[7].u_collar.u_sram.u_macro/A_ADDR[0]  from u_dma_port.addr_bank[2]$_DFFE_PN0P_/Q

In the first strip layout, before the port buffers were held, the worst hold
path at sign-off's fast corner was a write data bit from column B's broadcast
stage into bank 4's ``A_DIN`` at +0.050 ns, and the worst setup path a bank
address into bank 11's ``A_ADDR`` at +0.555 ns.

Every logic cell stands within 200 um of a spare group of its domain along x
plus y, the farthest at 196 um in both domains. Of the 125 clamps, 93 stand in
the strip beside the band and 32 at the height of column A's middle street,
where crossings from column B's street arrive. The latest sinks of
``hclk`` are now the read registers of bank 0's collar in the band (2.569 ns),
where those of release 1.6 were bank 7's (2.298 ns), and the limit of 3.0 ns
holds with 0.43 ns to spare. The worst clock transitions are 0.209 ns
(``hclk``) and 0.156 ns (``tck``), and the worst data transition is 0.701 ns,
all from ``scripts/insertion_delay.tcl`` on the extracted final layout.

``signoff run signoff/sram_subsystem_12bank.toml --record`` then ran on this
layout with every check that reads the layout (all but ``bench``, ``coverage``,
``mutants``, ``faults`` and ``rebuilt``, whose inputs did not change or were not
yet built), in 45 min on 5 jobs. 24 checks passed, DRC and LVS among them, and
``goals`` stopped only on the two bench figures that such a run does not
measure. The record wrote 13 figures to ``runs/signoff.csv``. The release run
then signs the part off with every check (run record Release 1.7).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 453 s
   PASS  lvs          10 of 10 items passed, 893 s
   PASS  ir           3 of 3 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 2687 s
   ERROR goals        8 of 10 items passed, 0 s
         error bench_march_cycles: this run measured no figure bench_march_cycles; ...
   figures: synth_cells=23702 die_area_um2=2.6159e+06 ... power_mw=95.113 period_ns=7.5
            setup_slack_ns=0.54084 hold_slack_ns=0.0697

.. list-table:: Sign-off figures of the 12-bank part at 52%
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at the slow corner, func / standby / shift
     - +0.541 / +0.541 / +2.852 ns (at least +0.375)
   * - Hold at the fast corner, func / standby / shift
     - +0.070 / +0.070 / +0.070 ns (at least +0.05)
   * - Power at the parallel March
     - 95.1 mW (at most 106.0)
   * - Static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 0.30 / 0.29 / 0.55% (at most 1.6%)
   * - Die
     - 2.616 mm2 (at most 2.625)
   * - Cells, synthesized / placed
     - 23,702 / 36,632

Every own check of the part passed on the final layout with its self-test
(``make bank12-checks``): scan shift through the eight chains, the four
isolation runs, both reset runs with ``ID`` 0x4D420C02, the repair proof at
three seeds, the routed insertion delay, the floorplan rules at placement and
routed, and the supply taps against the new taps file. The hand-off views were
built by ``make bank12-handoff`` with every read-back passed, and
``views/bank12/`` was written from them.

.. figure:: ../doc/images/bank12_final_52.png

   Markers of the final layout's global route at 52%.

The design review of the revised plan (R52-1 to R52-9) worked the channel west
of column A at about 674 wires against about 558 vertical tracks. The placer
keeps the bank selects, the column's broadcast stage and the return registers
beside the collars, so fewer wires climb than that count assumes, and the
routes above show that the channel routes. The review also found that the 8 um
``VSS`` strap at x = 760.16 um crosses the fence edge. The grid leaves that strap out of both
domains, so the ``VSS`` straps stand 120 um apart at the boundary, and the
sign-off's DRC and drop (0.55% on ``VSS``) show no harm.
