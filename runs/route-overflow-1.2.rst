Global-route overflow of the margin layout
==========================================

The second layout of the frozen RTL was to reach global route with no overflow
marker, with the layer adjustments of release 1.1 (Metal2 0.5, Metal3 0.35,
Metal4 and Metal5 0.1). It did not. The best run left 657 markers, against
1,288 in release 1.1, and detailed routing cleared them as before. This record
gives the trials and why we stopped there.

Every trial ran ``make build/route/global_route.odb`` from the synthesized
netlist of release 1.1 (which the new constraints did not change) with 4
threads, in a worktree of its own, side by side. They all carry the new repair
settings of ``2238e72`` (0.75 ns transition limit, repair aimed past the guard
bands, clamps sized by their edge), except that their global-route rounds
stopped once setup reached 0.675 ns and scored setup from there. The committed
rule stops at 0.525 ns and scores setup from the guard band. Markers were
counted from ``build/route/congestion.rpt`` with ``scripts/congestion_spots.py``.

.. list-table:: Markers at the end of global route
   :header-rows: 1

   * - Run
     - Change
     - Markers
     - Neck A-B
     - Street A0 east
     - Street A1 east
     - Channel B-C
     - Setup, hold (ns)
   * - Release 1.1
     - none
     - 1,288
     - 660
     - 293
     - 49
     - 26
     - +0.510, +0.049
   * - t1
     - new repair settings
     - 828
     - 309
     - 310
     - 32
     - 25
     - +0.617, -0.173
   * - t2
     - t1 and routability-driven placement
     - 3,903
     - 195
     - 347
     - 335
     - 887
     - +0.944, +0.056
   * - t3
     - t1 and column B moved east (``boundary_gap_share`` 0.7)
     - 871
     - 29
     - 329
     - 51
     - 259
     - +0.848, +0.077
   * - t4
     - t3 and routability-driven placement
     - 3,557
     - 78
     - 325
     - 370
     - 912
     - +0.511, +0.083
   * - u1
     - t1, ``boundary_gap_share`` 0.6
     - 885
     - 259
     - 340
     - 37
     - 8
     - +0.677, +0.073
   * - u3
     - t1, ``boundary_gap_share`` 0.65
     - 860
     - 274
     - 284
     - 33
     - 62
     - +0.838, +0.088
   * - u2
     - t1 and the two pairs of column B in the lowest and highest rows
     - 1,150
     - 91
     - 343
     - 303
     - 29
     - +0.971, +0.045
   * - u5
     - t1 and the always-on collar registers padded by two sites
     - 657
     - 284
     - 243
     - 31
     - 20
     - +0.725, +0.080
   * - u4
     - u5 and column B moved east (0.7)
     - 827
     - 28
     - 302
     - 81
     - 330
     - +1.118, +0.081
   * - u6
     - u5 and the clamps and crossing drivers held beside the logic band
     - 1,361
     - 552
     - 290
     - 268
     - 25
     - +0.949, +0.086
   * - u7
     - u6 and column B moved east (0.7)
     - 799
     - 44
     - 193
     - 170
     - 177
     - +0.864, +0.006
   * - f1
     - ``efe1101`` and the 45 fail row and fail select registers held under the
       register port during placement
     - 2,235
     - 1,015
     - 262
     - 39
     - 33
     - +0.766, +0.081

The new repair alone took the markers from 1,288 to 828. We did not trace
which of its parts did that. The markers that are left sit where every always-on wire from below the
logic band must climb to it. Column A's macros block Metal2 to Metal4, so the
wires from its streets and from the clamps rise in the channel east of the
column, and the top of that channel is the neck beside the upper macros of
columns A and B.

Routability-driven placement made it worse in both runs. It inflates cells in
crowded bins, but the always-on rows were 64.7% full at placement (t1) and
have no room to give, and the markers rose in the streets, in the west channel
and between B and C.

Moving column B east opened the neck (660 to 29 markers), but the channel
between B and C, now 117 um wide, took the wires instead (259). At 0.6 and 0.65
the neck stayed crowded. Spreading column B's two pairs over the lowest and
highest rows opened the neck at the height of column A's upper pair, but the
east end of street A1 filled up in turn (303).

The always-on collar registers had heaped up at the east ends of their
streets, next to the channel. Padding them by two sites on each side spreads
them west along the streets, and that gave the best result, 657 markers. It is
kept (``e38705d``). Holding the clamps and the drivers of crossings beside the
logic band, so that the crossings would enter the band from the side, doubled
the markers in the neck, since every switched return wire then climbed it on
the switched side.

The fail readout was also to be placed by its data flow, with the fail row
registers and their select logic near the register port. After the new repair
its worst path, from ``fail_select[0]`` to ``fail_row[37]``, had +1.074 ns in
the sign-off of ``31e3472`` and was no longer near the guard band. Trial f1
held the 45 registers in a box under the register port pins (x 40 to 290 um, y
1,000 to 1,210 um) during global placement. The markers rose to 2,235, 1,015 of
them in the neck, since the fail maps of the always-on collars and the clamped
fail rows then climbed it to the band. It was not kept.

The committed flow at ``31e3472`` gave the 657 markers of u5 again, exactly, and
stopped after the third round with setup +0.725 ns and hold +0.080 ns. The
stronger macro clock buffers of ``efe1101`` changed the placement after the clock
tree, and the layout of release 1.2 ends global route with 669 markers (290 in
the neck, 244 at the east end of street A0, 28 at the east end of street A1, 21
between B and C).

What is left
------------

The markers stay in the neck (284) and at the east end of street A0 (243). Both
are always-on wiring that has no other way to the band, and closing them needs
room on the always-on side, which the fixed outline, the two-thirds boundary and
the 52% starting utilization do not give. The target of zero markers is listed
as missed in ``tb/pending`` with this figure, after the six different changes
above. Detailed routing cleared the 669 markers with no violation in the whole
sign-off of ``23f3836``.
