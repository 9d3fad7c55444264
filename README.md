# Littoral-MBIST SRAM subsystem

`sram_subsystem` is the 14 KB ECC-protected data RAM of an automotive
microcontroller, built as one flat block in IHP SG13G2 at 133 MHz. It holds 14
banks of RM_IHPSG13_1P_256x48_c2_bm_bist, answers two AHB-Lite data ports (CPU
and DMA) with (39,32) SEC-DED correction, tests every bank with a programmable
March engine, repairs failing columns onto two spares per bank from fuse words,
and is controlled from an AHB-Lite register port and an IEEE 1149.1 TAP. Banks
0 to 3 and all control stay on VDD; banks 4 to 13 sit in a fenced region on the
switched supply VDD_SW.

![Placement](doc/images/place.png)

The picture is the placement of commit `8cdc874` (always-on column in the west,
the switched fence over the east two thirds), made by `make picture`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| hclk period, slow corner | 7.5 ns | placed setup WNS +1.08 ns, TNS 0 (ideal clocks) | placement, `8cdc874` |
| Uncontended read latency | at most 5 cycles | 5 | bench run traffic, sign-off bench check |
| Parallel March C- of all banks | at most 2,600 cycles | 2,586 | bench run workload |
| Starting utilization | 52% | 52.0% | floorplan, `8cdc874` |
| Always-on row utilization at placement | at most 65% (plan) | 57.2% | `scripts/region_utilization.py`, `8cdc874` |
| Cell count | about 31,000 (estimate) | 26,558 synthesized | synthesis, `8cdc874` |
| hclk insertion delay | at most 3.0 ns | not measured: no clock tree yet | |
| Static IR drop, each supply | at most 1.6% at the workload's power | not measured | |
| Port budgets (AHB 3.4 ns, register 3.0 ns, fuse 3.75 ns, TAP 40%) | as specified | constraints pass the early sign-off | `make ci-flow` |
| Sign-off in func, standby and shift | SIGNOFF PASS | not run: the layout is not routed yet | |

## Status

Closed: the RTL of the whole design at 14 banks, its testbench (eleven runs, all
passing), the constraints of the three modes, synthesis, and the flow through
placement on the designed floorplan with scan chains stitched.

Open: the clock tree, routing, GDS and the full sign-off; the project's own
scan-shift, four-state and repair simulations on the final netlist; coverage.
The design is not signed off. Open items stand in `signoff/pending`.

## Using the repository

The test command, which CI (`.ci/run`) calls on every landing:

    make ci

It runs `signoff run signoff/sram_subsystem.toml --only lock,design,bench`,
the flow through global placement with its checks, the equivalence of that
netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan rules of `scripts/check_floorplan.py` with their
self-test. Other targets: `make synth`, `make floorplan`, `make place`,
`make timing`, `make utilization`, `make picture`.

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
| `model/`, `models/` | Python reference model, Murphi models of the ordering rules |
| `constraints/` | SDC for func, standby and shift, and the UPF |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, placement |
| `tools/` | Tool-specific scripts, make include and versions |
| `scripts/` | Own checks: utilization, floorplan rules, picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
