DRC and LVS run time of release 1.2
===================================

The sign-off's DRC and LVS of the 1.2 layout took 2,130 s and 985 s in the
``--record`` run of ``23f3836`` and 915 s and 913 s in the release run of
``b438419``, against 443 s and 418 s in the release run of 1.1. Both 1.2 runs
checked the same GDS. The longer times come from how the runs were made, not
from the layout. A run without ``--release`` also runs the kit's extra rules,
and under the same conditions the layouts of 1.1 and 1.2 take the same time,
rule by rule.

What was run
------------

We rebuilt 1.1 from a checkout of ``febafa3`` with ``make final gds`` at 4
threads in every stage, the router's included. Its final DEF has the sha256 of
release 1.1 (``e0c8dce6...``). The GDS of release 1.2 (``770af572...``) was
taken from the release run. On each layout we ran ``signoff run
signoff/sram_subsystem.toml --only drc,lvs -j 4``, and again with a copy of the
configuration that adds ``[decks] extra_rules = false``. A release run can't be
cut down with ``--only``, so that setting stood in for it, and the sign-off then
ran the 590 rules of a release. Other runs shared the machine, at a load
average of 3 to 11.

``scripts/deck_times.py`` reads the time stamps of the KLayout logs and gives
each part of the deck, each derivation and each rule its time. The kit's extra
rules log no time per rule, so only their parts are timed. Magic's extraction
log carries no times either, so the LVS extraction is timed from the dates of
its files. The sign-off's own work before the decks is timed up to the writing
of ``drc/checked.gds``.

.. list-table:: Check times (s) and where the deck parts start
   :header-rows: 1

   * - Run
     - Layout
     - Rules
     - DRC
     - LVS
     - ``checked.gds`` written
     - Last DRC part starts
   * - Release run of ``febafa3``, whole sign-off, ``-j 10``
     - 1.1
     - logs not kept
     - 443
     - 418
     - not kept
     - not kept
   * - ``--record`` run of ``23f3836``, whole sign-off, ``-j 10``
     - 1.2
     - 862
     - 2,130
     - 985
     - 548
     - 1,756
   * - Release run of ``b438419``, whole sign-off, ``-j 10``
     - 1.2
     - 590
     - 915
     - 913
     - 490
     - 570
   * - ``--only drc,lvs -j 4``
     - 1.1
     - 862
     - 1,981
     - 1,134
     - 387
     - 1,590
   * - ``--only drc,lvs -j 4``
     - 1.2
     - 862
     - 1,959
     - 1,113
     - 312
     - 1,617
   * - ``--only drc,lvs -j 4``, ``extra_rules = false``
     - 1.1
     - 590
     - 1,022
     - 1,100
     - 434
     - 764
   * - ``--only drc,lvs -j 4``, ``extra_rules = false``
     - 1.2
     - 590
     - 744
     - 1,064
     - 374
     - 379

The extra rules
---------------

A run without ``--release`` runs the kit's extra rules beside the main deck,
862 rules against 590. They run in six parts of one thread each, which take up
the slots that the main parts need. The main parts then start 1,200 to 1,750 s
into the run, as the extra parts free their slots. That is the 2,130 s of
the ``--record`` run, and it is the same on the 1.1 layout (1,981 s) as on 1.2
(1,959 s). The LVS check waits for the same slots, which adds 35 to 70 s.

.. list-table:: Extra parts, whole part (s)
   :header-rows: 1

   * - Part
     - Rules
     - 1.1, ``-j 4``
     - 1.2, ``-j 4``
     - 1.2, ``--record`` run
   * - ``extra0``
     - 194, ``NW.a`` to ``LBE.f``
     - 1,315
     - 1,356
     - 1,494
   * - ``extra4``
     - ``LU.c``, ``LU.c1``
     - 802
     - 939
     - 1,012
   * - ``extra2``
     - ``LU.d``
     - 583
     - 647
     - 635
   * - ``extra3``
     - ``LU.d1``
     - 585
     - 640
     - 643
   * - ``extra5``
     - 93, ``M1.c`` to ``Slt.h4``
     - 461
     - 509
     - 533
   * - ``extra1``
     - ``LU.a``
     - 422
     - 429
     - 443

The main deck
-------------

