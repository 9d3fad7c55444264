Hand-off models over the data edge
==================================

The models of release 1.5 and of the 12-bank part now follow the edge at the
data inputs, and the hand-off of release 1.5 takes about 25 minutes with them.
Models with the data edge had been built during release 1.5, but each hand-off
of the 150 MHz part then took about 90 minutes, so they were left out. This
record covers what made them slow, what changed, and the runs of the new rules.
Everything here ran in a working checkout on top of ``6dd130b``, with ``make -k
-j 4`` and one thread in every timer session (``HANDOFF_THREADS=1``), on a
machine shared with other jobs (load average 11 to 19). The layouts were
release 1.5's (``build/eco2/route/final.*``) and release 1.2's, as they stood.
The layout stamps of the ECO 2 copy were stale against ``flow/setup.tcl``, so
``make eco2-handoff`` would have routed again. The hand-off rules were run
directly instead, with the variables of ``eco2-handoff``.

Where the time went
-------------------

Each data point other than the SDC's own needs a netlist session of its own,
27 in all. Those sessions searched from every input at every clock point, and
one search costs the netlist about 0.1 s whatever the port, because the timer
redoes its search of every endpoint after each search from a port. That made
each session about 3.5 minutes (206 s alone on one thread), about 93 minutes of
sessions for one hand-off, on top of the 15 to 20 minutes of the rest.

The timer also keeps the worst slack of every path through each port pin, and
reads it in about 1 ms once timed. Where every path from a port ends on
registers of one clock, that is exactly the figure of the port's arc. At a
data point of its own the netlist session now reads those ports at the pin and
searches the others, which the figures of the constraints' own point name: the
ports with paths to more than one capture clock (``hresetn``, ``trstn``,
``pwr_good_sw``), those with no timed path in the mode, and any that reaches
an output (``iso_en``, found by a fan-out search). In ``func`` at the slow
corner 185 inputs were read at the pin and the rest searched.

Both ways ran on one session (``func``, slow corner, ``sg13g2_buf_1`` on the
data inputs, probe outside ``make``). They gave the same 772 port lines and
2,996 arc figures with the same keys, and values within 4 fs, which is the
resolution of the timer's stored slacks. The session took 54 s against 206 s.

.. list-table:: Sessions of the hand-off of release 1.5 (old constraints, whole run)
   :header-rows: 1

   * - Session
     - Count
     - Mean (s)
     - Sum (min)
   * - Netlist at the SDC's load
     - 9
     - 161
     - 24.2
   * - Netlist at another load
     - 36
     - 31
     - 18.6
   * - Netlist at another data point
     - 27
     - 51
     - 22.7
   * - Constraints' port delays
     - 9
     - 43
     - 6.4
   * - Model writer
     - 9
     - 37
     - 5.5
   * - Plain and final models, all points
     - 144
     - 1.7 to 4.6
     - 6.1

.. list-table:: Whole hand-off with ``make -k -j 4``
   :header-rows: 1

   * - Hand-off
     - Data edge
     - Time (min)
   * - 150 MHz part, working copy of release 1.5 (``make -k -j 2``, four runs)
     - yes, every input searched
     - 89
   * - Release 1.2, this checkout
     - no
     - 20.1
   * - Release 1.5, this checkout, old constraints
     - yes
     - 25.2

The release 1.5 figure of 89 minutes is that record's own, at two jobs. The
last hand-off with the new constraints was run in three parts after the fixes
below, so it has no time of its own.

Constraints of trstn
--------------------

The whole run above used the constraints of ``6dd130b``, which bound ``trstn``
by a ``set_max_delay`` alone. Its models carry the assertion as an arc of its
own, and the read-back gave the netlist's slack::

    assertion: derated sg13g2_buf_4 trstn 4.749276 ns at u_jtag_tap.data_shift[56]$_DFFE_PN0P_/RESET_B

The arc was 1.902, 1.173 and 0.772 ns at the slow, typical and fast corners
with the SDC's driver, and ``shift`` gave 48.0823 ns against its 50 ns bound.

The new constraints of ``trstn`` then replaced ``constraints/sram_subsystem.sdc``:
its release is timed as recovery and removal against ``tck`` with the TAP's
budget, its path to the ``hclk`` side is bounded to that budget and one
``hclk`` period, and its assertion has no check. The first hand-off under them
stopped at the netlist read-back of six pairs::

    readback: constraints func slow_1p08V_125C FAIL trstn setup rise: constraints -14.505488, reference 3.547554

