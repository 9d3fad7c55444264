# Littoral-MBIST SRAM subsystem

`sram_subsystem` is the ECC-protected data RAM of an automotive
microcontroller, 12 KB in 12 banks, built as one flat block in IHP SG13G2 with
`hclk` at 133 MHz. Each bank is one RM_IHPSG13_1P_256x48_c2_bm_bist macro. Two
AHB-Lite data ports (CPU and DMA) read and write the banks through (39,32)
SEC-DED correction, a programmable March engine tests them, and failing
columns are repaired onto two spares per bank from fuse words. The tests are
controlled from an AHB-Lite register port and an IEEE 1149.1 TAP. Banks 0 to 3
and all control stay on `VDD`, and the other eight banks sit in a fenced region
on the switched supply `VDD_SW`.

The delivered part is release 1.10: the clock-gated 12-bank part, whose 124
clock gates stop most of its flops when they have nothing to load. Every reset
inside the block asserts at an `hclk` edge, the drain that lets acknowledged
writes finish lasts 18 cycles (the minimum `hresetn` is 22), and a pulse of at
least 1 ns on `pwr_good_sw` or `iso_en` closes and resets the switched banks.
Each data port now takes the switched region's alive flag into one register at
E4 and decides everything about a switched word from it, so an early `iso_en`
can no longer split one decision between registers. ECC events are logged one
edge later than in release 1.9. It keeps the outline, pins, supply taps and
`ID` of releases 1.7 to 1.9. A chip built for them takes it in place if it
drives the clocks at least as strongly as `sg13g2_buf_2` (release 1.9 allowed
`sg13g2_buf_1`) and loads `hreadyout` and `hresp` of the data ports with 100
fF at most, as the [Integration notes](doc/integration.rst) say. The earlier
parts (the 14-bank parts of releases 1.2 to 1.5 and the ungated 12-bank part
of releases 1.6 and 1.7) are no longer delivered. Their layouts, ECO scripts
and sign-off configurations stay in the tree and rebuild at commit `ad3815d`,
as [Releases](doc/releases.rst) describes.

![Routed layout of release 1.10](doc/images/layout_gated12.png)

The routed layout of release 1.10, made by `make gated12-picture`. Column A
stands against the boundary with the always-on channel to its west, and every
column is turned so that its top macro faces the logic band along the north
edge.

## Targets and results

The figures come from the record run of release 1.10: `make gated12-final
gated12-gds`, the hand-off views and the part's sign-off with `--record` on
the working tree of commit `2fd7fdc`, whose layout the release commit keeps
(run record [Alive check, release 1.10](runs/isolation-1.10.rst)). The
traffic and idle standby power come from `make gated12-power` on that final
layout, and the global-route markers from the flow's own count. Setup and hold
are given for func / standby / shift in ns.

