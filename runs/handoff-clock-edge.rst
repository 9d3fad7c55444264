Hand-off models over the clock edge
===================================

The models of release 1.1 were exact for one clock edge only, the one that the
SDC's ``sg13g2_buf_4`` gives at ``hclk`` and ``tck``. Each setup and hold arc was
a single value and each clock-to-output arc a table over the load alone. A
weaker clock driver slows the edge at the block's clock port, and with it the
whole tree inside the block, so those models read up to 0.109 ns better than the
netlist with a ``sg13g2_buf_1`` on the clocks at the slow corner. This record
covers the models that now follow the clock edge, and three smaller changes to
the hand-off: one corner per session, the transition limit in the SDC, and a
footprint check against release 1.1. Everything here ran on the layout of
release 1.1 (DEF sha256 ``e0c8dce61aaaa5ab``) in a working checkout on top of
``3fa5a40``.

Models over the clock edge
--------------------------

Every check arc is now a table over the transition at its clock pin, and every
clock-to-output arc a table over that transition and the load. The clock axis
has four points: the edges that ``sg13g2_buf_4``, ``sg13g2_buf_2`` and
``sg13g2_buf_1`` drivers give at the model's clock pin, and an ideal edge at the
transition limit of the constraints, 0.75 ns. The load axis keeps the writer's
seven loads and adds the five that are timed, so that the table is exact at
each of them. ``flow/handoff/liberty_model.py`` sets each entry from the derated
netlist and the writer's plain model at the same point, as before, but now at
each clock point too. The writer itself still runs once per mode and corner.

Each load is timed in a session of its own, because the timer does not always
follow an output load that changes after its first timing. A clock point is
different. One session on the netlist (``func``, slow corner) went from the
ideal edge through ``sg13g2_buf_1`` and ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and
fresh sessions read each driver from the start. Every port slack and arc
figure agreed within 3 fs, so each session now steps through the four clock
points, ending at the SDC's own driver. The sessions on the netlist also got
faster: one search from each input now gives both its port slacks and its arc
figures, for setup and hold at once. At one clock point that took 23 s, where
the two searches before took 42 s and 37 s, and it gave the same figures.

The read-back times each model on its own top at all 20 points, the four clock
edges with the outputs at each of the five loads, against the netlist at the
same point. From the log of the run below::

    readback: model func slow_1p08V_125C output setup below reference by -0.0000 ns (scan_out[7] at sg13g2_buf_2, load 0.1) to +0.0000 ns (tdo at sg13g2_buf_1, load 0.0)
    readback: model func slow_1p08V_125C 20 conditions (4 clock points: limit sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4; 5 loads: 0.0 0.03 0.1 0.3 sdc), 308 ports, 0 failures

All nine pairs passed with no port more than 0.01 ps apart.

The probe of release 1.1 was repeated outside ``make``: ``func``, 10 fF on every
output, the netlist with its SPEF against the models on a top of their own,
with the driver changed in the hand-off SDC. A negative figure reads better
than the netlist.

.. list-table::
   :header-rows: 1

   * - Driver
     - Corner
     - Check
     - Release 1.1 (ps)
     - Now (ps)
   * - ``sg13g2_buf_1`` on ``hclk`` and ``tck``
     - slow
     - output setup, input hold
     - -108.5 to -78.2
     - -0.00 to +0.00
   * - ``sg13g2_buf_1`` on ``hclk`` and ``tck``
     - fast
     - output setup, input hold
     - -35.6 to -29.6
     - -0.00 to +0.00
   * - ``sg13g2_buf_1`` on every input
     - slow
     - output setup
     - -108.5 to -78.3
     - -0.00 to +0.00
   * - ``sg13g2_buf_1`` on every input
     - slow
     - input setup
     - -70.5 to +94.1
     - -107.3 to -2.1
   * - ``sg13g2_buf_1`` on every input
     - slow
     - input hold
     - -104.8 to +18.4
     - +1.9 to +96.7
   * - ``sg13g2_buf_1`` on every input
     - fast
     - input setup
     - -23.0 to +31.2
     - -32.3 to -0.4
   * - ``sg13g2_buf_1`` on the data inputs only
     - slow
     - input setup
     - -107.3 to -2.1
     - -107.3 to -2.1
   * - ``sg13g2_buf_4``, 50 fF
     - slow
     - outputs
     - -6.8 to +1.3
     - -0.8 to +0.8
   * - ``sg13g2_buf_4``, 200 fF
     - slow
     - outputs
     - -5.9 to +4.1
     - -4.0 to +4.4

