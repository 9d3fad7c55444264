# Littoral-MBIST SRAM subsystem

`sram_subsystem` is the 14 KB ECC-protected data RAM of an automotive
microcontroller, built as one flat block in IHP SG13G2. It holds 14 banks of
RM_IHPSG13_1P_256x48_c2_bm_bist, answers two AHB-Lite data ports (CPU and DMA)
with (39,32) SEC-DED correction, tests every bank with a programmable March
engine, repairs failing columns onto two spares per bank from fuse words, and is
controlled from an AHB-Lite register port and an IEEE 1149.1 TAP. Banks 0 to 3
and all control stay on VDD; banks 4 to 13 sit in a fenced region on the
switched supply VDD_SW. The 14-bank block comes in two parts with one
footprint: the 133 MHz part (release 1.2, and release 1.3, which is 1.2 with one
functional ECO on its routed layout so that `ECC_LOG` keeps the first
uncorrectable error), and the 150 MHz part (release 1.4), a new layout of release
1.3's function with spare cells for metal-only changes, and release 1.5, which
is 1.4 with one change made from those spares in the metal layers alone (ECO 2:
an interrupt when the ECC log overruns, and `ID` revision 0x02). Release 1.6 adds
a 12-bank part (12 KB, banks 4 to 11 switched) at 133 MHz with the function of
release 1.5, laid out afresh in an outline of its own with every column turned
to face the logic band.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of the 150 MHz part (always-on column in the
west, the switched fence over the east two thirds with column B east of the
middle), made by `scripts/layout_picture.tcl` on the grade's layout, which
release 1.5 keeps below Metal1. The figures below come from the release run of
1.6, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout moved to commit
`d21b1ce` before its sign-off half (`runs/release-1.6.rst`, excerpt in
`signoff/reports/release-1.6-run-excerpt.txt`), which signs off release 1.2's
layout, the ECO layout of 1.3, the 150 MHz layout, its ECO 2 and the 12-bank
layout side by side, except where a row names another run.
The grade's closure is in `runs/grade-150.rst`, the ECOs in `runs/eco1.rst` and
`runs/eco2.rst`, the margin layout of 1.2 in `runs/margin-layout.rst`.

## Targets and results

### 133 MHz part (releases 1.2 and 1.3)

