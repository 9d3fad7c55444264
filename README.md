# Littoral-MBIST SRAM subsystem

`sram_subsystem` is the ECC-protected data RAM of an automotive
microcontroller, 12 KB in the chip's plan, built as one flat block in IHP
SG13G2 with `hclk` at 133 MHz. Each bank is one RM_IHPSG13_1P_256x48_c2_bm_bist
macro. Two AHB-Lite data ports (CPU and DMA) read and write the banks through
(39,32) SEC-DED correction, a programmable March engine tests them, and failing
columns are repaired onto two spares per bank from fuse words. The tests are
controlled from an AHB-Lite register port and an IEEE 1149.1 TAP. Banks 0 to 3
and all control stay on `VDD`, and the other banks sit in a fenced region on
the switched supply `VDD_SW`.

The block exists in three layouts. The 14-bank part (14 KB) at 133 MHz is
release 1.2, and release 1.3 is that layout with ECO 1, which makes `ECC_LOG`
keep the first uncorrectable error. The 150 MHz part of release 1.4 is a new
layout of the same function in the same footprint, with spare cells, and
release 1.5 adds ECO 2 from those spares in the metal layers alone (an
interrupt when the ECC log overruns, and `ID` revision 0x02). The 12-bank part
has release 1.5's function at 133 MHz in an outline of its own, laid out at 49%
starting utilization in release 1.6 and at the specification's 52% in release
1.7. Release 1.8 adds a clock-gated copy of the 12-bank part with the same
function, outline, pins and supply taps, whose 122 clock gates stop 3,510 of
its 3,788 flops when they have nothing to load.

![Routed layout of the clock-gated 12-bank part](doc/images/layout_gated12.png)

The routed layout of the clock-gated 12-bank part, made by `make
gated12-picture`. Column A stands against the boundary with the always-on
channel to its west, and every column is turned so that its top macro faces the
logic band along the north edge.

## Targets and results