With a weaker driver on the clocks the models now equal the netlist. With a
weaker driver on every input they still read better on the setup of the inputs,
by up to 0.107 ns at ``reg_hwdata[8]`` (an 89 fF net) at the slow corner. That
comes from the data edges: the third row from the end gives the same figure
with the clocks left at ``sg13g2_buf_4``, and the models of release 1.1 read it
too, where the slower clock partly hid it. No arc follows the edge at a data
pin, so the integration notes ask for data drivers at least as strong as the
SDC's.

Between the points the timer interpolates, and there the models are not
exact. At 50 and 200 fF they read within 4.4 ps of the netlist. Ideal edges on
both clock ports, instead of a driver, were probed at the slow corner:

.. list-table::
   :header-rows: 1

   * - Ideal edge (ns)
     - Worst on ``hclk`` arcs (ps)
     - Worst on ``tck`` arcs (ps)
   * - 0.087, the ``sg13g2_buf_4`` point of ``hclk``
     - -3.9
     - -9.6
   * - 0.200
     - -4.3
     - -10.5
   * - 0.265, the ``sg13g2_buf_1`` point of ``hclk``
     - -3.0
     - -12.2
   * - 0.450
     - -9.7
     - -10.1

Two things add up here. Each driver point holds the difference between the
driver's delay into the block's extracted port net and into the model's lumped
pin capacitance, which an ideal edge does not have, about 3 to 4 ps on ``hclk``
and up to 12 ps on ``tck``. And the step from ``sg13g2_buf_1`` to the limit is
wide, while the delay grows ever more slowly with the edge (``cpu_hrdata[0]``
loses 0.465 ns of setup slack for each ns of edge below 0.2 ns, and 0.238 ns
above 0.45 ns), so the straight line between the two points lies up to 8 ps
short of the netlist at 0.45 ns. A chip drives its clocks through cells, which
the driver points cover. A fifth point between ``sg13g2_buf_1`` and the limit
would cut the second part to about 2 ps, at about a fifth more time in the
sessions on the netlist.

One corner per session
----------------------

Every session that writes or times a model was read for the libraries that it
loads: the constraints (``constraints.tcl``), the writer (``timing_model.tcl``
after ``session.tcl``), the netlist read-backs (``readback_netlist.tcl``) and
the model tops (``readback_model.tcl``). Each loaded the standard cells and the
SRAM of its own corner only, the SRAM's fast view being the kit's -55 C one, and
the timer held one scene. None needed a fix. Each of them now calls
``check_one_corner`` from ``flow/handoff/port_timing.tcl``, which stops the
session if a second scene or a library of another corner is loaded, and prints
what it found::

    one corner: slow_1p08V_125C, libraries RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C

Its self-test loads the fast standard cells beside the slow ones
(``tests/cases/handoff_two_corners.tcl``), and the check stops it.

Transition limit and footprint
------------------------------

The constraints' ``set_max_transition 0.75 [current_design]`` reaches every one
of the nine hand-off SDCs, under the heading Electrical limits. The read-backs
take the ideal clock point from it and refuse an SDC without it, and the
self-test with the line removed is caught. The SDC read-back still gave every
port within 5 ps of the project's constraints in all nine pairs (0 failures).

``flow/handoff/footprint.py`` reduced the LEF of ``febafa3`` to 318 pin shapes of
313 pins and the outline, committed as ``tests/cases/footprint_release_1_1.txt``.
The rebuilt abstract matched it with no difference. A pin moved by 0.48 um and
an outline 0.48 um wider were both caught.

Run
---

``make -j 6 handoff NUM_CORES=4`` from an empty ``build/handoff``, with every
session at 2 threads, passed twice: in 766 s, and in 678 s after the last
changes to the scripts. The machine was shared with other jobs (load average 9
to 16). Every read-back and self-test passed, the 13 self-tests each with the
miss that its case names. The models about doubled in size, to 445 to 459 kB each.

The GDS of this layout was merged before the writer dropped its date stamps,
so the hand-off GDS of this run still carries one. Two merges of the same DEF
with ``flow/lib/merge_gds.py`` as it stands gave the same sha256
(``ca7955b3a8b039d3``), with zeros for every date in the library and structure
headers. No read-back checks the date stamp.

Not run: the sign-off, the comparison with a sign-off's figures (``make
handoff-timing-signoff``), and the layout stages. The committed models in
``views/`` are those of release 1.1 and differ from the ones built here, so the
sign-off's ``rebuilt`` check will fail until they are replaced.
