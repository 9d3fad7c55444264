Bank count from the first synthesis
===================================

The plan sets ``NUM_BANKS`` to the value, within 10 to 14, whose synthesized
cell count comes nearest the estimate of 31,000 cells. We synthesized the RTL
of commit ``77a2497`` with the slow Liberty, scan-ready registers kept and the
instantiated clock gates and clamps kept, once at the default of 12 banks and
once with the top parameter set to 14.

.. list-table::
   :header-rows: 1

   * - Banks
     - Cells
     - Buffers
     - Registers
     - Estimated slack at 7.5 ns (ideal clocks)
   * - 12
     - 23,269
     - 1,682
     - 3,775
     - -0.92 ns
   * - 14
     - 26,248
     - not counted
     - 4,155
     - -0.86 ns

Each bank adds about 1,490 cells (its collar, its share of the arbiter,
return path and analyzer). 14 banks come nearest 31,000, so the top's default
is now 14: banks 0 to 3 on VDD and banks 4 to 13 on VDD_SW. The synthesis
slack is an estimate from fan-out wire loads before any repair. The placed
figures are in the placement records.

The switched banks are arranged in whole face-to-face pairs: the middle
column takes banks 4 to 9 (three pairs) and the east column banks 10 to 13
(two pairs), so every collar still shares a street with its partner.