With the extra rules left out, the parts of the main deck take the same time on
both layouts, and the same as in the release run of 1.2. The slowest steps are
reading the layers and the contact and fill rules. The largest difference of a
single rule is that of the fill rule ``AFil.c``, which took 25 and 34 s on 1.1
and 34 to 43 s on 1.2 over the runs here. Whole parts differ by less than the
runs of one layout do, and in the runs with the extra rules ``front`` and
``back`` were quicker on 1.2 (312 and 338 s) than on 1.1 (339 and 387 s). The
connectivity derivations of ``wells`` took 157 s when that part ran alone and
199 to 235 s beside the other two.

.. list-table:: Slowest steps of the main deck (s)
   :header-rows: 1

   * - Part
     - Step
     - 1.1, ``-j 4``
     - 1.2, ``-j 4``
     - 1.2, release run
   * - ``wells``
     - connectivity derivations
     - 157
     - 235
     - 199
   * - ``back``
     - reading the layers
     - 60
     - 72
     - 75
   * - ``front``
     - reading the layers
     - 70
     - 67
     - 68
   * - ``front``
     - ``AFil.c``
     - 25
     - 41
     - 43
   * - ``front``
     - ``GFil.d``
     - 30
     - 33
     - 35
   * - ``front``
     - ``Cnt.c``
     - 21
     - 29
     - 24
   * - ``front``
     - ``Cnt.g2``
     - 23
     - 21
     - 18
   * - ``back``
     - ``M1.i``
     - 19
     - 20
     - 20
   * - ``back``
     - ``cont_drw_Offgrid``
     - 20
     - 20
     - 18
   * - ``back``
     - ``cont_drw_Angle90``
     - 20
     - 18
     - 23
   * - ``front``, ``back``, ``wells``
     - whole part
     - 316, 360, 255
     - 351, 363, 357
     - 342, 376, 299

The rest of each check's time lies outside the decks. The sign-off holds the GDS
to the database and writes ``checked.gds`` before any deck starts, and that took
312 to 548 s in every run here, on either layout. Magic's extraction took 403 s
in the release run of 1.2 and 643 to 780 s in the runs at ``-j 4``, again
without a difference between the layouts.

The 443 s and 418 s of the release run of 1.1 are shorter than anything that the
same 1.1 layout took here, where the DRC needed at least 387 s before its
first part, and 1,022 s in all with the extra rules left out. That run's logs were not kept and its excerpt does not
give the sign-off's version, so we can't tell whether a quieter machine or an
older sign-off made the difference. The layout can't, since it is the same.

The two layouts
---------------

.. list-table:: Contents of the final DEF and of the shapes that the decks read
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Components
     - 127,653
     - 129,474 (+1.4%)
   * - Logic cells
     - 33,217
     - 37,071 (+11.6%)
   * - Filler cells, 1, 2, 4 and 8 sites
     - 10,311, 9,326, 8,620, 63,686
     - 10,500, 9,699, 8,963, 60,735
   * - Antenna diodes
     - 2
     - 0
   * - Metal fill
     - none
     - none
   * - Nets, and their route segments
     - 36,561, 699,162
     - 40,430, 716,878
   * - Route segments of the supply nets
     - 43,857
     - 43,857
   * - Contacts, Activ, GatPoly (polygons)
     - 1,780,516, 108,454, 260,396
     - 1,861,898 (+4.6%), 115,749 (+6.7%), 264,190 (+1.5%)
   * - Metal1, Metal2, Metal3 (polygons)
     - 204,495, 125,054, 76,386
     - 214,199 (+4.7%), 130,702 (+4.5%), 78,698 (+3.0%)
   * - Via1 to Via4, TopVia1 (polygons)
     - 161,086, 163,962, 79,891, 132,555, 67,062
     - 168,786, 167,724, 80,620, 132,408, 67,062

The 1.2 layout carries the cells that repair added for the margins, in place of
some wide fillers, and the same macros, grid and outline. Nothing in it is out of
the ordinary for the checks, and nothing points at a layout fault. The XOR of the
two GDS files (``scripts/gds_xor.py``, with ``scripts/eco_boxes.py`` making
boxes from the two DEFs) found every change on the layers below Metal1 inside
the boxes of cells that are new, gone, moved or resized.

Not covered
-----------

No time per rule exists for the extra rules, nor per step for the LVS
extraction and the sign-off's own work before the decks. Each layout was run
once in each mode, on a shared machine, so single steps vary by 10 to 50%
between runs. The release run of 1.1 can't be split into its parts. Deck times
should be compared only between runs of the same mode, with or without
``--release``, and a ``--record`` run without ``--release`` takes about 20
minutes more for the extra rules.
