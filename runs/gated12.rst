Clock-gated 12-bank part
========================

The clock-gated part is the 12-bank part's RTL with ``gating/rtl.patch`` on top
(Plan, Clock-gated 12-bank part), laid out in release 1.7's outline, pins and
supply taps with the 12-bank settings. Every layout below was built with ``make
gated12-final gated12-gds NUM_CORES=4`` on 2026-12-25, the first from
``4bd0cee`` with the ECO fixes that ``7673af1`` committed, the second and third
from working trees between it and ``c02ceb1``, and the fourth, the final one,
from ``c02ceb1``. The power figures come from ``make gated12-power`` on the
final layout.

First layout
------------

The floorplan is the 12-bank one with the pins fixed from release 1.7's
abstract. The gated netlist is 1,837 cells smaller, so it starts at 52.0% by the
floorplan check against 52.5% for the 12-bank netlist in the same outline, and
the always-on rows come to 65.5% at global placement against 69.5%.

Global route ended with 2,628 markers, and the router cleared them to no
violation. The ECO stage then stopped on its first round:

.. code-block:: text

   eco: round 0, setup 0.257 ns, hold 0.075 ns, slew 16, capacitance 1, router violations 0, antennas 0
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
   'u_redundancy_analyzer.g_bank\[11\].u_word_gate.u_cell/GATE': ... is under dont_touch

The rounds by need buffer every net with a slew miss at its driver, and one such
net was a clock gate's enable. The gates are dont_touch against repair, which
also refuses a buffer at their pins. The round now lifts the mark while the
buffer goes in. The next try left two slew misses of 0.97 ns on ``scan_in[4]``:
its port buffer drove 747 um of wire, because the new buffer had joined the
switched fence with the switched chain that it drives. A buffer at an
always-on driver now keeps the driver's domain, and capacitance misses are
buffered too, at the pin for a macro output. The layout then ended with setup
+0.398 ns, hold +0.075 ns and no slew or capacitance miss.

The sign-off passed every check but one:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
       fail port_skew/func/slow_1p08V_125C/hclk: 0.68366 ns (at most 0.5), u_dma_port.addr_low[0]$_DFFE_PN0P_/CLK
       at 1.047, mean 1.731; 108 of 564 port registers over

The address phase registers stay on the ungated clock by the first enable rule,
and they sit on leaves of the tree at about 1.05 ns. Most other registers on
the port paths are now behind a gate and a tree of their own, at 1.4 to 1.9 ns.
The port budgets count from the mean arrival, so the ungated ones fell out of
the window.

Port registers in the window
----------------------------

