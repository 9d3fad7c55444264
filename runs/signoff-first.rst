First full sign-off
===================

The first whole sign-off ran on the routed layout of 06:56 (``build/route/final``
copied aside), made by the flow of the working tree after ``a079346`` from the
netlist synthesized at about 05:00. It took 25 minutes on 8 cores, 20 of them in
DRC. Verdict: SIGNOFF FAIL, with 23 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst item
   * - drc, lvs, routing, antenna, placement, macros, grid
     - pass
     - DRC 0 markers (density not checked), LVS clean, 0 router violations
   * - bench, gatesim, coverage, equiv, structure, crossings, size
     - pass
     - gate simulation 22 of 22 runs on the synthesized and final netlists
   * - sdc, constrained, exceptions, corners, parasitics, power, goals
     - pass
     - 104.1 mW at the parallel March
   * - slack
     - fail
     - setup -0.151 ns in func and standby at the slow corner,
       ``u_dma_port.addr_bank[1]`` to ``g_bank[3]`` ``A_ADDR[1]``; hold -0.050 ns
       at the fast corner from ``scan_in[5]``, 15 hold misses in standby from
       ``cpu_hwdata``
   * - clocks
     - fail
     - port skew 0.806 ns (limit 0.5) at the end flop of a switched scan chain
       (``g_bank[13]`` ``read_raw[32]``); clock slew 195 ps (limit 150) at 9 pins
   * - electrical
     - fail
     - fanout 9 (limit 8) at two clock buffers; no port buffer on
       ``scan_out[6:4]`` and ``trstn``
   * - ir
     - fail
     - VDD_SW 2.04% (limit 1.6%) at (816.6, 551.5) um, next to the fence's west
       edge; VDD and VSS pass
   * - rtl
     - fail
     - 123 registers differ: the layout's netlist predates the RTL of
       ``7db98c4`` and ``6b05a7a`` (no ``draining`` register)
   * - mutants
     - fail
     - the bench now catches the survivors, so the pending row had nothing
       left to cover
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

The setup miss is a C1 path in which repair left weak cells on long wires
(an ``inv_1`` driving 169 fF for 1.15 ns, a ``buf_1`` driving 201 fF for
1.06 ns), so it needs sizing, not a new structure. The port skew comes from
the switched chains: their last flops are port registers (through the clamp to
``scan_out``), and the gated branch behind the domain clock gate arrives about
0.8 ns after the mean. The IR miss shows that the VDD_SW grid is thin where
the fence meets the always-on region; the sources were the grid's own
TopMetal1 pins, not yet the four taps of the plan.

What follows: the flow is run again from synthesis of the current RTL, with
the clock tree's fanout and slew, port buffers, post-route sizing and a
denser VDD_SW grid.
