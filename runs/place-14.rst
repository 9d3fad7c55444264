Placement at fourteen banks
===========================

This run placed the 14-bank netlist of the RTL at commit ``8cdc874`` (the RTL
files as they stood when the run started; the port fixes of ``7db98c4`` came
later). The core was sized from the synthesized cell area with scan flops at
52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, registers
     - 26,558, 4,159
   * - Die, core
     - 2,428.32 x 1,232.28 um, 2,388.00 x 1,194.48 um
   * - Starting utilization
     - 52.0% (491,474 um2 of cells and 991,899 um2 of macros)
   * - Always-on rows, with the clamp strip
     - 57.2% (58.2% without it)
   * - Switched rows
     - 17.0%
   * - Setup WNS and TNS, slow corner, func
     - +1.08 ns, 0
   * - Hold WNS, ideal clocks
     - -0.40 ns, at SRAM inputs

Finding R12 of the design review is closed at this bank count: the always-on
rows are under the 65% that the plan allows at placement.

One cause was found on the way. The flow had left ``test_mode`` free as well
as ``scan_en``, so timing repair worked on a path from ``test_mode`` through
the clamps to ``scan_out`` at the functional period. That path exists only in
shift mode, at 50 ns. The flow now holds ``test_mode`` at 0 and leaves only
``scan_en`` free, so that it still gets a buffer tree and shift paths get hold
repair.

The power grid needed two fixes. Metal5 stripes over the whole core stopped
the grid's channel repair, because a Metal1 rail under a stripe of its own net
got no via stack and one near a stripe of the other net was blocked; the
stripes now sit over rails of their own net, at an 8-row pitch. A macro grid
inside the switched domain drew no stripes of its own, so the macro grids
hold only the Metal4 to Metal5 vias onto the region's stripes. Every macro
supply pin now has vias, and the switched macros' VDD! and VDDARRAY! are on
VDD_SW.

Not run here: the clock tree, routing and the scan-shift simulation.