The clock tree script now has a step for a part that sets
``port_register_window``. It collects the ``hclk`` registers on port paths and
puts a clock buffer in front of each leaf group that stands more than the
window ahead of their mean, round after round. It took three more layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Step
     - Markers
     - Sign-off clocks
   * - 2
     - data paths only, 0.35 ns, ``sg13g2_buf_1``: 68 registers buffered
     - 2,711
     - port skew 0.675 ns, 57 of 564 over (``u_march_engine.clear_fail`` at the
       head of chain 0, which the step had not counted), and 21 clock pins at
       170 ps at the typical corner against 150 ps
   * - 3
     - data, scan and the recovery paths of ``hresetn`` (564 registers, the
       sign-off's count), 0.15 ns, ``sg13g2_buf_2``, five rounds
     - 2,781
     - port skew met, 4 clock pins at 167 ps behind a chain of ``buf_2``
   * - 4
     - the same with ``sg13g2_buf_4``, seven rounds
     - 2,664
     - every item met

The window is tighter than the sign-off's 0.5 ns, because the gated branches
read later once routed: at 0.35 ns on the tree the routed spread was 0.675 ns.
The fourth layout built the tree, routed with no violation and needed two ECO
rounds for slew:

.. code-block:: text

   cts: round 1, 564 port registers at 1.460 ns on average, 108 of them earlier than 1.310 ns
   cts: round 7, 564 port registers at 1.527 ns on average, 0 of them earlier than 1.377 ns
   global route: overflow markers 2664, setup 0.780 ns, hold 0.085 ns, 34376 instances
   eco: round 2, setup 0.560 ns, hold 0.066 ns, slew 0, capacitance 0, router violations 0, antennas 0

Its sign-off (``signoff run signoff/sram_subsystem_12bank_gated.toml``, started
before the views were committed) passed 31 checks, faults 32 of 32 and record
19 of 19 against the rows written meanwhile among them, and failed only
``rebuilt``, for want of the views:

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       32 of 32 items passed
   SIGNOFF FAIL sram_subsystem_12bank_gated (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels

The figures below are those of its
record run (``--record`` with the checks that give the main figures), which
wrote the part's rows of ``runs/signoff.csv``. The release run of 1.8 signs the
part off in full (run record Release 1.8).

Results
-------

.. list-table:: Against release 1.7's 12-bank part
   :header-rows: 1

   * - Figure
     - Target
     - 12-bank, release 1.7
     - Clock-gated part
   * - Power in the parallel March, sign-off
     - at most 92.0 mW
     - 95.1 mW
     - 81.4 mW
   * - Power in traffic, script
     - at most 20.71 mW (85%)
     - 24.36 mW
     - 8.61 mW
   * - Always-on power in idle standby, script
     - at most 8.40 mW (half)
     - 16.80 mW
     - 3.39 mW
   * - Setup at slow, func, standby, shift
     - at least +0.375 ns
     - +0.541, +0.541, +2.852 ns
     - +0.559, +0.576, +2.494 ns
   * - Hold at fast, func, standby, shift
     - at least +0.05 ns
     - +0.070 ns in every mode
     - +0.067, +0.062, +0.067 ns
   * - Worst data transition, slow
     - at most 0.75 ns
     - 0.701 ns
     - 0.658 ns
   * - Routed ``hclk`` insertion delay
     - at most 3.0 ns
     - 2.569 ns
     - 2.257 ns
   * - Starting utilization in the outline (floorplan check)
     - reported
     - 52.5%
     - 52.0%
   * - Always-on rows, global placement and final
     - reported
     - 69.0% and 75.7%
     - 65.5% and 74.0%
   * - Global-route markers
     - none
     - 2,644
     - 2,664
   * - Placed cells, standard-cell area
     - none
     - 36,632, 551,960 um2
     - 34,377, 540,715 um2

The power script's tables of the final layout (``make gated12-power``):

.. list-table:: Clock-gated part, mW (always-on / switched)
   :header-rows: 1

   * - Group
     - March
     - Traffic
     - Idle standby
   * - Macros
     - 17.73 / 35.40
     - 0.70 / 1.52
     - 0.16 / 0.00
   * - Clock network
     - 3.72 / 2.90
     - 2.36 / 0.96
     - 2.22 / 0.09
   * - Registers
     - 4.25 / 5.50
     - 1.45 / 0.22
     - 1.00 / 0.00
   * - Other logic
     - 5.07 / 6.50
     - 1.10 / 0.29
     - 0.00 / 0.00
   * - Total
     - 30.77 / 50.30 (81.07)
     - 5.61 / 2.99 (8.61)
     - 3.39 / 0.09 (3.48)

The script's March is 81.07 mW against the sign-off's 81.37 mW, within its 2%.
The registers and the clock network of the March fall from 29.2 to 16.4 mW,
most of it in the always-on half, where the analyzer, the repair registers and
the control registers now stop. The clock network grows by the port window's
buffers, which is why the March's clock power rose from 6.08 to 6.62 mW between
the first and the third layout. The idle sinks do not change (2,361, 2,767 and
3,788 of 3,788), and 3,510 of them now stand behind a local gate, 2,560
always-on and 950 switched.

Global route
------------

The four layouts came to 2,628, 2,711, 2,781 and 2,664 markers, against 2,644
for release 1.7's layout, at the same spots: 988 in the channel west of column
A, 511 between the boundary and column B and 361 in street A0's middle on the
final layout (``doc/images/gated12_final.png``, made by
``scripts/congestion_map.py``). The gates did not free the channel west of
column A, since the clock, the read words and the analyzer's rows still climb
it. The part keeps release 1.7's outline and columns, so no floorplan change
was tried, and the row stays in ``tb/pending``.

Own checks
----------

``make gated12-checks`` on the first layout passed scan shift through all eight
chains (633, 633, 633, 630, 326, 326, 325 and 282 flops, as in release 1.7),
the four isolation runs, reset with ``ID`` 0x4D420C02, the repair proof at three
seeds, insertion delay, the floorplan rules at placement and routed, the spare
reach and the supply taps, each with its self-test, but for the routed
floorplan self-test, whose bypassed-clamp case took the clamp's driver for a
flop and was mended. On the final layout the gating bench passed all five cases
on the RTL in four and two states and on the final netlist, and the power
script met its limits. The 35 gating mutants were all caught on the RTL by
``make gated12-gating-mutants``, and the locked bench also failed on each of
them. The release run of 1.8 runs every own check on the final layout.

Not done
--------

- No floorplan change against the markers, as above.
- Dropping ``bist_active_out`` alone from the broadcast's field gate, the
  refusal and TAP-conflict terms of the command gate and the saturation term of
  the ECC counters survive the gating bench. The first is not seen at any port,
  because the fields are read only while their ungated valid bits are set. The
  others need about 65,536 corrected reads or a TAP command that meets a
  register write in one cycle, which the bench does not drive.
- No bench case stops the transparent test at a failing word (design review G4).
- No ATPG run was made with the gates in capture.

