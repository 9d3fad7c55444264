Trial placement at twelve banks
===============================

The first placement ran on the 12-bank netlist of commit ``77a2497``, with every
flop swapped to its scan twin, 8 chains stitched by location and timing repair
at placement. The core was sized from the synthesized cell area at 52%:
2,207.52 x 1,103.76 um, die 2,238.24 x 1,134.0 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances (with 3,609 buffers and 2,121 tie cells)
     - 28,790
   * - Setup WNS, slow corner, func, ideal clocks
     - +1.00 ns (SRAM ``A_DOUT`` to the collar read register)
   * - Hold WNS / TNS (before the clock tree)
     - -0.41 ns / -12.16 ns, all at SRAM inputs
   * - Always-on rows, with the clamp strip
     - 68.0%
   * - Switched rows
     - 15.0%

The always-on rows are over the 65% that the plan allows at placement (design
review R12). A global route with congestion allowed, which is not part of the
flow, put 8% of the die over capacity, with the peak (206%) in the channel
between the always-on macro column and the boundary.

What followed: the move to 14 banks (see the bank count record) grows the
core by about 11% while the always-on logic grows little, because most of the
added logic is in the switched collars. The next placement is judged against
the same 65%.