| Target | Specification | Measured | Where |
|---|---|---|---|
| hclk period, every mode and corner | 7.5 ns (50 ns in shift) | met in every mode and corner | sign-off, slack |
| Setup guard band at the slow corner, every mode | at least +0.375 ns (5% of the period) | func +0.770 ns, standby +0.882 ns, shift +3.261 ns (a `trstn` recovery path since release 1.6's checks; +4.050 ns before) | sign-off, goals |
| Hold guard band at the fast corner, every mode | at least +0.05 ns | func +0.069 ns, standby +0.071 ns, shift +0.069 ns | sign-off, goals |
| Transition of every data pin at the slow corner | at most 0.75 ns (`set_max_transition` in each mode) | met; least slack 0.005 ns (0.745 ns) | sign-off, electrical |
| Worst clock transition of the tree, slow corner | no worse than release 1.1 (hclk 0.188 ns, tck 0.160 ns) | hclk 0.178 ns, tck 0.125 ns (OpenROAD extraction) | `scripts/insertion_delay.tcl` |
| hclk insertion delay, every flop and macro clock pin | at most 3.0 ns | 2.556 ns latest of 3,866 sinks (routed, extracted, slow) | `scripts/insertion_delay.tcl` |
| Static IR drop, 2% at 1.25 times the parallel March's power, so 1.6% at the workload's power | at most 1.6% each | VDD 0.30%, VDD_SW 0.30%, VSS 0.45%, from the plan's 5/4/5 taps | sign-off, ir |
| Power at the parallel March | at most 110.8 mW (5% above release 1.1) | 105.6 mW (typical corner, workload run) | sign-off, power and goals |
| Global route before detailed routing | no overflow, layer adjustments of release 1.1 | **missed** in release 1.2's layout, which 1.3 keeps: 669 markers, which the router cleared (`runs/route-overflow-1.2.rst`) | `scripts/congestion_spots.py` |
| Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%) | as specified | met in every mode and corner; skew at port registers within limits | sign-off, sdc, slack, clocks |
| Outline and pins | those of release 1.1 | equal: outline, 313 pins, 318 pin shapes | `flow/handoff/footprint.py` |
| ECO 1: cells added to release 1.2's layout | at most 395 (1% of 39,563) | 62 added, 3 tie cells removed, none moved or resized | sign-off, frozen and goals |
| ECO 1: logic outside the change | unchanged | no register but the 32 of `ECC_LOG` has new logic | sign-off, frozen (logic) |
| ECO 1: `ECC_LOG` keeps the first uncorrectable error | as the Interface specification (ECC log) gives it | bench passes on the patched RTL and netlists, fails on release 1.2's RTL; 14 of 14 mutants of the patch caught | sign-off, bench, gatesim, faults |
| Uncontended read latency | at most 5 cycles | 5 | bench run traffic |
| Read with contention, bank under transparent test | at most 23 cycles | 22 | bench run ordering |
| Parallel March C- of all banks | about 2,600 cycles | 2,586 | bench run workload |
| Starting utilization | 52% | 52.0% at floorplan | `flow/floorplan.tcl` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 | sign-off, routing |
| Cells | about 31,000 (the first estimate at 12 banks, corrected by the 12-bank part to about 22,000) | 26,766 synthesized at 14 banks (the patched RTL), the top of the allowed range; 39,622 placed with scan, tree, repair and ties | sign-off, size |
| Die area (locked goal) | at most 3.0 mm2 | 2.994 mm2, 2,429.76 x 1,232.28 um | sign-off, goals |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Four-state isolation, reset, scan shift | pass | pass on the final netlist | `make gate-checks` |
| BIST with column faults on the final netlist | detection, repair from fuse words, passing retest | pass | `make repair-proof` |
| Sign-off in func, standby and shift | SIGNOFF PASS | SIGNOFF PASS for release 1.2 (31 checks) and for the ECO layout of 1.3 (33 checks) | sign-off |

The repair proof runs BIST on the final netlist with seven stuck columns in five
banks: bank 0 column 5 at 1, bank 2 columns 13 and 34 at 0, bank 6 columns 0 at
0 and 31 at 1, bank 9 column 38 at 1 and bank 13 column 22 at 1. The March must
report exactly these columns, the repair words are read through the register
port and the TAP, loaded back over the fuse link after a reset, and two retests
with steering on find no failing column. The gate-level benches read the bank
count off the netlist's macros, so on the 12-bank part the last fault is in
bank 11, the fuse stream has 13 words with the header 0xA50C, and the reset
check expects the ID 0x4D420C02.

### 150 MHz part (release 1.4)

