Power baseline of the 12-bank part
==================================

Before any clock gate is added, we measure release 1.7's routed 12-bank
layout (commit ``3ce1910``, DEF ``45605e51...``) with the project's own power
script, in three workloads, and count the registers that each workload leaves
idle. The run was made on 2026-12-25 with ``make bank12-power
POWER_REFERENCE=<release 1.7's 12-bank sign-off report.json>`` and ``make
bank12-power-selftest``, from a working tree of ``d3dad31`` with the script
not yet committed (``scripts/power_groups.py``, ``scripts/power_groups.tcl``,
``tools/power.mk``, ``tests/power_idle_tb.sv``). The layout's ``final.v``,
``final.def`` and ``final.spef`` were byte copies of the release's.

Method
------

The simulator runs each workload on the final netlist with the kit's cell
models as the gate-level checks prepare them and the bench's SRAM model, at
the bench's ``hclk`` period of 7.5 ns, and writes the activity of the design's
scope as SAIF. The script puts each net's activity on every pin of the net and
OpenSTA reads it with ``read_saif``. Power is computed at the typical corner
(``sg13g2_stdcell_typ_1p20V_25C`` and the macro's typical Liberty) on the
final netlist with ``final.spef`` and the loads, drivers and propagated clocks
of the mode func.

.. list-table:: Workloads
   :header-rows: 1

   * - Workload
     - Stimulus
     - Window
   * - Parallel March
     - locked bench, ``+test=workload``
     - whole run, 101,917.6 ns (13,589 cycles), as the sign-off
   * - Traffic
     - locked bench, ``+test=traffic +seed=1``
     - whole run, 177,187.6 ns (23,625 cycles)
   * - Idle standby
     - ``tests/power_idle_tb.sv``: standby entry by the handshake, then
       ``iso_en`` at 1, ``pwr_good_sw`` low, no transfer, ``hclk`` and
       ``tck`` running
     - 2,000 cycles from 5,000 ns (entry ends at 364 ns)

The domain of a cell is the supply net of its VDD pin in the DEF, so the
clock and repair buffers in the switched fence count as switched. The clock
network is every buffer, inverter and clock gate between the clock ports and
the clock pins (787 cells), and registers are the flops. Leakage is kept as a
group of its own, so the other groups hold internal and switching power.

Reproducing the sign-off
------------------------

The script's parallel March comes to 94.883 mW against the sign-off's
95.113 mW (-0.24%), inside the 2% that the script demands:

.. list-table:: Parallel March against the sign-off, mW
   :header-rows: 1

   * - Group of ``report_power``
     - Sign-off
     - Script
   * - Clock
     - 9.769
     - 9.768
   * - Sequential
     - 19.450
     - 19.453
   * - Combinational
     - 12.718
     - 12.525
   * - Macro
     - 53.177
     - 53.137
   * - Total
     - 95.113
     - 94.883

The first attempt gave 93.543 mW (-1.65%). The timer had left 1,828 pins
without activity, the macros' ``A_DOUT`` and the nets behind them, because the
macro's Liberty gives ``A_DOUT`` a ``rising_edge`` arc from ``A_CLK``. The
timer then takes read data as a register output and derives its activity
itself, which it can't for a macro. Turning the arc into a combinational one
made things worse (98.28 mW), since the clock then propagates onto the read
data nets. The script now reads a copy of the macro's Liberty without that arc
(``power_groups.py liberty``), which only the power run uses, and every pin
on a net then has its activity. The remaining 0.19 mW in combinational logic
was not traced further. The sign-off simulates with two-state flops from a
random start, and the script's simulation is four-state from X.

Note that the timer puts its own clock activity on the 2,793 pins of ungated
clock nets, whatever the file gives. The script checks that every ungated
sink saw its clock through the whole window, and stops otherwise.

Power by domain and group
-------------------------

.. list-table:: Power at the typical corner, mW (always-on / switched / total)
   :header-rows: 1

   * - Group
     - Parallel March
     - Traffic
     - Idle standby
   * - Macros
     - 17.726 / 35.410 / 53.135
     - 0.695 / 1.520 / 2.214
     - 0.163 / 0.000 / 0.163
   * - Clock network
     - 6.756 / 3.012 / 9.768
     - 6.073 / 1.594 / 7.667
     - 5.956 / 0.087 / 6.043
   * - Registers
     - 13.083 / 6.366 / 19.450
     - 11.018 / 1.905 / 12.922
     - 10.673 / 0.000 / 10.673
   * - Other logic
     - 5.087 / 7.434 / 12.521
     - 1.209 / 0.339 / 1.547
     - 0.000 / 0.000 / 0.000
   * - Leakage
     - 0.005 / 0.004 / 0.009
     - 0.005 / 0.004 / 0.009
     - 0.005 / 0.004 / 0.009
   * - Total
     - 42.657 / 52.226 / 94.883
     - 19.000 / 5.360 / 24.360
     - 16.798 / 0.091 / 16.888

In idle standby the switched region has no supply, so its column is what the
timer gives a powered region with those inputs, and the figure for the target
is the always-on 16.798 mW. Of it, 16.63 mW is the tree and the clock pins of
flops that load nothing, so the targets of the plan rest on these two rows:
at most 85% of 24.360 mW in traffic (20.71 mW) and at most half of 16.798 mW
in idle standby (8.40 mW).

Idle sinks and gating coverage
------------------------------

A sink is the clock pin of a flop on the ``hclk`` or ``tck`` tree (3,788; the
63 spare flops are off the tree). It counts as idle when its Q never toggles
in the window, which we take for a load enable that stays low. In the March
and in traffic no idle flop sits at X for more than half the window, while in
idle standby 720 do (loaded by nothing since reset). A sink is gated when a
clock gate lies between it and the root, found by tracing its clock pin back
through buffers and inverters. "Local" leaves out the switched region's domain
gate.

.. list-table:: Sinks by unit
   :header-rows: 1

   * - Unit
     - Domain
     - Sinks
     - Idle in March
     - Idle in traffic
     - Idle in standby
     - Gated
     - Locally gated
   * - ``g_bank`` (collars 0 to 3)
     - always-on
     - 392
     - 220
     - 220
     - 392
     - 328
     - 328
   * - top level (``fail_row``, ``fail_select``)
     - always-on
     - 45
     - 41
     - 45
     - 45
     - 0
     - 0
   * - ``u_bank_arbiter``
     - always-on
     - 18
     - 17
     - 16
     - 18
     - 0
     - 0
   * - ``u_bist_pipe``
     - always-on
     - 96
     - 1
     - 96
     - 96
     - 0
     - 0
   * - ``u_control_registers``
     - always-on
     - 272
     - 223
     - 237
     - 272
     - 64
     - 64
   * - ``u_cpu_port``
     - always-on
     - 209
     - 20
     - 5
     - 209
     - 146
     - 146
   * - ``u_dma_port``
     - always-on
     - 209
     - 20
     - 5
     - 209
     - 146
     - 146
   * - ``u_drain_sync``
     - always-on
     - 2
     - 0
     - 0
     - 2
     - 0
     - 0
   * - ``u_fuse_loader``
     - always-on
     - 49
     - 34
     - 34
     - 49
     - 0
     - 0
   * - ``u_jtag_tap``
     - always-on
     - 295
     - 283
     - 287
     - 295
     - 0
     - 0
   * - ``u_march_engine``
     - always-on
     - 140
     - 76
     - 140
     - 140
     - 0
     - 0
   * - ``u_redundancy_analyzer``
     - always-on
     - 824
     - 785
     - 824
     - 824
     - 0
     - 0
   * - ``u_reg_port``
     - always-on
     - 46
     - 6
     - 33
     - 46
     - 32
     - 32
   * - ``u_repair_registers``
     - always-on
     - 192
     - 192
     - 192
     - 192
     - 0
     - 0
   * - ``u_reset_control``
     - always-on
     - 22
     - 1
     - 1
     - 22
     - 0
     - 0
   * - ``u_switched`` (``sw_alive``)
     - switched
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - ``u_switched.g_bank`` (collars 4 to 11)
     - switched
     - 784
     - 440
     - 440
     - 784
     - 784
     - 656
   * - ``u_switched.g_column``
     - switched
     - 192
     - 2
     - 192
     - 192
     - 192
     - 0
   * - Total
     - always-on
     - 2,811
     - 1,919
     - 2,135
     - 2,811
     - 716
     - 716
   * - Total
     - switched
     - 977
     - 442
     - 632
     - 977
     - 977
     - 656
   * - Total
     - both
     - 3,788
     - 2,361
     - 2,767
     - 3,788
     - 1,693
     - 1,372

The March window is the sign-off's, the whole bench run with its fills and
read-backs, so more sinks stay idle through it (2,361) than the plan's count
for the March alone (about 1,300). Every clock gate of the layout is one
level deep below the root or below the domain gate (36 gates).

Self-test
---------

``make bank12-power-selftest`` passed. Each case had to end with exit 1 and its
own message: a SAIF with the design's instance renamed ("has no scope"), one
with every tenth net left out ("activity covers 90.32% of the pins, under
95.0%"), a timer log without its power report, the idle bench with its window
before the standby entry (the bench stops with ``IDLE STANDBY FAIL``), and the
report on that failed simulation.

Not run or not checked
----------------------

- Only seed 1 of the traffic test was run, and the idle window is one
  stretch of 2,000 cycles with ``tck`` running.
- The 0.19 mW gap in combinational logic against the sign-off was not traced
  to nets.
- The sign-off's 95.1 mW is the one figure checked against another tool, so
  the traffic and idle figures rest on the same method without a second
  reading.
- The switched column in idle standby is not a physical figure, since the
  region's supply is off.
- No glitch power is counted: the cell models have zero delay besides 0.1 ns
  from clock to Q.

Logs are in ``build/bank12/checks/power`` (``power.log``, ``power.tsv``, and
per workload ``*.sim.log``, ``*.power.log`` and ``*.instances.tsv``).
