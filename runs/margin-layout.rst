Margin layout
=============

Release 1.1 met setup by +0.056 ns. Its worst path (``fail_select[1]`` to
``fail_row[9]``, ``func``, slow corner) ran through an ``sg13g2_a22oi_1`` into
119 fF at 1.55 ns and an ``sg13g2_nand3_1`` into 106 fF at 1.45 ns, and the clamp
``g_clamp[89]`` (``sg13g2_and2_1``) drove 125 fF (run record Data slews of release
1.0). The flow's repair worked to the kit's transition limits, which allow such
edges, and to a setup aim of 0.3 ns at global route that the extracted routes
lost again. This record covers the changes that gave the second layout its
margins. The overflow trials that ran beside them are in the run record
Global-route overflow of the margin layout.

Changes
-------

The constraints now hold every edge to 0.75 ns (``set_max_transition 0.75
[current_design]``, plan section Layout margins), so the repair steps buffer or
size every driver of a slow edge, and the sign-off's electrical check holds the
same limit. The global-route rounds aim 0.3 ns past the setup guard band of
0.375 ns and stop once they reach 0.15 ns past it with hold met. The ECO rounds
run until the sign-off's extraction shows both guard bands, and hold repair
keeps the hold guard band plus 0.03 ns (``2238e72``). A clamp whose output edge
is slower than 0.3 ns now gets the ``sg13g2_and2_2``, since repair may not touch
the clamps. In the committed flow 13 clamps are sized at placement and 14 more
in the global-route rounds (27 of 125).

With these settings the worst transition at a macro clock pin became the
worst of the ``hclk`` tree, 0.192 ns against 0.188 ns in release 1.1
(``scripts/insertion_delay.tcl``, OpenROAD's extraction, slow corner). Each
macro clock pin hangs on a buffer that drives up to 300 um of wire, so that
buffer is now an ``sg13g2_buf_16`` (``efe1101``), and the worst edge of the tree
fell to 0.178 ns.

Results
-------

``signoff run`` of the layout of ``31e3472`` (before the clock buffer change),
all checks, on the machine shared with other runs: every check passed except
``rebuilt``, whose views were still those of 1.1, and ``record``, whose figures
were those of 1.1 (setup and cell area outside their bands)::

    PASS  electrical   28 of 28 items passed, 519 s
    PASS  slack        63 of 63 items passed, 530 s
    PASS  goals        10 of 10 items passed, 0 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 5.9784e+05, recorded as 5.5552e+05 (within 1.11e+04)
            fail setup_slack_ns: 0.77556, recorded as 0.055933 (within 0.15)

.. list-table:: Sign-off figures (the 1.1 column from ``signoff run --only
   slack,electrical,ir`` on a rebuild of ``febafa3``, the last from the
   whole sign-off of ``23f3836`` with ``--record``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``31e3472``
     - ``23f3836``, release 1.2
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.056, +0.507, +3.559
     - +0.776, +0.924, +4.045
     - +0.772, +0.882, +4.050
   * - Hold at fast, every mode (ns)
     - +0.068
     - +0.103
     - +0.069
   * - Worst edge against a 0.75 ns limit
     - no such limit (kit limits only)
     - 0.693 ns (``load_slew22182/A``)
     - 0.745 ns (``load_slew21855/A``)
   * - Power at the parallel March
     - 105.5 mW
     - 106.3 mW
     - 106.0 mW
   * - Standard-cell area
     - 555,515 um2
     - 597,843 um2
     - 594,163 um2
   * - IR drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.31%, 0.31%, 0.43%
     - 0.32%, 0.31%, 0.44%
     - 0.30%, 0.30%, 0.45%

The worst setup path is now a C3 return, from a switched collar's read
register to a port's syndrome register (``u_dma_port.return_syndrome[1]``,
+0.776 ns). The fail readout, worst in 1.1, has +1.074 ns. The sharper edges
and the guard bands cost 42,300 um2 of cells that repair added, and 0.8 mW.

The layout of release 1.2 adds the clock buffer change and was signed off from
a clean checkout of ``23f3836`` (SIGNOFF PASS, 30 checks,
``signoff/reports/record-1.2-run-excerpt.txt``). Its ECO rounds found both guard
bands met after routing and changed nothing, so hold at the fast corner stayed
at +0.069 ns, above the guard band but below the +0.103 ns of ``31e3472``.

The DRC of the ``31e3472`` run took 2,297 s and its LVS 1,004 s, against 443 s and 418 s in
the release run of 1.1. Other layout runs and the hand-off build shared the
machine meanwhile. In the runs of ``23f3836`` and ``b438419``, with no other run
beside them, they took 2,130 s and 985 s, and 915 s and 913 s. We did not look
into why they vary or why they are slower than in 1.1.
