Hand-off views
==============

The views that the top-level owner receives were built by ``make handoff -j 2``
from the final layout of the second full sign-off (the flow of ``0a450e3`` on
the RTL of ``6b05a7a``), that is ``build/route/final.def`` and
``build/route/final.gds``, in a checkout of ``5fa8fa4`` with the hand-off
scripts. From an empty ``build/handoff`` the target took 2 minutes, and a
second call rebuilt nothing. Every view was then read back in a fresh session
of the timer (``sta``) or of the router (``openroad``).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Bytes
   * - GDS with the SRAM macros merged (a copy of ``final.gds``)
     - ``sram_subsystem.gds``
     - 57,646,168
   * - LEF abstract
     - ``sram_subsystem.lef``
     - 566,308
   * - Liberty, slow, typical and fast
     - ``sram_subsystem_slow_1p08V_125C.lib`` and the two others
     - 233,859, 233,854, 233,871
   * - Netlist without physical cells or supplies
     - ``sram_subsystem.v``
     - 5,201,805
   * - Netlist with fill cells and supply connections
     - ``sram_subsystem.pg.v``
     - 11,758,326
   * - SPEF, slow, typical and fast
     - ``sram_subsystem_slow_1p08V_125C.spef`` and the two others
     - 50,543,057, 50,543,054, 50,543,057
   * - SDC of each mode
     - ``sram_subsystem_func.sdc``, ``_standby.sdc``, ``_shift.sdc``
     - 155,277, 155,358, 155,298
   * - UPF (a copy of ``constraints/sram_subsystem.upf``)
     - ``sram_subsystem.upf``
     - 1,609

The LEF and the three Liberty files are also committed under ``views/``, and
the ``rebuilt`` check of the sign-off compares them with the ones just built.

How they are made
-----------------

The parasitics are extracted as sign-off extracts them, with the kit's nominal
rules and the tech LEF's cut resistances, and the slow and fast SPEF scale the
capacitance by 1.12 and 0.88. The three SPEF files equal the sign-off's own
of that layout except for the date line, and ``sram_subsystem.v`` equals the
sign-off's netlist byte for byte.

The abstract is OpenROAD's, with its supply pins narrowed to the TopMetal1
straps under the chip's TopMetal2 taps. The taps are read from ``[power]`` of
``signoff/sram_subsystem.toml`` at build time, so a moved tap moves its pin,
and a tap that lands on no strap stops the build. The other straps become
TopMetal1 obstructions, in place of the single obstruction over the whole
core that the raw abstract draws over the pins too.

Each Liberty file is written in a session of its own, with only that corner's
libraries loaded, from the functional hand-off SDC without its driving cells.
The timer gives the model the area of its cells (2,586,031 um2), so the model
takes the die area instead, and its three supply ports become supply pins.

The project's constraints give every port budget against the clock arrival at
a register near the mean, through ``-reference_pin``. The hand-off SDC adds
that arrival to each delay as a number, so it reads nothing from this
machine's tools. A ``-max`` delay takes the late arrival at the slow corner
(``hclk`` 1.7256 ns, ``tck`` 0.8932 ns in ``func``) and a ``-min`` delay the
early arrival at the fast corner (0.6452 ns and 0.3223 ns).

Read back
---------

The router read the abstract beside the kit's tech LEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Read back
   * - Macro
     - ``BLOCK``, 2427.36 x 1232.28 um, 313 pins
   * - Signal pins, north edge
     - 162 inputs and 103 outputs on Metal2 and Metal4
   * - Signal pins, west edge
     - 33 inputs and 12 outputs on Metal3
   * - VDD
     - TopMetal1 straps at x = 190.16, 430.16 and 610.16 um
   * - VSS
     - TopMetal1 straps at x = 400.16, 1196.00 and 2036.00 um
   * - VDD_SW
     - TopMetal1 straps at x = 1226.00 and 2006.00 um
   * - Obstructions (rectangles)
     - Metal1 27, Metal2 2707, Metal3 3175, Metal4 3593, Metal5 2101, TopMetal1 116