| Target | Specification | Measured | Where |
|---|---|---|---|
| hclk period | 6.667 ns in func and standby, 50 ns in shift | met in every mode and corner | sign-off, slack |
| Setup guard band at the slow corner, every mode | at least +0.333 ns (5% of the period) | func +0.383 ns, standby +0.584 ns, shift +3.578 ns (a `trstn` recovery path since release 1.6's checks; +3.722 ns before) | sign-off, goals |
| Hold guard band at the fast corner, every mode | at least +0.05 ns | func +0.114 ns, standby +0.101 ns, shift +0.115 ns | sign-off, goals |
| Port budgets (AHB 45%, register 40%, fuse 50%, TAP 40%; hresetn and sw_idle 40%) | as specified | met in every mode and corner (3.001, 2.667, 3.334 and 2.667 ns) | sign-off, sdc, slack, clocks |
| Transition of every data pin at the slow corner | at most 0.667 ns (a tenth of the period) | met; worst 0.595 ns | sign-off, electrical |
| hclk insertion delay, every flop and macro clock pin | at most 3.0 ns | 2.404 ns latest of 3,866 sinks (routed, extracted, slow) | `scripts/insertion_delay.tcl` |
| Static IR drop at the grade's workload power | at most 1.6% each | VDD 0.43%, VDD_SW 0.42%, VSS 0.59% | sign-off, ir |
| Power at the parallel March, hclk at 6.667 ns | at most 125 mW | 119.0 mW (typical corner, workload run) | sign-off, power and goals |
| Outline, pins, pin order and taps | those of release 1.2 | unchanged against 1.2's final DEF; LEF footprint 0 differences | sign-off, frozen; `flow/handoff/footprint.py` |
| Spare groups | about 1% of the placed cells, every logic cell within about 150 um of a group | 66 groups, 858 cells (about 2%, added until every row point is within 150 um); every logic cell within 150 um of a group of its own domain in a straight line, 96.5% along x plus y | `report_spare_reach` in the flow |
| Global route before detailed routing | no overflow | **missed**: 791 markers, which the router cleared (`runs/grade-150.rst`) | `scripts/congestion_spots.py` |
| Die area (locked goal) | at most 3.0 mm2 | 2.994 mm2 | sign-off, goals |
| Uncontended read latency, parallel March | at most 5 cycles, at most 2,600 cycles | 5, 2,586 | bench runs traffic and workload |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Four-state isolation, reset, scan shift, repair proof | pass | pass on the final netlist | `make grade150-checks` |
| Sign-off in func, standby and shift | SIGNOFF PASS | SIGNOFF PASS (32 checks in the release runs of 1.4 and 1.5) | sign-off |

### ECO 2 on the 150 MHz part (release 1.5)

| Target | Specification | Measured | Where |
|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0; 22 spare cells of six always-on groups wired in, 97 nets routed again | sign-off, frozen and goals |
| Layers below Metal1 | unchanged anywhere on the die | unchanged; the GDS differs only on Via1 to Metal5 (eight masks) | `make eco2-xor` |
| Logic outside the change | unchanged | only the two new bits, `reg_irq`, read data bits 0, 1 and 9 and scan chain 2 changed | sign-off, frozen (logic), equiv, rtl |
| `ecc_overrun` and `ID` 0x02 | as the Interface specification (ECC log, Revisions) gives them | bench passes on the patched RTL and the ECO netlist, fails on release 1.4's RTL; 17 of 17 mutants of the patch caught | sign-off, bench, gatesim, faults |
| Setup guard band at the slow corner, every mode | at least +0.333 ns | func +0.377 ns, standby +0.584 ns, shift +3.548 ns (a `trstn` recovery path since release 1.6's checks; +3.751 ns before) | sign-off, goals |
| Hold guard band at the fast corner, every mode | at least +0.05 ns | func +0.114 ns, standby +0.102 ns, shift +0.114 ns | sign-off, goals |
| Transition of every data pin at the slow corner | at most 0.667 ns | met; worst 0.596 ns, at a spare gate's input | sign-off, electrical |
| hclk insertion delay with the new sinks | at most 3.0 ns | 2.404 ns latest of 3,868 sinks | `make eco2-checks` |
| Static IR drop, power | at most 1.6% each, at most 125 mW | VDD 0.43%, VDD_SW 0.42%, VSS 0.59%; 119.0 mW | sign-off, ir, power |
| Outline and pins | those of release 1.2 | unchanged; LEF footprint 0 differences | sign-off, frozen; `flow/handoff/footprint.py` |
| Scan shift, four-state isolation, reset, repair proof | pass, with chain 2 two flops longer | pass on the final netlist (chains 670, 670, 672, 669, 391, 391, 391, 314) | `make eco2-checks` |
| Sign-off in func, standby and shift | SIGNOFF PASS | SIGNOFF PASS (33 checks in the release run of 1.5) | sign-off |

### 12-bank part (release 1.6)

![12-bank layout](doc/images/layout_bank12.png)

The 12-bank layout (made by `make bank12-picture`): column A against the clamp
strip with the always-on channel to its west, and every column turned so that
its top macro faces the logic band along the north edge.

| Target | Specification | Measured | Where |
|---|---|---|---|
| hclk period | 7.5 ns in func and standby, 50 ns in shift | met in every mode and corner | sign-off, slack |
| Setup guard band at the slow corner, every mode | at least +0.375 ns | func +0.525 ns, standby +0.671 ns, shift +2.554 ns | sign-off, goals |
| Hold guard band at the fast corner, every mode | at least +0.05 ns | func +0.076 ns, standby +0.076 ns, shift +0.076 ns | sign-off, goals |
| Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%, trstn 40% of tck) | as specified | met in every mode and corner | sign-off, sdc, slack, clocks |
| Transition of every data pin at the slow corner | at most 0.75 ns | met; worst 0.674 ns | sign-off, electrical; `scripts/insertion_delay.tcl` |
| hclk insertion delay, every flop and macro clock pin | at most 3.0 ns | 2.298 ns latest of 3,518 sinks (routed, extracted, slow) | `scripts/insertion_delay.tcl` |
| Static IR drop at the workload's power | at most 1.6% each | VDD 0.31%, VDD_SW 0.27%, VSS 0.45%, from the 5/4/5 taps of the new outline | sign-off, ir |
| Power at the parallel March | at most 106.0 mW | 93.5 mW (typical corner, workload run) | sign-off, power and goals |
| Die area (locked goal) | at most 2.6 mm2 | **missed**: 2.772 mm2, 2,335.20 x 1,186.92 um, at 49%; the 12-bank netlist gives 2.616 mm2 even at 52%, so the limit misstates the requirement (listed) | sign-off, goals |
| Starting utilization | 52% | **missed**: 49%, since at 52% the always-on rows were 70.3% or more in every floorplan tried (listed) | `flow/floorplan.tcl`, `scripts/check_floorplan.py` |
| Always-on rows at placement, spares counted | at most 65% | 64.5% with the clamp strip, 65.0% without it | `scripts/region_utilization.py` |
| Global route before detailed routing | no overflow | **missed**: 564 markers, which the router cleared (eight floorplans tried, `runs/bank12.rst`) | `scripts/congestion_map.py` |
| Outline, pins and taps | a rectangle about twice as wide as tall; AHB pins north, TAP, fuse link, isolation and power good west in release 1.2's order; 5/5/4 taps | 1.97:1; pins on their edges in that order; taps from `scripts/supply_points.py` | `scripts/check_floorplan.py`, `make bank12-supply-points` |
| Cells | about 31,000 (the estimate at 12 banks) | 22,127 synthesized (sign-off's count), so the planned size at 12 banks is corrected to about 22,000; 37,584 cells placed with scan, tree, repair, ties and spares | sign-off, size; `scripts/region_utilization.py` |
| Read latency, parallel March | at most 5 cycles, at most 2,600 cycles | 5, 2,584 | bench runs traffic and workload |
| Spare groups | every logic cell within reach of a group of its own domain | 90 groups, 1,170 cells; every logic cell within 200 um of a group along x plus y (farthest 193 um) | `report_spare_reach` in the flow |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| Scan shift, four-state isolation, reset (ID 0x4D420C02), repair proof | pass | pass on the final netlist (chains 633, 633, 633, 630, 326, 326, 325, 282) | `make bank12-checks` |
| Sign-off in func, standby and shift | SIGNOFF PASS | every check passes except the die-area goal, which is listed (29 checks passed in the record run; the release run below) | sign-off |

## Status

Releases 1.2, 1.3, 1.4 and 1.5 pass the sign-off, and so does the 12-bank part
of release 1.6 in every check but one goal. The release run of 1.6 (below)
rebuilt the four 14-bank layouts with their exact DEF and GDS and the 12-bank
layout with the DEF and GDS of its record run, and signed off all five
configurations in func, standby and shift (ECO 2's after a rerun of its
sign-off, whose faults check had first stopped on a full disk) under the
constraints' new checks of
`trstn`, which every configuration now reads (the 14-bank layout flows keep the
bound of their release, since the new checks would move their placement). The
scan shift, four-state isolation, reset and repair proofs, the routed insertion
delay, the region utilization, the floorplan rules, the supply taps, the
hand-off read-backs and the GDS XOR passed on the five layouts with their
self-tests.

The 12-bank part misses three targets, each a row of `tb/pending`. Its die is
2.772 mm2, over the 2.6 mm2 of its limit, which misstates the requirement: the
12-bank netlist gives 2.616 mm2 even at 52% starting utilization. It starts at
49%, not 52%, because at 52% the always-on rows were at 70% or more at placement
in every floorplan tried, and its global route ends with 564 markers (eight
floorplans tried, `runs/bank12.rst`). The 14-bank parts each keep their missed
target of zero overflow: release 1.2's layout, which 1.3 keeps, has 669 markers
in the channel where every always-on wire climbs to the logic band
(`runs/route-overflow-1.2.rst`), and the 150 MHz layout, which 1.5 keeps, has
791, most of them in the channel between columns B and C and at the east ends
of column A's streets (`runs/grade-150.rst`). The router clears all of them with
no violation.

## Releases

| Release | Commit | Run | What it hands over |
|---|---|---|---|
| 1.0 | `5549c6f` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout: SIGNOFF PASS, 31 checks, record matched all 19 figures (`runs/release-1.0.rst`) | GDS, netlists, LEF, Liberty at three corners, SPEF, SDC of each mode, UPF |
| 1.1 | `febafa3` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout: SIGNOFF PASS, 31 checks, record matched all 19 figures, every read-back and own check passed, same DEF as 1.0 (`runs/release-1.1.rst`) | The same layout, with an SDC and an early and a late Liberty model for each mode and corner, antenna areas on the LEF pins, a UPF for the flat netlist, each view read back (`runs/handoff-views-1.1.rst`) |
| 1.2 | `b438419` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout: SIGNOFF PASS, 31 checks, record matched all 19 figures, every read-back and own check passed, the same DEF and GDS bytes as the run with `--record` (`runs/release-1.2.rst`); not signed off at the zero-overflow target of the global route (669 markers) | A new layout of the same RTL with the same outline and pins: setup +0.772 ns and hold +0.069 ns, every edge within 0.75 ns; new GDS (no date stamp, the same bytes in both builds), netlist, SPEF, LEF antenna areas, models tabled over the clock edge, SDC with the transition limit, UPF with both clamp cells |
| 1.3 | `5c927cc` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout: SIGNOFF PASS for 1.2 (31 checks) and the ECO (33 checks), record matched all 19 figures in both, 1.2 rebuilt with its exact DEF and GDS, every read-back and own check passed (`runs/release-1.3.rst`); not signed off at the zero-overflow target that it inherits | ECO 1 on 1.2's routed layout: `ECC_LOG` keeps the first uncorrectable error, with an overrun bit and a clearing write (62 cells added, none moved); new GDS, netlist, SPEF and models, the LEF with the same outline and pins (`views/eco1/`), the same SDC constraints and UPF |
| 1.4 | `9f65a96` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout: SIGNOFF PASS for 1.2 (31 checks), 1.3 (33 checks) and the 150 MHz grade (32 checks), record matched in all three, 1.2 rebuilt with its exact DEF and GDS, every read-back and own check passed (`runs/release-1.4.rst`); not signed off at the zero-overflow target of either part | The 150 MHz part of release 1.3's function in release 1.2's footprint: setup +0.383 ns and hold +0.101 ns at 6.667 ns, 119.0 mW, 66 spare groups for metal-only changes; GDS, netlist, SPEF, LEF with 1.2's footprint and models at 150 MHz (`views/grade150/`), the SDC of each mode from `constraints/*_150.sdc`, UPF with the switched spares in `PD_SW` |
| 1.5 | `f0e3695` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout (its layout half run from `8305f6a`, whose layout inputs are the same): SIGNOFF PASS for 1.2 (31 checks), 1.3 (33), 1.4 (32) and ECO 2 (33), record matched in all four, every layout rebuilt with its exact DEF and GDS, every read-back and own check passed (`runs/release-1.5.rst`); not signed off at the zero-overflow target of either part | ECO 2 on the 150 MHz layout in the metal layers alone: `IRQ_STATUS` and `IRQ_ENABLE` bit 9 (`ecc_overrun`) and `ID` revision 0x02, from 22 spare cells, no cell added or moved, eight new masks (Via1 to Metal5); new GDS, netlist, SPEF and models, the LEF with 1.2's outline and pins (`views/eco2/`), the same SDC and UPF |
| 1.6 | `d21b1ce` | `make signoff SIGNOFF_FLAGS=--release` in a clean checkout (its layout and hand-off halves run from `514914c` and `9d61ed8`, whose layout and hand-off inputs are the same): SIGNOFF PASS for 1.2 (31 checks), 1.3 (33) and 1.4 (32); ECO 2 (1.5) SIGNOFF PASS with 33 checks when its sign-off ran again in that checkout, after the first run's faults check had stopped on a full disk; the 12-bank part 31 checks passed and failed only its die-area goal, which is listed; record and rebuilt matched 19 of 19 in all five, every layout rebuilt with its exact DEF and GDS, every read-back and own check passed (`runs/release-1.6.rst`); not signed off at the zero-overflow target of any part | The 12-bank part of release 1.5's function at 133 MHz in an outline of its own: setup +0.525 ns and hold +0.076 ns, 93.5 mW, 90 spare groups; GDS, netlist, SPEF, LEF and models with data-edge tables (`views/bank12/`), the SDC of each mode, UPF; the constraints time the release of `trstn` at the TAP's flops, and the views of every part are rebuilt with it (layouts unchanged) |

The hand-off of 1.6 is what `make bank12-handoff` writes into
`build/bank12/handoff/` from the 12-bank layout, and release 1.6 rebuilds the
views of every earlier part under the constraints' checks of `trstn`, with the
same layouts. The hand-off of 1.5 is what `make eco2-handoff` writes into `build/eco2/handoff/`
from the ECO layout. The hand-off of 1.4 is what `make grade150-handoff` writes into
`build/grade150/handoff/` from the grade's layout, that of 1.3 what `make
eco1-handoff` writes into `build/eco1/handoff/` from the ECO layout, and that of
1.2 what `make handoff` writes into `build/handoff/`. `doc/integration.rst` (Hand-off views) lists the files, how each was
read back and which view the chip uses for what.

Still open besides the overflow target: the timing models of releases 1.2 to
1.4 follow no edge at a data input other than that of the SDC's driver (those
of release 1.5 and the 12-bank part do, with the combinational arcs of `iso_en`
left at the SDC's driver, `runs/handoff-data-edge.rst`); of 16 single-term mutants of the early read
of sub-word writes (`early_candidate` in `ahb_port`), applied by hand, the
sign-off's bench misses one, which delays a DMA read at isolation by one edge
and is caught only by `make early-read-mutant-bench`
(`runs/early-read-mutant.rst`). In the 150 MHz part the
always-on rows stand at 64.4% at placement, under the 65% allowed by less than
a point. ECO 2 measured the spare reach along real routes for the six groups
that it took: their nets run up to about 400 um, against the 150 um straight
line that the grade's spare plan promised (`runs/eco2.rst`). The 12-bank part
places its groups by a reach along x plus y instead (180 um), but a role that
joins cells in a street and in the band still runs past the macros between
them, and no Metal2 is kept clear over the spares' input pins, so a change there
may again have to route the nets whose wires cover them. Its always-on rows stand
at 65.0% at placement without the clamp strip, at the limit. The assertion of
`trstn` stays untimed where the output of its `hclk` synchronizer falls with it,
and release 1.5's bench holds the 14-bank `ID` and March count, so the 12-bank
part's copy of the bench takes the 12-bank values in those two checks.

## Using the repository

The test command, which CI (`.ci/run`) calls on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/sram_subsystem.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement
with its checks, the equivalence of that netlist with the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan rules of
`scripts/check_floorplan.py`, the supply taps of `scripts/supply_points.py`
against the floorplan, and the scan-shift, isolation and reset checks on the
placement, each check with its self-test on a bad input. For the 150 MHz
grade it adds the flow through global placement with its checks, the
equivalence of that netlist with the patched RTL, `signoff run
signoff/sram_subsystem_150.toml --early` on its placed DEF, its floorplan and
scan rules and the self-test of its spare reach check. For the 12-bank part it
adds the same flow through global placement with its checks, the equivalence of
that netlist with the part's sources, `signoff run
signoff/sram_subsystem_12bank.toml --early` on its placed DEF, its floorplan and
scan rules with their self-test, the self-test of its spare reach check, and the
scan-shift, isolation, reset and repair checks on its placement. It also runs
the model tests and bench of ECO 2 on its patched copy, and the early-read
mutant's bench case. After the model tests, the sign-off's benches and the
three parts' layouts run side by side in `CI_SLOTS` makes (2 unless set), which
share `CI_CORES` threads (8 unless set), and the log of each part, in
`build/ci/`, is printed when all are done.

`make signoff` builds release 1.2's layout to GDS from a clean checkout
(`build/route/`), with its ECO rounds, then ECO 1 on it (`make eco1`, into
`build/eco1/`, from the patches in `eco/eco1/`), builds the hand-off views of
both, builds the 150 MHz grade side by side (`make grade150-final`, into
`build/grade150/`, with `constraints/*_150.sdc` and `flow/config_150.tcl`) and
its views, then ECO 2 on the grade's layout (`make eco2`, into `build/eco2/`,
from the patches in `eco/eco2/`) and its views, runs the whole sign-off of
`signoff/sram_subsystem.toml`, `signoff/sram_subsystem_eco1.toml`,
`signoff/sram_subsystem_150.toml` and `signoff/sram_subsystem_150_eco2.toml` and
the project's own checks and proofs of the four final layouts. Any flow target runs
for the grade as `make grade150-TARGET`, and for the 12-bank part as `make
bank12-TARGET` (into `build/bank12/`, with `flow/config_bank12.tcl`), whose own
checks on its final layout are `make bank12-checks`. CI also runs the ECO's
bench on the patched copy.
`make model` runs the Murphi models (it needs the Debian package rumur) and
`make model-faults` shows each planted fault caught. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make gds`, `make timing`, `make utilization`, `make picture`.

The project needs the `signoff` command (the sign-off of the block), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, Yosys and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
`build/` holds every generated file.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the design, one module per file |
| `tb/` | Self-checking testbench, the SRAM model with column faults, and the list of open items |
| `tests/` | Reference model tests, gate-level check benches, bad inputs of the checks in `tests/cases/` |
| `model/`, `models/` | Python reference model, Murphi models of the ordering rules |
| `constraints/` | SDC for func, standby and shift of each part, and the UPF |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, placement, clock tree, routing, finishing |
| `tools/` | Tool-specific scripts, make include and versions |
| `scripts/` | Own checks: utilization, floorplan rules, supply taps, insertion delay, scan chains, picture |
| `signoff/` | Sign-off configuration, locked limits and excerpts of sign-off reports |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `views/` | Committed hand-off abstract and timing models of release 1.2, generated by `make handoff`, of release 1.3 in `views/eco1/`, generated by `make eco1-views`, of release 1.4 in `views/grade150/`, generated by `make grade150-views`, and of release 1.5 in `views/eco2/`, generated by `make eco2-views` |
| `eco/` | Patches of ECO 1 and ECO 2 to the RTL, bench and reference model, applied to a copy by `make eco1-sources` and `make eco2-sources` |