The figures come from the release run of 1.8, one `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit `812476f` with an empty
build folder ([run record Release 1.8](runs/release-1.8.rst)), which rebuilt
every layout byte for byte and signed off five of the six parts. The kernel
stopped ECO 1's sign-off for want of memory, and it passed in a run of its own
on the same build. Its record
check matched every part's recorded figures, so the per-mode slacks, IR drops
and cell counts are those of each part's record run. The global-route markers
come from the run that built each layout (see Status), and the traffic and idle
standby power from the power script on the final layouts of the two 12-bank
parts ([run record](runs/gated12.rst)). Setup and hold are given for func /
standby / shift in ns.

| Target | Specification | 1.2 | 1.3, ECO 1 | 1.4, 150 MHz | 1.5, ECO 2 | 12-bank | 12-bank, gated |
|---|---|---|---|---|---|---|---|
| Setup guard band, slow corner | at least 5% of the period (0.375 ns, at 150 MHz 0.333 ns) | +0.772 / +0.882 / +3.261 | +0.770 / +0.882 / +3.261 | +0.383 / +0.584 / +3.578 | +0.377 / +0.584 / +3.548 | +0.541 / +0.541 / +2.852 | +0.559 / +0.576 / +2.494 |
| Hold guard band, fast corner | at least +0.05 ns | +0.069 / +0.071 / +0.069 | +0.069 / +0.071 / +0.069 | +0.114 / +0.101 / +0.114 | +0.114 / +0.102 / +0.114 | +0.070 / +0.070 / +0.070 | +0.067 / +0.062 / +0.067 |
| Worst data transition, slow corner | at most 0.75 ns (at 150 MHz 0.667 ns) | 0.745 ns | 0.745 ns | 0.595 ns | 0.596 ns | 0.701 ns | 0.658 ns |
| `hclk` insertion delay, latest sink, routed | at most 3.0 ns | 2.557 ns | 2.556 ns | 2.404 ns | 2.404 ns | 2.569 ns | 2.257 ns |
| Static IR drop, `VDD` / `VDD_SW` / `VSS` | at most 1.6% each | 0.30 / 0.30 / 0.45% | 0.30 / 0.30 / 0.44% | 0.43 / 0.42 / 0.59% | 0.43 / 0.42 / 0.59% | 0.30 / 0.29 / 0.55% | 0.26 / 0.28 / 0.44% |
| Power at the parallel March, typical corner | at most 110.8 mW (14 banks), 125 mW (150 MHz), 106.0 mW (12 banks), 92.0 mW (gated) | 106.0 mW | 105.6 mW | 119.0 mW | 119.0 mW | 95.1 mW | 81.4 mW |
| Power in CPU and DMA traffic, power script | gated: at most 85% of the 12-bank part's | | | | | 24.36 mW | 8.61 mW |
| Always-on power in idle standby, power script | gated: at most half of the 12-bank part's | | | | | 16.80 mW | 3.39 mW |
| Die area | at most 3.0 mm2 (14 banks), 2.625 mm2 (12 banks) | 2.994 mm2 | 2.994 mm2 | 2.994 mm2 | 2.994 mm2 | 2.616 mm2 | 2.616 mm2 |
| Starting utilization | 52% | 52.0% | 52.0% (1.2's layout) | 1.2's core | as 1.4 (1.4's layout) | 52.0% | 12-bank outline (52.0%) |
| Global route before detailed routing | no overflow | **missed**: 669 markers | **missed**: 669 (1.2's layout) | **missed**: 791 markers | **missed**: 791 (1.4's layout) | **missed**: 2,644 markers | **missed**: 2,664 markers |
| Uncontended read latency | at most 5 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| Parallel March C- | about 2,600 cycles | 2,586 | 2,586 | 2,586 | 2,586 | 2,584 | 2,584 |
| Cells, synthesized / placed | about 31,000 at 12 banks, corrected to about 22,000 | 26,581 / 39,563 | 26,766 / 39,622 | 26,894 / 42,743 | 26,929 / 42,743 | 23,702 / 36,632 | 21,865 / 34,377 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean |
| Scan shift, isolation, reset, repair proof | pass on the final netlist | pass | pass | pass | pass | pass | pass |
| Sign-off in func, standby and shift | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |

The synthesized counts are the recorded figures. The placed counts of
1.4 and 1.5 come from the release run of 1.4, on the same layout. Every part's
other targets (port budgets, outline and pins, spare groups, the ECO checks)
are in [Releases](doc/releases.rst), with the commit and release run of every
release.

## Status

| Item | Result | Run and commit |
|---|---|---|
| Sign-off of 1.2, 1.3, 1.4 and 1.5 | SIGNOFF PASS (31, 33, 32 and 33 checks), 1.3 in a run of its own on the release build | release run of 1.8, `812476f` |
| Sign-off of the 12-bank part at 52% | SIGNOFF PASS (32 checks), die 2.616 mm2 | release run of 1.8, `812476f` |
| Sign-off of the clock-gated 12-bank part | SIGNOFF PASS (32 checks) | release run of 1.8, `812476f` |
| Global route of 1.2, kept by 1.3 | **missed**: 669 markers | release run of 1.2, `b438419` ([overflow record](runs/route-overflow-1.2.rst)) |
| Global route of 1.4, kept by 1.5 | **missed**: 791 markers | record run of the 150 MHz part, `7cbabcc` ([record](runs/grade-150.rst)) |
| Global route of the 12-bank part at 52% | **missed**: 2,644 markers | 12-bank part at 52% to GDS, `51c385e` ([record](runs/bank12.rst)) |
| Global route of the clock-gated part | **missed**: 2,664 markers | fourth layout of the part, `c02ceb1` ([record](runs/gated12.rst)) |
| Power targets of the clock-gated part | met: 81.4 mW in the March (at most 92.0), 8.61 mW in traffic (at most 20.71), 3.39 mW always-on in idle standby (at most 8.40) | record run and power script on the final layout, `c02ceb1` ([record](runs/gated12.rst)) |

The router clears every global-route marker with no violation, and each missed
target is a row of `tb/pending`. The clock-gated part keeps the 12-bank
part's outline and spots. Its gating bench catches 35 mutants that each drop
one enable term, and a few exactness terms survive it (run record). The
other open items (thin always-on and spare margins, the hand-off models' driver
assumptions, the untimed assertion of `trstn`, the early-read mutant) are
described in the [Integration notes](doc/integration.rst) under Open items.

## Building and testing

The test command, which CI (`.ci/run`) calls on every landing:

    make ci

It runs the reference model's tests, the sign-off's lock, design, bench,
mutants and coverage checks, and for each of the four layouts the flow through
global placement, equivalence with its sources, the early sign-off of the
placed DEF and the floorplan and scan rules. The gate-level checks run on the
placements of release 1.2 and the 12-bank part, and the clock-gated part's
gating bench on its RTL. The parts run side by side in `CI_SLOTS` makes (3
unless set) that share `CI_CORES` threads (12 unless set), and the log of each
part is written to `build/ci/`.

`make signoff` builds every layout to GDS from a clean checkout, writes the
hand-off views, runs the sign-off of each configuration in `signoff/` and the
project's own checks on the final layouts. A flow target (the steps in
[tools/README.rst](tools/README.rst)) runs for a part as `make TARGET`, `make
grade150-TARGET`, `make bank12-TARGET` or `make gated12-TARGET` (for example
`make gated12-final`), and `make gated12-power` measures a part's power in
three workloads.
[Releases](doc/releases.rst) lists what each build and CI part covers. `make
model` runs the Murphi models, and `make model-faults` shows each planted fault
caught. `build/` holds every generated file.

Time and disk:

* `make signoff SIGNOFF_FLAGS=--release` took 2 h 20 min from an empty build
  folder in the release run of 1.8, and ended with exit 2 because six sign-offs
  at once ran out of the machine's 47 GB. `make signoff` now runs three at a
  time (`SIGNOFF_PARALLEL`), which has not yet been run through.
* That run needs about 40 GB of free disk: the build folder reached
  24.8 GB, and the sign-off's copies of the project for its faults held up
  to 14.3 GB in `/var/tmp`.
* `make ci` took 9 min 42 s on `e057266` with an empty `HOME`, beside the
  release run.

## Tools

The project needs the `signoff` command, which signs off the block, and the
synthesis, router, simulator and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). It also uses OpenROAD, OpenSTA,
Verilator, Yosys, KLayout and Python, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
The Murphi models need the Debian package rumur.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the design, one module per file |
| `tb/` | Self-checking testbench, the SRAM model with column faults, and the list of open items |
| `tests/` | Reference model tests, gate-level benches, bad inputs of the checks in `tests/cases/` |
| `model/`, `models/` | Python reference model, Murphi models of the ordering rules |
| `constraints/` | SDC for func, standby and shift of each part, and the UPF |
| `flow/` | Tcl flow library and the settings of each part |
| `tools/` | Tool-specific scripts, make include and versions |
| `scripts/` | Own checks and the layout picture |
| `signoff/` | Sign-off configurations, locked limits and excerpts of sign-off reports |
| `doc/` | Plan, interface specification, design review, integration notes, releases |
| `runs/` | [Table of runs](runs/index.rst) and a record of each run that decided something |
| `views/` | Committed hand-off abstracts and timing models of each part |
| `eco/` | Patches of ECO 1 and ECO 2 to the RTL, bench and reference model, applied to a copy of the sources |
| `gating/` | Clock gates of the clock-gated 12-bank part, a patch to the 12-bank sources applied to a copy, and its make include |