The timer read each Liberty file on a top of its own that holds the block
alone, with the functional hand-off SDC less its lines on inner pins. Each
corner gave an area of 2,991,187 um2, 195 input pins and 115 output pins. It
read ``sram_subsystem.v`` with 36,369 instances and 310 ports, and linked
``sram_subsystem.pg.v`` with 125,636 instances and 313 ports. With the SPEF of
each corner and the hand-off SDC, the netlist gave a worst setup slack of
-0.379 ns in ``func`` at the slow corner and a worst hold slack of +0.075 ns
at the fast corner, the sign-off's -0.37861 and +0.075233. ``check_setup``
reported nothing in any mode, and 101 drivers stayed without parasitics, all of
them unconnected (``cpu_htrans[0]``, ``dma_htrans[0]``, ``reg_htrans[0]`` and the
unused SRAM outputs ``A_DOUT[41]`` to ``A_DOUT[47]``).

The slack at a few ports of each interface, against the sign-off's
(``build/signoff-full2/timing/func`` of the main line), is given below. Setup
is at the slow corner and hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup, sign-off
     - Setup, netlist
     - Setup, model
     - Hold, sign-off
     - Hold, netlist
     - Hold, model
   * - ``cpu_hwdata[0]`` (in)
     - 2.547
     - 2.547
     - 2.656
     - 0.201
     - 0.201
     - 0.264
   * - ``dma_hwdata[0]`` (in)
     - 2.629
     - 2.629
     - 2.742
     - 0.179
     - 0.179
     - 0.246
   * - ``reg_hwdata[0]`` (in)
     - 1.953
     - 1.953
     - 2.061
     - 0.266
     - 0.266
     - 0.333
   * - ``fuse_valid`` (in)
     - 0.851
     - 0.851
     - 0.968
     - 0.394
     - 0.283
     - 0.324
   * - ``hresetn`` (in, recovery and removal)
     - 0.881
     - 0.881
     - 1.049
     - 0.151
     - 0.151
     - 0.212
   * - ``tms`` (in)
     - 28.077
     - 28.078
     - 28.127
     - 0.284
     - 0.284
     - 0.322
   * - ``cpu_hrdata[0]`` (out)
     - 3.000
     - 3.000
     - 3.051
     - 0.269
     - 0.269
     - 0.256
   * - ``dma_hrdata[0]`` (out)
     - 2.946
     - 2.946
     - 2.997
     - 0.315
     - 0.315
     - 0.302
   * - ``reg_hrdata[0]`` (out)
     - 3.459
     - 3.459
     - 3.509
     - 0.247
     - 0.247
     - 0.235
   * - ``fuse_ready`` (out)
     - 2.479
     - 2.479
     - 2.529
     - 0.331
     - 0.331
     - 0.318
   * - ``sw_idle`` (out)
     - 2.961
     - 2.961
     - 3.011
     - 0.357
     - 0.357
     - 0.344
   * - ``tdo`` (out)
     - 3.457
     - 3.457
     - 3.508
     - 25.409
     - 25.409
     - 25.401

The sign-off keeps only the worst path of each endpoint, so its figure for an
input is the worst among the endpoints where that input's path is the worst
one. For the hold of ``fuse_valid`` that hides its own worst path (0.283 ns).

Some arcs of the slow model, at the slew and load of the read-back:

.. list-table::
   :header-rows: 1

   * - Arc
     - Rise (ns)
     - Fall (ns)
   * - ``hclk`` to ``cpu_haddr[0]``, setup
     - 0.66
     - 0.82
   * - ``hclk`` to ``cpu_hwdata[0]``, setup
     - -0.46
     - -0.50
   * - ``hclk`` to ``reg_haddr[0]``, setup
     - 0.08
     - 0.40
   * - ``hclk`` to ``fuse_valid``, setup
     - 0.82
     - 0.87
   * - ``tck`` to ``tms``, setup
     - 0.84
     - 0.74
   * - ``hclk`` to ``cpu_hrdata[0]``, clock to output
     - 2.38
     - 2.36
   * - ``hclk`` to ``cpu_hreadyout``, clock to output
     - 3.41
     - 3.30
   * - ``tck`` to ``tdo``, clock to output (falling edge)
     - 1.97
     - 1.94

The ``rebuilt`` check passed on the committed views
(``signoff run signoff/sram_subsystem.toml --only rebuilt --out build/rebuilt -j 2``,
4 of 4 items). With the setup constraint of ``cpu_haddr[0]`` in the committed
slow Liberty changed from 0.82067 to 0.85000 it failed::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail views/sram_subsystem_slow_1p08V_125C.lib: 1 entries differ from build/handoff/sram_subsystem_slow_1p08V_125C.lib: sram_subsystem/bus/cpu_haddr[0]/timing/fall_constraint/values (0.85000 against 0.82067)

and with one VDD pin rectangle of the committed LEF moved to another strap it
failed on ``views/sram_subsystem.lef``. ``make handoff-selftest`` moves the
first VDD tap 30 um off its strap in a copy of the configuration, and the
abstract step refuses it (``no strap under the taps VDD at 220.16 308.0``).

Open and not checked
--------------------

- The timer writes the models without the 5% derates and without the clock
  uncertainty. A top that times the block by its model reads the inputs'
  setup and hold up to 0.17 ns better than sign-off (``hresetn`` setup at the
  slow corner), and the outputs within 0.051 ns of it.
- One SDC serves every corner, so it is exact for setup at the slow corner
  and for hold at the fast corner, and pessimistic elsewhere. Hold at the slow
  corner reads -0.515 ns on the netlist, where sign-off reads +0.455 ns on
  ``hresetn``.
- The models are of the functional mode. The standby and shift SDC name inner
  pins (the switched clock gate, the SRAM read data limits), so they apply to
  the netlist and not to the models.
- The GDS and the UPF are copies and were not read back. The netlist with
  supplies was only linked, because the timer takes supply pins from Liberty.
- The layout misses setup by 0.379 ns and fails the IR and slew checks (see
  "Second full sign-off"), so these views are of a design that is not signed
  off.

Views of release 1.0
--------------------

The release run of ``5549c6f`` built the views again with ``make
handoff`` in a clean checkout and read each back in a fresh session. The
abstract has 313 pins (195 inputs and 115 outputs besides the three supplies)
and supply pins on the TopMetal1 straps under the taps. The timing models carry
the die area, 2,994,145 um2. Read back on the hand-off netlist, SPEF and SDC, the
worst slacks equal the sign-off's where the SDC is exact: setup +0.056 ns in
``func`` at the slow corner and hold +0.068 ns at the fast corner. Hold at the
slow corner reads -0.359 ns, for the reason given above.

.. list-table:: Views of release 1.0 (``build/handoff/``)
   :header-rows: 1

   * - View
     - Size
   * - ``sram_subsystem.gds``
     - 54.8 MB
   * - ``sram_subsystem.lef``
     - 503 KB
   * - ``sram_subsystem_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - 234 KB each
   * - ``sram_subsystem.v``, ``sram_subsystem.pg.v``
     - 5.2 MB, 11.9 MB
   * - ``sram_subsystem_slow_1p08V_125C.spef`` and the typical and fast ones
     - 48.1 MB each
   * - ``sram_subsystem_func.sdc``, ``_standby.sdc``, ``_shift.sdc``
     - 155 KB each
   * - ``sram_subsystem.upf``
     - 1.6 KB

The committed ``views/`` equal the built LEF and Liberty, as the ``rebuilt``
check of that run found.
