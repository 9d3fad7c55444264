Second full sign-off
====================

The second whole sign-off ran on the layout that the flow of ``0a450e3`` built
from the RTL of ``6b05a7a`` (synthesized afresh), with the supply sources at the
plan's taps: five for VDD over the always-on region, five for VSS across the
die and four for VDD_SW over the switched region. It took 15 minutes on 10
cores. Verdict: SIGNOFF FAIL, with 26 checks passed and ir, slack, electrical
and record failed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First full sign-off
     - Second full sign-off
   * - Checks passed
     - 23
     - 26
   * - Setup WNS, func, slow
     - -0.151 ns (1 endpoint)
     - -0.379 ns (2 endpoints)
   * - Hold WNS
     - -0.050 ns (fast, from ``scan_in``)
     - +0.075 ns
   * - Clocks (port skew, clock slew)
     - fail
     - pass
   * - Electrical
     - fanout 9 at clock buffers, 4 ports unbuffered
     - slew 2.736 ns at 11 pins
   * - IR drop VDD_SW, VSS
     - 2.04%, pass (sources at every strap pin)
     - 1.90%, 2.53% (sources at the plan's taps)
   * - rtl
     - fail (layout older than the RTL)
     - pass
   * - Power at the parallel March
     - 104.1 mW
     - 105.7 mW

Report lines::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.37861 ns, u_dma_port.s3_bank[1]$_DFF_PP0_/Q to u_dma_port.return_live$_DFF_P_/D; 2 of 9061 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: 11 pins over; worst g_clamp[35].u_clamp.u_cell/A 2.736 ns (at most 2.507)
    FAIL  ir  drop/VDD_SW: 1.899 % (at most 1.6), 22.8 mV at rebuffer6632 (1788.46, 793.308)
    FAIL  ir  drop/VSS: 2.5255 % (at most 1.6), 30.3 mV at rebuffer13731 (827.98, 630.902)
    PASS  drc  3 of 3 items passed
    PASS  lvs  10 of 10 items passed

By class, what each miss needs:

- Setup: both endpoints are the DMA port's C3 return path. The flow's repair
  on the extracted routes read it met (+0.13 ns), sign-off's extraction reads
  it 0.5 ns slower. An ECO round on the routed database with sign-off's own
  parasitics (read_spef per corner) should size it.
- Slew: the long wires from the switched return mux to the clamps, about
  0.8 mm, driven by small cells. A buffer near the fence edge, in the same ECO.
- IR: the drop with point sources is set by the strap resistance between
  taps. VDD_SW peaks between two of its four taps and VSS at the fence edge,
  where the two grids are joined only on Metal1 and Metal5. The grid needs
  wider TopMetal1 straps in the switched region and a VSS join on TopMetal1.
- Record: the figures were written to ``runs/signoff.csv`` after this run.

The project's own checks on this layout: insertion delay 2.429 ns latest
(limit 3.0), scan shift through all eight chains (669, 669, 669, 667, 391, 391,
391 and 314 flops), four-state isolation in both exit orders and with an early
entry, and the four-state reset check all pass, and each self-test catches its
bad netlist. The gate simulation of the repair run on the final netlist is the
proof of detection, repair from fuse words and a passing retest.

Not run: DRC density rules, and the ECO round.