| Target | Specification | Release 1.10 |
|---|---|---|
| Setup guard band, slow corner | at least 5% of the period (0.375 ns) | +0.569 / +0.569 / +3.020 |
| Hold guard band, fast corner | at least +0.05 ns | +0.111 / +0.090 / +0.111 |
| Worst data transition, slow corner | at most 0.75 ns | 0.748 ns |
| `hclk` insertion delay, latest sink, routed | at most 3.0 ns | 2.230 ns |
| Static IR drop, `VDD` / `VDD_SW` / `VSS` | at most 1.6% each | 0.25 / 0.30 / 0.40% |
| Power at the parallel March, typical corner | at most 92.0 mW | 81.9 mW |
| Power in CPU and DMA traffic, power script | at most 20.71 mW (85% of release 1.7's) | 9.10 mW |
| Always-on power in idle standby, power script | at most 8.40 mW (half of release 1.7's) | 3.95 mW |
| Release of `hresetn`, recovery and removal at every flop it resets | timed like a synchronous input | +1.329 / +0.273 ns |
| Drain at `hresetn`, minimum `hresetn` | every acknowledged write lands | 18 cycles, 22 cycles |
| Die area | at most 2.625 mm2 | 2.616 mm2 |
| Starting utilization | 52% | 52.3% in release 1.7's outline |
| Global route before detailed routing | no overflow | **missed**: 2,740 markers |
| Uncontended read latency | at most 5 cycles | 5 |
| Parallel March C- | about 2,600 cycles | 2,584 |
| Cells, synthesized / placed | about 31,000 at 12 banks, corrected to about 22,000 | 22,090 / 35,175 |
| DRC, LVS, antennas, routing | clean | clean |
| Scan shift, isolation, reset, repair proof | pass on the final netlist | pass |
| Sign-off in func, standby and shift | SIGNOFF PASS | SIGNOFF PASS, 32 checks in the release run |

## Status

| Item | Result | Run and commit |
|---|---|---|
| Sign-off of release 1.10 in func, standby and shift | SIGNOFF PASS, 31 checks with the figures recorded, 32 with them compared | record run on `2fd7fdc`; release run of `7c835f1` (32 checks with the record check, [record](runs/release-1.10.rst)) |
| Own checks on the final layout (scan shift, isolation, reset, repair proof, insertion delay, floorplan, taps, power, gating cases and mutants, drain, pulse, late-close and clamp skew cases with their mutants, reset domains with the clamped returns) | pass, each with its self-test | release run of `7c835f1` |
| Global route of the part | **missed**: 2,740 markers, at the spots of release 1.7's floorplan | record run on `2fd7fdc` |
| Margins at the chip, hand-off models | the clocks need at least `sg13g2_buf_2` (hold of `reg_hwdata[13]` fails by 0.003 ns with `sg13g2_buf_1`), and `cpu_hreadyout` misses its budget by 0.130 ns at 300 fF, so the data ports' `hreadyout` and `hresp` take 100 fF at most; release 1.9 met both | model read-backs of the record run's layout |
| Mutants of the reset logic | one of the sign-off bench's survivors, the start window's register held clear, is caught by no test and has no proof | `make gated12-reset-mutants` |
| Earlier parts (releases 1.2 to 1.8) | no longer delivered; they rebuild with `make signoff` at `ad3815d` | release run of 1.8 on `812476f` |

The router clears every global-route marker with no violation, and each missed
target is a row of `tb/pending`. The design reviews left cases open, among them
a dip on `pwr_good_sw` that reopens the switched banks by itself and the alive
sample's time to settle, which has no failure rate, and those and the other open
items (the drain's untimed assertion, capture mode and ATPG with the clock
gates, the untimed assertion of `trstn`) are described in the
[Integration notes](doc/integration.rst) under Open items.

## Building and testing

The test command, which CI (`.ci/run`) calls on every landing:

    make ci

It runs the reference model's tests, the sign-off's lock, design, bench,
mutants and coverage checks on the frozen RTL of release 1.2, and for the
delivered part the sign-off's lock, design and bench checks, its clock-gating
and drain cases, the reset-domain check of its synthesis, the flow through
global placement with equivalence to its sources, the early sign-off of the
placed DEF, the floorplan and scan rules and the gate-level checks of the
placement. The two halves run side by side in `CI_SLOTS` makes (2 unless set)
that share `CI_CORES` threads (12 unless set), and the log of each is written
to `build/ci/`.

`make signoff` builds the part's layout to GDS from a clean checkout, writes
the hand-off views, runs the sign-off of `signoff/sram_subsystem_12bank_gated.toml`
and the project's own checks on the final layout. A flow target (the steps in
[tools/README.rst](tools/README.rst)) runs for the part as `make
gated12-TARGET` (for example `make gated12-final`), and `make gated12-power`
measures its power in three workloads. `make gated12-reset-mutants` shows
which surviving mutants of the reset logic the project's tests catch. `make
model` runs the Murphi models, and `make model-faults` shows each planted
fault caught. `build/` holds every generated file.

Time and disk:

* `make signoff SIGNOFF_FLAGS=--release` took 48 min from an empty build folder
  in the release run of 1.10, with exit 0.
* It needs about 30 GB of free disk: the build folder reached 5.9 GB, and the
  sign-off's copies of the project for its faults held up to 17.8 GB in
  `/var/tmp`.
* `make ci` took 3 min 14 s on `5cd0335` with an empty `HOME`, and 6 min 39 s
  on `7c835f1` with `CI_CORES=6` beside the release run.

## Tools

The project needs the `signoff` command, which signs off the block, and the
synthesis, router, simulator and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). It also uses OpenROAD, OpenSTA,
Verilator, Yosys with SymbiYosys for the mutant proofs, KLayout and Python, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
The Murphi models need the Debian package rumur.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the design as frozen at release 1.2, one module per file |
| `eco/`, `gating/`, `resets/`, `isolation/` | Patches that make the delivered part's sources from `rtl/` and `tb/` in a copy: ECO 1 and ECO 2, the clock gates, the mended resets, and the ports' alive check |
| `tb/` | Self-checking testbench, the SRAM model with column faults, and the list of open items |
| `tests/` | Reference model tests, the part's own benches, bad inputs of the checks in `tests/cases/` |
| `model/`, `models/` | Python reference model, Murphi models of the ordering rules |
| `constraints/` | SDC for func, standby and shift, and the UPF |
| `flow/` | Tcl flow library and the settings of each part |
| `tools/` | Tool-specific scripts, make include and versions |
| `scripts/` | Own checks and the layout picture |
| `signoff/` | Sign-off configurations, locked limits and excerpts of sign-off reports |
| `doc/` | Plan, interface specification, design review, integration notes, releases |
| `runs/` | [Table of runs](runs/index.rst) and a record of each run that decided something |
| `views/` | Committed hand-off abstracts and timing models |
