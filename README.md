# Littoral-MBIST SRAM subsystem

`sram_subsystem` is the 14 KB ECC-protected data RAM of an automotive
microcontroller, built as one flat block in IHP SG13G2 at 133 MHz. It holds 14
banks of RM_IHPSG13_1P_256x48_c2_bm_bist, answers two AHB-Lite data ports (CPU
and DMA) with (39,32) SEC-DED correction, tests every bank with a programmable
March engine, repairs failing columns onto two spares per bank from fuse words,
and is controlled from an AHB-Lite register port and an IEEE 1149.1 TAP. Banks
0 to 3 and all control stay on VDD; banks 4 to 13 sit in a fenced region on the
switched supply VDD_SW.

![Routed layout](doc/images/layout.png)

The picture is the routed layout (always-on column in the west, the switched
fence over the east two thirds), made by `make picture`. The figures below come
from the layout that the flow of commit `0a450e3` built from the RTL of
`6b05a7a`, and from the whole sign-off run on it (excerpt in
`signoff/reports/full-run-excerpt.txt`).

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| hclk period, slow corner, func/standby/shift | 7.5 ns (50 ns in shift) | setup -0.379 ns at 2 endpoints in func; hold +0.075 ns; standby and shift met | sign-off, slack |
| hclk insertion delay, every flop and macro clock pin | at most 3.0 ns | 2.429 ns latest (routed, extracted, slow) | `scripts/insertion_delay.tcl` |
| Static IR drop at the workload's power | at most 1.6% each | VDD passes, VDD_SW 1.90%, VSS 2.53% (from the plan's 5/5/4 taps) | sign-off, ir |
| Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%) | as specified | met in every mode and corner; skew at port registers within limits | sign-off, sdc, slack, clocks |
| Uncontended read latency | at most 5 cycles | 5 | bench run traffic |
| Parallel March C- of all banks | at most 2,600 cycles | 2,586 | bench run workload |
| Starting utilization | 52% | 52.0% at floorplan (53.0% with the placed netlist) | `scripts/region_utilization.py` |
| Always-on rows at placement | at most 65% (plan) | 59.7% | `scripts/region_utilization.py` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals routed on Metal2 to Metal5, grid on Metal1 rails, Metal5 and TopMetal1, nothing on TopMetal2 | sign-off, routing; `scripts/check_floorplan.py` |
| Cells | about 31,000 (estimate) | 26,520 synthesized; 36,363 placed with scan, tree, repair and ties | synthesis, layout |
| DRC, LVS, antennas, routing | clean | clean (DRC without density) | sign-off |
| Four-state isolation and reset, scan shift | pass | pass on the final layout | `make gate-checks` |
| BIST with column faults on the final netlist | detection, repair from fuse words, passing retest | pass (bench run repair in gate simulation) | sign-off, gatesim |
| Sign-off in func, standby and shift | SIGNOFF PASS | not signed off: ir, slack and electrical fail | sign-off |

Die 2,428.32 x 1,232.28 um (2.99 mm2), core 2,387.04 x 1,194.48 um. Power at
the parallel March 105.7 mW (typical corner, from the workload run).

## Status

The design is not signed off. The whole sign-off passes 26 checks (DRC and LVS
clean, bench, gate simulation on the synthesized and final netlists, coverage
at 99.8% of lines and 99.2% of branches, mutants, equivalence, crossings,
constraints, clocks) and fails four: setup at two endpoints of a return path,
slew at 11 pins on the wires into the clamps, IR drop on VDD_SW and VSS from the
plan's supply taps, and the run record, which now has its row. Each miss stands
in `signoff/pending` with its figure and cause. Two ordering cases that the
Murphi models found (`make model`) are open there too.

RTL freeze is declared at commit `6b05a7a`: later RTL changes need a reason from
a report, a review or a failing test. The first such reason is the model's
same-edge write case in `signoff/pending`.

## Using the repository

The test command, which CI (`.ci/run`) calls on every landing:

    make ci

It runs the reference model's tests, `signoff run signoff/sram_subsystem.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement
with its checks, the equivalence of that netlist with the RTL, `signoff run
--early` on the placed DEF, the floorplan and scan rules of
`scripts/check_floorplan.py`, and the scan-shift, isolation and reset checks on
the placement, each check with its self-test on a bad input.

`make signoff` builds the layout to GDS from a clean checkout (`build/route/`),
runs the whole sign-off and the project's own checks of the final layout.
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
| `tb/` | Self-checking testbench and the SRAM model with column faults |
| `tests/` | Reference model tests, gate-level check benches, bad inputs of the checks in `tests/cases/` |
| `model/`, `models/` | Python reference model, Murphi models of the ordering rules |
| `constraints/` | SDC for func, standby and shift, and the UPF |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, placement, clock tree, routing, finishing |
| `tools/` | Tool-specific scripts, make include and versions |
| `scripts/` | Own checks: utilization, floorplan rules, insertion delay, scan chains, picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