``flow/handoff/standalone_sdc.py`` restates each bound that ignores clock
latency for the ports whose delays now hold their register's arrival. It
restated the bound from ``tck`` to ``hclk`` for ``trstn`` as well, as a bound
from the port, which then took the place of ``trstn``'s own bound of 26.667 ns
(7.633 ns instead), and it did not restate ``trstn``'s own bound with the
arrival of its delay. A port with a bound of its own to the same end is now
left out of its clock's bound, and its own bound is restated. For the SDC
files of release 1.2 and of release 1.5 under the old constraints the script
writes the same bytes as before (all 18 files compared).

Under the new constraints the writer gives the release of ``trstn`` as setup
and hold arcs against both edges of ``tck`` and a setup arc against ``hclk``,
and they are tabled like any other input. No bound of the assertion is left,
so the models carry no assertion arc and its two self-tests are not run::

    assertion: build/eco2/handoff/sram_subsystem_func_slow_1p08V_125C.sdc has no max-delay bound of its own from trstn, no assertion arc
    selftest: assertion arc of trstn not run, since the constraints bound no assertion of trstn

The netlist shows that the removal of ``trstn`` fails with a weak ``tck``
driver. In ``func`` at the slow corner it reads +0.379 ns with the SDC's
``sg13g2_buf_4``, +0.213 ns with ``sg13g2_buf_2``, +0.352 ns at the ideal
limit and -0.100 ns with ``sg13g2_buf_1``, and -0.038 ns with ``sg13g2_buf_1``
at the fast corner. The models read the same.

Read-back
---------

In both runs all nine pairs passed at 32 points each, with 0 failures. Every
port read within 0.5 ps of the netlist and never better::

    readback: model func slow_1p08V_125C input setup below reference by -0.0000 ns (tdi at limit/sg13g2_buf_1, load sdc) to +0.0005 ns (reg_hwdata[23] at limit/sg13g2_buf_2, load sdc)
    readback: model func slow_1p08V_125C 32 conditions (4 clock points: limit sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4; 4 data points: sdc limit sg13g2_buf_1 sg13g2_buf_2; 5 loads: 0.0 0.03 0.1 0.3 sdc), 308 ports, 0 failures

``iso_en`` stays open in six pairs, as before, since its combinational arcs keep
the SDC's driver::

    readback: model shift slow_1p08V_125C OPEN iso_en setup fall: better than the reference by up to 0.2199 ns (limit/limit) at 12 points, combinational arcs at the constraints' driver

The self-tests were caught in the run with the old constraints::

    selftest: setup arc shorter at one data point caught: readback: model func slow_1p08V_125C FAIL cpu_haddr[0] setup rise at sg13g2_buf_4/sg13g2_buf_1, load sdc: model 1.228113, reference 1.178113
    selftest: assertion arc of trstn (assertion) caught: readback: model func slow_1p08V_125C FAIL trstn setup fall at sg13g2_buf_4, load sdc: model 4.799276, reference 4.749276
    selftest: assertion arc of trstn (missing) caught: readback: model func slow_1p08V_125C FAIL trstn setup fall at sg13g2_buf_4, load sdc: model none, reference 4.749276

The first of them was caught again under the new constraints, and the 13 other
self-tests of the hand-off passed in both. Against the sign-off report of
release 1.5, made with the old constraints, the netlist gave 0 of 9 pairs
beyond 5 ps with the old constraints and 3 with the new ones, the ``shift``
setup at each corner, where the recovery of ``trstn`` is now the worst path
(3.5475 ns at the slow corner, against 3.7507 ns in that report). A timing
sign-off of the same layout under the new constraints (``signoff run
signoff/sram_subsystem_150_eco2.toml --only timing``) then gave 0 of 9 pairs
beyond 5 ps, with its self-test caught, and ``trstn`` reads the same in the
sign-off, the netlist and the models (setup 3.5476, 3.5475 and 3.5475 ns, hold
0.3790 ns in all three, ``func`` at the slow corner). That sign-off run itself
ended in SIGNOFF FAIL: seven timing checks passed, and its ``sdc`` check failed
because the configuration gives no input budget for ``trstn`` (``no
[[timing.port]] gives input_ns``), which the new constraints now set.

Releases 1.2 to 1.4
-------------------

``make -k -j 4 handoff`` rebuilt release 1.2's views from ``build/route`` into
an empty folder, with the new scripts and the old constraints. The LEF and all
18 models equal ``views/`` byte for byte. The views of releases 1.3 and 1.4
were not rebuilt. Under the new constraints of ``trstn`` the models of all
three releases would change, since their hand-off SDC changes.

What was not run
----------------

No layout of the 12-bank part exists yet, so ``views/bank12/`` was not built.
Its hand-off skips the footprint check against release 1.1, whose outline it
does not keep. No probe between the data points was run, so the error of the
interpolation over the data edge is unknown.
