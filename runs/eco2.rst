ECO 2: the overrun interrupt from spare cells
=============================================

ECO 2 gives ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 9 (``ecc_overrun``, set where
``ECC_LOG[30]`` rises) and sets ``ID[7:0]`` to 0x02, on the routed layout of the
150 MHz part of release 1.4 (``9f65a96``), in the metal layers alone (Interface
specification, ECC log and Revisions; Plan, ECO 2 on the 150 MHz part). The RTL,
bench and model changes are patches in ``eco/eco2/`` on top of ECO 1's, which
``make eco2-sources`` applies to a copy under ``build/eco2/src``. ``make
eco2-start`` first checks the rebuilt grade against the sha256 of release 1.4's
DEF and GDS (``eco/eco2/start.sha256``), and ``make eco2`` then runs the patch,
the routing of the changed nets and the final stage into ``build/eco2/route``.

Patch
-----

``scripts/eco2_nets.py`` found the register port's decodes in the start netlist
by simulation (16,384 patterns, every word and state value four times). Word 0
and word 3 each have two equal nets and word 4 two, the write strobes of words
3 and 4 one each, and write data bit 9 five (the port and its buffers).
``flow/eco2/patch.tcl`` then wired 22 spare cells of six always-on groups, took
two spare buffers as new clock leaves on branch nets of seven loads, hung the two
spare flops on the register block's reset and scan enable nets, and stitched
both flops into scan chain 2. No cell was added, removed, moved or resized, and
53 nets changed.

.. list-table:: Spare groups taken (``build/eco2/route/groups_report.tsv``, from
   the final layout of this record)
   :header-rows: 1

   * - Role
     - Group
     - Row start x, y (um)
     - Cells taken
     - Distance to its logic (um)
     - Longest net of the group (um)
   * - set term, by ``ECC_LOG[30]``
     - ``spare_4``
     - 709.3, 1135.9
     - ``nand2``, ``nor2``
     - 146.3
     - 366.5 (``eco2_overrun_set``)
   * - word select, by the decoders
     - ``spare_22``
     - 489.0, 1135.9
     - ``and2``, ``mux2``, ``buf``
     - 33.8
     - 379.9 (``eco2_word_id``)
   * - ``IRQ_STATUS[9]``
     - ``spare_14``
     - 489.0, 984.7
     - ``and2``, ``or2``, ``buf``, flop, two ``inv``
     - 153.5
     - 1,149.0 (``_06672_``, the chain's shared net, which now also reaches the flop)
   * - ``IRQ_ENABLE[9]``
     - ``spare_8``
     - 329.2, 1098.1
     - ``nand2``, ``mux2``, ``and2``, ``buf``, flop, two ``inv``
     - 258.0
     - 400.3 (the clock branch ``clknet_5_22__f``)
   * - ``reg_irq`` and read bit 9
     - ``spare_18``
     - 189.0, 1098.1
     - ``or2``, ``xor2``
     - 89.8
     - 378.5 (``net6474``)
   * - read bits 0 and 1
     - ``spare_3``
     - 109.3, 1135.9
     - ``xor2``, ``or2``
     - 147.2
     - 379.9 (``eco2_word_id``)

The distance is from the group's centre to the centre of the cells that its role
joins, in x plus y. It is the first measure of the spare reach along real routes
(design review G5): the straight-line reach of the grade promised 150 um, and the
routed nets that a group drives run up to about 400 um, because a role joins
cells that are spread along the logic band.

Routing
-------

The changed nets were routed in a scratch session read from the patched DEF, in
which every other net was made special, with its wires as special wires of the
same shapes, so that the router could not move them
(``flow/eco2/route_changed.tcl``). Their wires were then drawn into the patched
database (``flow/eco2/take_routes.tcl``), and ``scripts/compare_def_wiring.py``
compared every other net and special net with the start.

::

    route changed: 53 nets: ...
    route changed: 44 nets over changed pins: ...
    route changed: 42873 nets held
    route changed: 0 router violations
    route changed: 800502 held shapes as they were
    route changed: 0 router violations in the whole design
    route changed: 0 wiring faults in the whole design
    wiring comparison: 0 differences outside 97 changed nets

Many spare pins lie under Metal2 wires of other nets, and the first route
stopped with DRT-0073 on them. The nets whose Metal2 passes over a pin of a
changed net are therefore routed again with the change: 44 of them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Change
   * - Four roles, the word select in the group by the read data
     - The weak decode of word 4 drove 290 um to the group: 1.38 ns of slew
       against 0.667 ns
     - The word select got its own role by the decoders
   * - Five roles
     - The decode of word 0 to the ID bits: 0.86 ns
     - Word 0 goes through the select group's buffer
   * - Five roles, buffered word 0
     - The log's next bit 30 and its clock enable to the overrun group: 0.76 and
       0.70 ns
     - The set term got its own role by the log (six roles), and the status bit
       its own group
   * - Six roles, scan at the first cell after the last flop
     - Sign-off ``equiv``: ``u_jtag_tap.data_shift[142]`` and
       ``u_reg_port.hrdata[30]`` differ. The first inverter after chain 2's last
       flop also feeds the TAP and the read data, and the stitch had moved its
       input to the new flops
     - The new flops go in where the way out leaves the last net with other
       loads (kept)

Timing and checks
-----------------

.. list-table:: Start and ECO 2, by the flow's timer on extracted wires
   (``final.log`` of each), and the own checks
   :header-rows: 1

   * - Figure
     - Release 1.4 (grade)
     - ECO 2
   * - Setup, slow, ``func``
     - +0.383 ns (sign-off)
     - +0.38 ns
   * - Hold, fast
     - +0.101 ns (sign-off, standby)
     - +0.11 ns
   * - Slew and capacitance violations
     - 0
     - 0
   * - Insertion delay, latest sink (``make eco2-checks``)
     - 2.404 ns, 3,866 sinks
     - 2.404 ns, 3,868 sinks
   * - Scan chains 0 to 7
     - 670, 670, 670, 669, 391, 391, 391, 314
     - 670, 670, 672, 669, 391, 391, 391, 314

The sign-off figures of ECO 2 are in the release record (Release 1.5).

GDS XOR
-------

``make eco2-xor`` compared the grade's GDS with ECO 2's, layer by layer, in
257 s. No base layer differs anywhere on the die, and neither does Metal1.

.. list-table:: Layers that differ (``build/eco2/xor/gds_xor.log``)
   :header-rows: 1

   * - Layer
     - Area changed (um2)
     - Polygons
   * - Metal2
     - 314.9
     - 433
   * - Via1
     - 6.0
     - 260
   * - Via2
     - 19.8
     - 568
   * - Metal3
     - 607.0
     - 504
   * - Via3
     - 14.9
     - 414
   * - Metal4
     - 1,071.7
     - 379
   * - Via4
     - 15.5
     - 430
   * - Metal5
     - 1,830.2
     - 186

The revision therefore needs eight masks, Via1 to Metal5.

Picture
-------

The changed area, from ``make eco2-picture``: the 53 changed nets in green over
the logic band (x 60 to 760 um, y 940 to 1,220 um).

.. image:: ../doc/images/eco2_change.png

Not done
--------

The spare reach of the other 60 groups
along real routes is not known. The routing of the 44 nets over changed pins
is a cost of the held-wire method, which takes any Metal2 over a pin as a
blockage, including wires that leave the pin reachable from the side.
