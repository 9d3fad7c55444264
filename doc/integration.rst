Integration notes
=================

The SRAM subsystem (``sram_subsystem``) reaches the chip as one flat hard block
with its power grid, clock tree and constraints. It holds 14 banks, 14 KB in all,
behind two AHB-Lite data ports (CPU and DMA) and an AHB-Lite register port, all on
``hclk``. Each data port decodes a 16 KB window, of which bytes ``0x0000`` to
``0x37FF`` are populated and the rest answers ERROR. Banks 0 to 3 and all control
logic are on ``VDD``. Banks 4 to 13 sit in a fenced region over the east two
thirds of the block on ``VDD_SW``, which a switch on the board turns off in
standby. The bus ports enter on the north edge, and the TAP, fuse link, power
control and scan ports on the west edge.

The ports and registers are specified in the Interface specification. Each
measured figure below names its run, and the runs are listed under Sources of the
figures at the end.

Outline and pins
----------------

Coordinates here are from the south-west corner of the die, which is the origin
of the layout's DEF. The plan counts floorplan positions from the corner of the
core instead, which the first table gives. The tables are generated from the
layout of the whole sign-off of 23f3836.

.. include:: pin_table.inc

On the north edge the register port, the CPU port and the DMA port with
``hresetn`` follow each other from west to east in three stretches, and ``hclk``
stands apart at the west edge of the switched region. The north pins use Metal2
and Metal4, often a pin on each layer at the same position. The west pins are all
on Metal3. Within a stretch the order of the pins follows the placement, and the
bits of one bus are mixed with the other pins of their port. The LEF gives the
position of each pin. There are no pins on the south and east edges.

The block uses all layers from Metal1 to TopMetal1. Signals are routed on Metal2
to Metal5, and the grid has Metal1 rails, Metal5 stripes and TopMetal1 straps.
Chip wiring must therefore stay off Metal1 to TopMetal1 over the outline, except
where it reaches a pin at the edge. TopMetal2 is left to the chip, which uses it
for the straps that feed the block and may route over the block on it. In the
whole sign-off of 23f3836 no signal net lies above Metal5, and the DEF has no
shape on TopMetal2. The band between the die edge and the core rows holds no
cells, only the wires to the pins.

Supplies
--------

The block has three supply nets: ``VDD`` (1.2 V, always on), ``VDD_SW`` (1.2 V,
switched on the board) and ``VSS``, which is common to both. The block holds no
switch cells. The UPF has two power states, active with both supplies on and
standby with ``VDD_SW`` off. A state with ``VDD_SW`` on and ``VDD`` off is not
allowed.

Each net is brought out on TopMetal1 straps running north to south, as the supply
table above lists them. The ``VDD`` straps cover only the always-on region and the
``VDD_SW`` straps only the switched region, while the ``VSS`` straps cover the
whole block. The chip feeds the block from TopMetal2 straps that cross these. A
tap is a TopVia2 where a chip strap crosses a block strap of the same net, and the
chip draws it, because the block has nothing above TopMetal1. The block needs five
taps for ``VDD`` over the always-on region, five for ``VSS`` across the die and
four for ``VDD_SW`` over the switched region. Their positions, and the chip's
TopMetal2 straps that they assume, are given in the plan (Power grid and IR drop).
The sign-off takes the same points as ideal sources, and the IR drop below holds
only with a tap at each of them.

.. list-table:: Load and static IR drop in the parallel March (whole sign-off of
   23f3836, workload run at the typical corner, taps as ideal sources)
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Worst drop
     - Worst point (x, y in um)
   * - ``VDD``
     - 42.0 mW
     - 35 mA
     - 3.61 mV (0.30%)
     - 678.24, 324.66
   * - ``VDD_SW``
     - 64.0 mW
     - 53 mA
     - 3.66 mV (0.30%)
     - 847.73, 937.93
   * - ``VSS``
     - 106.0 mW
     - 88 mA
     - 5.36 mV (0.45%)
     - 848.40, 752.61

The current is the power over 1.2 V. The limit on each net is the specification's
2% at 1.25 times the peak power of the parallel March, which is 1.6% (19.2 mV) at
the power of this run. It is counted from the taps down. Drops add, so the chip's
grid from its pads to the taps needs a separate share on top of this one.

Clocks
------

``hclk`` (7.5 ns) enters on the north edge at the boundary of the switched region.
There the tree splits into an always-on trunk on VDD buffers and a switched trunk
on VDD_SW buffers. The switched trunk starts at a clock gate, which stops it while
the region is closed.
``tck`` (50 ns, asynchronous to ``hclk``) enters on the west edge and clocks only
the TAP. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``hclk``
must keep running through the resets and through the standby sequences. ``tck``
may stand still at either level, with ``trstn`` asserted or released. The
testbench's tap run covers that: traffic on both data ports, a March started from
the register port, a standby entry and exit and a fuse load after ``hresetn`` pass
with ``tck`` held low and then high, and the TAP answers again once ``tck`` runs.

The specification caps the insertion delay of ``hclk`` at 3.0 ns at each flop and
macro clock pin at the slow corner.

.. list-table:: ``hclk`` insertion delay at the slow corner, routed and
   extracted (routed insertion delay run of the whole sign-off of 23f3836)
   :header-rows: 1

   * - Domain
     - Kind
     - Pins
     - Earliest (ns)
     - Latest (ns)
   * - Always on
     - Flops
     - 2,679
     - 1.326
     - 2.557
   * - Always on
     - SRAM clocks
     - 4
     - 1.311
     - 1.602
   * - Switched
     - Flops
     - 1,173
     - 1.348
     - 2.312
   * - Switched
     - SRAM clocks
     - 10
     - 1.354
     - 1.546

The SRAM clock pins are scheduled ahead of their collar flops on purpose. That
covers the long input hold times of the macros and gives the read access more of
the cycle.

The port budgets count from the mean arrival of the clock at the port registers of
the block. To time the bus ports, the chip should balance the clock of the CPU and
the bus matrix to the mean ``hclk`` arrival below, at each corner. The hand-off
SDC of each mode and corner carries the arrival at its reference register as a
number.

.. list-table:: Mean clock arrival at the port registers (whole sign-off of 23f3836)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Largest offset from the mean, slow (ns)
   * - ``hclk``
     - ``func``
     - 1.639
     - 1.037
     - 0.698
     - 0.349 (limit 0.5)
   * - ``hclk``
     - ``shift``
     - 1.639
     - 1.037
     - 0.698
     - 0.513 (limit 1.5)
   * - ``hclk``
     - ``standby``
     - 1.552
     - 0.980
     - 0.660
     - 0.436 (limit 0.5)
   * - ``tck``
     - all
     - 0.603
     - 0.377
     - 0.248
     - 0.172 (limit 1.5)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``hresetn``
     - 22 ``hclk`` cycles, with ``hclk`` running
     - In step with ``hclk``, within the 3.0 ns input budget
   * - ``trstn``
     - 2 ``tck`` cycles, or any length with ``tck`` stopped
     - Asynchronous, with ``tms`` held high
   * - Switched reset (inside the block)
     - 4 ``hclk`` cycles
     - Made by the block from ``hresetn``, ``pwr_good_sw`` and ``iso_en``

``hresetn`` may be asserted at any time. The bus outputs and ``reg_irq`` take
their reset values at once, and the rest of the block takes the reset at the first
``hclk`` edge after it falls, so a transfer whose data phase ends at that edge is
not completed. The block uses the first 18 cycles to retire the writes that it has
acknowledged and to restore a word under transparent test, and the last 4 to reset
the switched region. Memory contents are kept. Its recovery and removal are timed
like a synchronous input, at every flop that it resets through the block's own
resets as well. A port takes an address phase in the first cycle after release and
completes it when the fuse load ends.
The power inputs are synchronized again after each reset, so banks 4 to 13 open at
the seventh edge after release. Software should wait for ``STATUS.sw_open`` before
using them, because with a short fuse stream the load can end earlier, and a
transfer to those banks then answers ERROR.

``trstn`` resets the TAP to Test-Logic-Reset. Its release is safe only while
``tms`` is high, so that the controller stays in Test-Logic-Reset at the release
edge. The usual pull-up on an IEEE 1149.1 ``tms`` pin gives this. No TAP command
is ever replayed. A command in flight at ``hresetn`` is dropped without a report,
because ``hresetn`` clears ``IRQ_STATUS``. One that reaches ``hclk`` during
``trstn`` or just after it is dropped and sets ``IRQ_STATUS.cmd_dropped``.

The release of ``hresetn`` is timed from the pin at every flop that it resets,
directly or through the block's own resets. In the record run of release 1.9
the least recovery slack is +1.031 ns (``func``, slow corner), at a collar
register on the drain reset, and the least removal slack +0.108 ns
(``standby``, fast corner), at a data port's ``hrdata`` register. The
synchronous clear of the front-ends and registers has +1.212 ns of setup
(``func``, slow) and +0.336 ns of hold (``standby``, fast). The four-state reset
check on the final layout holds both resets for their minimum lengths from an
all-unknown start, once low from power-up and once falling after the clocks
have run. It passes both times, and the control outputs stay known for 400
cycles after the resets (gate-level checks on release 1.9's final layout).

Standby
-------

The switched banks are closed and opened by a handshake between software, the
block and the chip's power controller.

Entry:

1. Software sets ``CTRL.close_sw``.
2. The power controller waits for ``sw_idle`` to rise.
3. It raises ``iso_en``.
4. It drops ``pwr_good_sw`` and turns ``VDD_SW`` off.

Exit:

1. The power controller turns ``VDD_SW`` on and raises ``pwr_good_sw`` once the
   supply is in range.
2. It drops ``iso_en``.
3. Software waits for ``STATUS.sw_open``, which rises at the seventh ``hclk``
   edge after the later of the two inputs (the eighth if a synchronizer resolves
   late).
4. Software clears ``CTRL.close_sw``.
5. Software writes every word of banks 4 to 13 before reading it, because their
   contents were lost.

``sw_idle`` is a register and rises one cycle after the switched banks are quiet.
A March keeps it low, because the March uses every bank. ``hresetn`` clears
``CTRL.close_sw``, and after a reset software sets it again before the next entry.

``pwr_good_sw`` must be low whenever ``VDD_SW`` can be below 1.08 V, the lowest
supply at which the macros are characterized, because the block closes its clamps
on ``pwr_good_sw`` and not on the supply itself. ``iso_en`` and ``pwr_good_sw``
are asynchronous to ``hclk``. The power controller should drive both from
registers, because even a short pulse on either, one that no ``hclk`` edge
samples, closes the switched banks, resets them and runs the exit sequence again
from the end of the pulse, so their contents are lost. A pulse must still last
1 ns at least, because a shorter one can close the clamps without clearing
``sw_open`` and the synchronizers, whose clear pins need a minimum pulse width.

An early ``iso_en`` is safe, but it turns the reads in flight to the switched
banks into ERROR responses and drops their buffered writes, which sets
``IRQ_STATUS.write_lost``. The four-state isolation check on the final layout,
with every ``VDD_SW`` net unknown while ``iso_en`` is high, passes after a
handshake entry and after an early entry, each with both exit orders, and no
always-on flop goes unknown (gate-level checks of the whole sign-off of
23f3836).

Fuse bank
---------

The repair word of a bank and the fuse stream are specified in the Interface
specification (the table Repair word under Parallel March, and Fuse link). The
stream is a header with the signature ``0xA5`` and the number of bank words,
followed by one repair word per bank in bank order. Words move on ``hclk`` at
each edge where ``fuse_valid`` and ``fuse_ready`` are both high.

The fuse bank must meet these rules:

* It restarts its stream at the header after each ``hresetn``, and holds
  ``fuse_valid`` low while ``hresetn`` is low.
* It holds each word on ``fuse_data`` with ``fuse_valid`` high until the word is
  taken.
* It offers each word within 256 cycles of the previous one being taken (for the
  header, of ``fuse_ready`` rising). After that the loader ends the load by
  time-out.
* It sends a count of at most 14 and then that many words and no more, because a
  word handed over in the cycle after the last one is dropped.
* It meets the outside delay of 3.75 ns on ``fuse_data``, ``fuse_valid`` and
  ``fuse_ready``, which allows for the fuse bank being across the die.

With these delays the fuse link has at least +1.565 ns of setup slack
(``fuse_valid``, ``func``, slow corner) and +0.134 ns of hold slack
(``fuse_valid``, ``func``, fast corner) in the whole sign-off of 23f3836.

An unprogrammed bank word (all zeros) means no repair, and a header with a count
of 0 ends the load at once without an error. The data ports hold ``hreadyout``
low until the load ends. A full stream is 15 words, so a load takes at least 17
cycles from the release of ``hresetn``, and at most about 15 x 256 = 3,840 cycles
(28.8 us). Without a fuse bank, ``fuse_valid`` must be tied low. The load then
ends by time-out after 256 cycles with no repair, and ``IRQ_STATUS.fuse_error`` is
set.

The words to be programmed are the analyzer's, read after a March from
``REPAIR`` b bits 31:16 on the register port or from the TAP's ``REPAIR``
register. Whenever the repair word of a bank changes, by a fuse load with new
words or by an apply, its contents must be written before they are read.

Test
----

Scan
~~~~

All flops of the block are on eight scan chains. Both clocks shift at 50 ns
(20 MHz), and the project's scan-shift check runs them in phase.

.. list-table:: Scan chains of the final layout (gate-level checks of the whole
   sign-off of 23f3836)
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flops
   * - 0
     - always on
     - ``hclk``
     - 670
   * - 1
     - always on
     - ``hclk``
     - 670
   * - 2
     - always on
     - ``hclk``
     - 670
   * - 3
     - always on
     - ``hclk``
     - 669
   * - 4
     - switched, out through clamps
     - ``hclk``
     - 391
   * - 5
     - switched, out through clamps
     - ``hclk``
     - 391
   * - 6
     - switched, out through clamps
     - ``hclk``
     - 391
   * - 7
     - TAP, the first 8 flops on the falling edge
     - ``tck``
     - 314

During shift the tester holds ``test_mode`` and ``scan_en`` at 1, ``iso_en`` at 0,
``pwr_good_sw`` at 1 with ``VDD_SW`` on, and ``hresetn`` and ``trstn`` high.
``test_mode`` opens the clamps for the switched chains, which reach
``scan_out[6:4]``, and it makes the internal resets follow ``hresetn``. The SRAMs
are disabled while ``scan_en`` is high. The falling-edge flops lead chain 7, so
``scan_in[7]`` must be stable at the falling edge of ``tck``, while the other
chains take their input at the rising edge. The scan ports have 40% of the period
as outside delay, against ``hclk`` for chains 0 to 6 and against ``tck`` for chain
7. In functional use ``test_mode`` and ``scan_en`` are tied to 0.

A 64-bit pattern passes through all eight chains of the final layout in the
scan-shift check (gate-level checks). In the ``shift`` mode of the whole sign-off
of 23f3836 the setup slack is +4.050 ns at the slow corner and the hold slack
+0.069 ns at the fast corner.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0001``, and Test-Logic-Reset selects ``IDCODE``. When the chip chains this TAP
with others, it adds 4 bits to the instruction path and the length below to the
data path.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, ``0x15A12001``
   * - 0x2
     - ``BIST_CMD``
     - 4 bits, the bits of the register ``BIST_CMD``. Update-DR sends a non-zero
       value to ``hclk``
   * - 0x3
     - ``BIST_STATUS``
     - 32 bits: [0] ``bist_busy``, [1] ``bist_done``, [2] ``cmd_refused``,
       [3] ``cmd_dropped``, [4] ``fuse_done``, [31:16] failed banks
   * - 0x4
     - ``REPAIR``
     - 224 bits, 16 for each of the 14 banks. Bit 0 of bank 0 leaves ``tdo``
       first
   * - 0xF and the rest
     - ``BYPASS``
     - 1 bit

The ``IDCODE`` value is a parameter of the TAP that the top level of the block
does not pass on. The hard block always answers ``0x15A12001``, and a code chosen
for the chip needs that parameter brought out and a new layout.

Running the March
~~~~~~~~~~~~~~~~~

A parallel March tests all open banks at once. It closes the data ports for its
whole length, during which their transfers answer ERROR, and it overwrites the
contents of the open banks. Software must therefore run it from code that keeps no
stack or data in this RAM, and must write each word again before reading it
afterwards. The March C- that the element registers hold from reset takes 2,586
cycles with idle ports, against the specification's 2,600 (whole sign-off of
23f3836, bench run workload).

From the register port:

1. Choose the data background in ``BIST_CFG[1:0]`` and, if needed, other
   elements in ``ELEMENT`` 0 to 7.
2. Write ``BIST_CMD`` = 0x1. ``STATUS.bist_busy`` rises.
3. Wait for ``STATUS.bist_done``, or for ``reg_irq`` with ``IRQ_ENABLE`` bit 4
   set.
4. Read ``BIST_RESULT`` for the banks that failed (bits 15:0) and the banks that
   were tested (bits 31:16), ``BIST_REPAIRABLE``, and the failing columns of each
   bank in ``FAIL_LO`` and ``FAIL_HI``.
5. To check the repair, write ``BIST_CMD`` = 0x4 to apply the analyzer's words,
   set ``CTRL.steer_en`` and run the March again. A repaired bank then shows no
   fail.
6. Read the words to be programmed into the fuse bank from ``REPAIR`` b bits
   31:16.

From the TAP:

1. Select ``BIST_CMD`` and shift in ``0001``. The command is sent at Update-DR,
   and the March runs with the elements and background in the registers, which
   are March C- on the solid background after reset.
2. Select ``BIST_STATUS`` and capture it until bit 1 (``bist_done``) is set.
   Bits 31:16 give the failed banks.
3. Select ``REPAIR`` and shift out the 224 bits. They read as zeros until
   ``bist_done`` has reached ``tck``.

A command sent while the previous one is still crossing to ``hclk`` is refused,
and the refusal shows in ``BIST_STATUS[2]`` at its next capture. ``hclk`` must run
and ``hresetn`` must be high for a TAP command to take effect.

A switched bank that was not open for the whole March reads as not tested in
``BIST_RESULT[31:16]``. The TAP shows only the failed banks, so a test program
that uses only the TAP must keep the switched region powered and open
(``pwr_good_sw`` high, ``iso_en`` low) from the start of the March to its end.

The transparent test (``BIST_CMD`` = 0x2, bank 0 to 3 in ``BIST_CFG[5:4]``) tests
one always-on bank while the ports keep running, and it keeps the contents. A port
access to that bank waits longer than one to another bank, up to the bounds in the
table Bounds with contention (Interface specification, Transfers). Under a stream
of sub-word writes the test claims the bank, and new writes of the bank then wait
in their data phase until the buffers drain (Interface specification, Transparent
test). In the whole sign-off of 23f3836 the slowest read of the tested bank took
15 cycles under dense traffic (bench run transparent) and 22 cycles with both
ports writing bytes of the word being read (bench run ordering).

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional ECO made on its routed layout.
``ECC_LOG`` now keeps the first uncorrectable event until software clears it, so a
later corrected error can no longer overwrite the address that the chip's error
handler needs (Interface specification, ECC log). The pins, clocks, memories,
reset, every other register and the repair-word format are those of release 1.2.

For the chip's software the change is this:

* While ``ECC_LOG`` holds an uncorrectable event ([31] and [22] set), new events
  of either port leave [31] and [23:0] as they are. A new uncorrectable event sets
  the new bit [30] (overrun).
* A word write to ``ECC_LOG`` clears it, whatever the data. An event at the edge
  of the clearing write goes into the cleared log. Other sizes answer ERROR, as
  before. Releases up to 1.2 ignored the write.
* Software written for 1.2 never clears the log, so after the first uncorrectable
  error it would keep reading that address. The error handler must clear the log
  once it has taken the address, in the order that the specification gives.

The ECO adds 62 cells beside the log's registers and the register port, removes
three tie cells and moves or resizes no cell of release 1.2. No flop is added, so
the scan chains keep their lengths (670, 670, 670, 669, 391, 391, 391 and 314
flops, read from the ECO layout by the scan-shift check). The chip gets a new
GDS, netlist with and without supplies, SPEF and Liberty models, built and read
back from the ECO layout by ``make eco1-handoff`` into ``build/eco1/handoff/``.
The LEF keeps the outline and every pin of release 1.2 (the footprint check finds
no difference), and only its obstruction shapes follow the new wires near the
logic band. The constraints and the UPF are unchanged. The hand-off SDC files are
written again from the ECO layout, and their port delays, which count from the
mean clock arrival at the registers, moved by at most 2.1 ps. The committed abstract and
models of release 1.3 are in ``views/eco1/``, and those of release 1.2 stay in
``views/``.

Release 1.4, the 150 MHz part
-----------------------------

Release 1.4 is a second part of the block for chips that run ``hclk`` at
150 MHz (6.667 ns). It has the function of release 1.3, the held ECC log
included, and takes the same place on the chip: the outline, every signal pin
with its layer and shape, and the supply straps under the taps are those of
release 1.2, which the footprint check holds. Inside that footprint it is a new
layout, with column B of the switched macros further east and spare cells for
later metal-only changes. The registers, reset, clocks, modes, repair-word format
and fuse stream are unchanged, so the chip's software is that of release 1.3.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 133 MHz part (releases 1.2 and 1.3)
     - 150 MHz part (release 1.4)
   * - ``hclk`` in ``func`` and ``standby``
     - 7.5 ns
     - 6.667 ns
   * - ``cpu_h*``, ``dma_h*``, outside delay
     - 3.4 ns
     - 3.001 ns (45%)
   * - ``reg_h*``, ``reg_irq``
     - 3.0 ns
     - 2.667 ns (40%)
   * - ``fuse_*``
     - 3.75 ns
     - 3.334 ns (50%)
   * - ``hresetn``, ``sw_idle``
     - 3.0 ns
     - 2.667 ns (40%)
   * - Transition limit in the SDC
     - 0.75 ns
     - 0.667 ns
   * - Power at the parallel March (sign-off, typical corner)
     - 105.6 mW (release 1.3)
     - 119.0 mW, with ``hclk`` at 6.667 ns
   * - Spare cells
     - none
     - 66 groups, 858 cells

The shift mode, ``tck``, the TAP's budgets and the scan ports are as before. Each
budget of the grade is its share of 6.667 ns rounded up to the picosecond, and
the chip must drive and take the ports within them.

The grade's mode constraints are ``constraints/func_150.sdc``,
``standby_150.sdc`` and ``shift_150.sdc``, which set the period and the budgets
and source the same block constraints. Its hand-off is what ``make
grade150-handoff`` writes into ``build/grade150/handoff/`` from its final layout,
with the same files and read-backs as the 133 MHz part's below, and its LEF and
models are committed in ``views/grade150/``. The chip takes the views of the part
that it builds in:

.. list-table::
   :header-rows: 1

   * - Part
     - Committed LEF and models
     - Built hand-off
   * - Release 1.2, 133 MHz
     - ``views/``
     - ``make handoff``, ``build/handoff/``
   * - Release 1.3, 133 MHz
     - ``views/eco1/``
     - ``make eco1-handoff``, ``build/eco1/handoff/``
   * - Release 1.4, 150 MHz
     - ``views/grade150/``
     - ``make grade150-handoff``, ``build/grade150/handoff/``
   * - Release 1.5, 150 MHz with ECO 2
     - ``views/eco2/``
     - ``make eco2-handoff``, ``build/eco2/handoff/``
   * - Release 1.7, 12 banks at 133 MHz (1.6 at 49%)
     - ``views/bank12/``
     - ``make bank12-handoff``, ``build/bank12/handoff/``

Spare cells
~~~~~~~~~~~

Each spare group is one row of cells with their inputs tied low and their
outputs open, ready to be wired into a fix in the metal layers. The flop is a
scan flop with reset, on no chain and with its clock tied low, so a fix that
uses it must also take it to a clock net. Always-on groups are named
``spare_N_KIND`` and sit on ``VDD``. Switched groups are named
``u_switched.spare_N_KIND``, sit in the fence on ``VDD_SW`` and are elements of
``PD_SW`` in the hand-off UPF, so a fix must use a group of the supply of the
logic that it changes. Every logic cell of the layout has a group of its own
domain within 150 um in a straight line. The distance does not follow the
routes around the macros, so a fix across a macro can need a longer wire.

.. include:: spare_groups.inc

Release 1.5, ECO 2 on the 150 MHz part
--------------------------------------

Release 1.5 is release 1.4 with one change made in the metal layers alone, from
its spare cells. ``IRQ_STATUS`` and ``IRQ_ENABLE`` get bit 9, ``ecc_overrun``,
which is set where ``ECC_LOG[30]`` rises, and ``ID[7:0]`` reads 0x02
(Interface specification, ECC log and Revisions). Pins, clocks, reset, timing
budgets, constraints and every other register are those of release 1.4.

For the chip's software the change is this:

* ``ID`` reads 0x4D420E02, where releases up to 1.4 read 0x4D420E01.
* ``ecc_overrun`` rises at the edge where an uncorrectable event arrives while
  the log holds one with [30] at 0. It is cleared by writing 1 and raises
  ``reg_irq`` one edge later when ``IRQ_ENABLE[9]`` is set, like the other bits.
* It does not rise again while [30] stays 1, so a handler clears both the bit
  and ``ECC_LOG`` to be told of the next overrun.
* On the parts without ECO 2, bit 9 of both registers reads 0 and ignores
  writes, so software can enable it everywhere and take ``ID`` as the guide.

The bit exists on the 150 MHz part with ECO 2 and on the 12-bank part. The
14-bank part at 133 MHz has no spare cells, so there the same change would need
new cells, and with them new masks of every layer.

No cell of release 1.4 is added, removed, moved or resized, and the fill is as
it was. The change takes 22 cells from six always-on spare groups and routes 97
nets again, the 53 that it changes and 44 whose wires passed over the pins that
it joins. The GDS differs from release 1.4's only on Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5, so the revision needs those eight masks and keeps
every mask from Metal1 down. Two spare flops join scan chain 2 at its end, which
grows by two. The chip gets a new GDS, netlists, SPEF and Liberty models, built
and read back by ``make eco2-handoff`` into ``build/eco2/handoff/``, and the LEF
keeps release 1.2's outline and pins. The committed abstract and models are in
``views/eco2/``. The constraints are unchanged, and the UPF puts the taken
spares in ``PD_AON`` with the rest of the always-on logic.

The spare cells left after ECO 2 are these:

.. include:: spare_groups_eco2.inc

The 12-bank part, releases 1.6 and 1.7
--------------------------------------

Release 1.6 added a 12-bank part for chips whose data RAM plan is 12 KB, and
release 1.7 lays it out again at the specification's 52% starting utilization,
in a smaller outline with new pin positions and taps. The part has
the function of release 1.5 (the held ECC log and the overrun interrupt) with
``NUM_BANKS`` at 12, runs ``hclk`` at 133 MHz with the constraints and port
budgets of release 1.2, and is a layout of its own in a smaller outline. Banks 0
to 3 are on ``VDD`` and banks 4 to 11 on ``VDD_SW``. ``ID`` reads 0x4D420C02.
The registers, address map, repair words and fuse stream follow the Interface
specification's 12-bank values.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 14-bank part at 133 MHz (releases 1.2 and 1.3)
     - 12-bank part (release 1.7)
   * - Die
     - 2,429.76 x 1,232.28 um (2.994 mm2)
     - 2,268.96 x 1,152.90 um (2.616 mm2), 2,335.20 x 1,186.92 um in release 1.6
   * - Switched fence (x on the die)
     - from 816.48 um
     - from 763.20 um
   * - Memory, ``ID``
     - 14 KB, 0x4D420E01
     - 12 KB, 0x4D420C02
   * - Addresses 0x3000 to 0x37FF
     - banks 12 and 13
     - unpopulated, answered with ERROR
   * - Fuse stream
     - header 0xA50E, 15 words
     - header 0xA50C, 13 words, a count of at most 12
   * - TAP ``REPAIR`` register
     - 224 bits
     - 192 bits
   * - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 9 (``ecc_overrun``)
     - reads 0
     - as in release 1.5
   * - Spare cells
     - none
     - 63 groups, 819 cells (21 always-on, 42 switched)

The pins keep the sides and order of release 1.2: the register, CPU and DMA
ports with ``hresetn`` and ``reg_irq`` on the north edge over the always-on
third, ``hclk`` at the boundary, and the TAP, fuse link, isolation, power good,
standby handshake and scan ports on the west edge beside the logic band. The
positions follow the new outline:

.. include:: pin_table_bank12.inc

The supply taps follow the rule of the 14-bank parts on the new die, with the
chip's TopMetal2 strap pairs centred at y = 288, 576 and 864 um:

.. list-table:: Supply taps of the 12-bank part (x, y in um)
   :header-rows: 1

   * - Net
     - Taps
   * - ``VDD``
     - (190.16, 278), (550.16, 278), (370.16, 566), (190.16, 854), (550.16, 854)
   * - ``VSS``
     - (400.16, 298), (1,900.16, 298), (1,120.16, 586), (400.16, 874),
       (1,900.16, 874)
   * - ``VDD_SW``
     - (1,150.16, 278), (1,870.16, 278), (1,150.16, 854), (1,870.16, 854)

The cell is named ``sram_subsystem`` like the 14-bank parts, and its LEF,
Liberty models, netlist and GDS use that name. A chip therefore takes one of the
parts, never both, unless it renames one. The part's hand-off is what ``make
bank12-handoff`` writes into ``build/bank12/handoff/``, and its LEF and models
are committed in ``views/bank12/``.

The clock-gated 12-bank part, release 1.8
-----------------------------------------

Release 1.8 adds a clock-gated copy of the 12-bank part. It has the same
function, registers, ``ID`` (0x4D420C02), outline, pins, supply taps and cell
name as release 1.7's 12-bank part, so a chip built for that part takes it in
place, with the same pin table and taps as above. The hand-off footprint check
holds its abstract to release 1.7's. Its views are built by ``make
gated12-handoff`` into ``build/gated12/handoff/``, and its LEF and models are
committed in ``views/gated12/``.

What differs for the chip is power, the clock gates and their behaviour in
scan capture:

.. list-table::
   :header-rows: 1

   * - Item
     - 12-bank part (release 1.7)
     - Clock-gated part (release 1.8)
   * - Power in the parallel March (sign-off, typical corner)
     - 95.1 mW
     - 81.4 mW
   * - Power in sustained CPU and DMA traffic (power script)
     - 24.4 mW
     - 8.6 mW
   * - Always-on power in idle standby (power script)
     - 16.8 mW
     - 3.4 mW
   * - Clock gates, flops behind a local gate
     - 36, 1,372 of 3,788
     - 122, 3,510 of 3,788
   * - Routed ``hclk`` insertion delay, latest sink
     - 2.569 ns
     - 2.257 ns
   * - Setup at slow, func, standby, shift
     - +0.541, +0.541, +2.852 ns
     - +0.559, +0.576, +2.494 ns
   * - Hold at fast, func, standby, shift
     - +0.070 ns in every mode
     - +0.067, +0.062, +0.067 ns

The traffic and idle figures come from the project's power script on each
final layout (run records Power baseline of the 12-bank part and Clock-gated
12-bank part), with
idle standby taken over 2,000 cycles after the standby handshake, ``iso_en`` at
1, ``pwr_good_sw`` low and ``hclk`` running. In standby the tree above the gates
and the always-on trunk keep running, and they are most of the 3.4 mW. The
sign-off's figures above come from the part's record run on its final layout
(run record Clock-gated 12-bank part).

Every gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``. While
``scan_en`` is high every gate passes the clock, so the eight chains shift as
in release 1.7 and hold the same flop counts. In capture (``scan_en`` at 0) a
gated flop takes a clock edge only when its functional enable is high in that
cycle, so a flop behind a closed gate keeps its shifted value. An ATPG tool
must model the gates from the netlist (the latch and the AND of each
``sg13g2_slgcp_1``) and not assume that every flop captures. The enables come
from ordinary scan flops, so a pattern can open a gate by loading its enable's
source. The domain gate of the switched region behaves as in release 1.7.

The mended resets, release 1.9
------------------------------

Release 1.9 is the clock-gated part with its resets and power inputs mended
(Plan, Clocks, resets and modes). It keeps the function, registers, ``ID``
(0x4D420C02), outline, pins, supply taps and cell name of releases 1.7 and 1.8,
and its views are committed in ``views/gated12/`` in place of release 1.8's. It
is the one part that the project delivers from this release on. What differs
for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.8
     - Release 1.9
   * - Minimum ``hresetn``
     - 16 cycles
     - 22 cycles
   * - Drain reset after ``hresetn`` falls
     - 12th edge
     - 18th edge
   * - Port front-ends and registers
     - reset at once
     - held in reset from the edge after the first one that sees ``hresetn``
       low, and a transfer whose data phase ends at that first edge is not
       completed
   * - A pulse on ``pwr_good_sw`` or ``iso_en`` that no edge samples
     - closes the clamps for its length only
     - closes and resets the switched banks and runs the exit sequence again
   * - ``fuse_valid`` while ``hresetn`` is low
     - not stated
     - low
   * - Least setup at slow, func, standby, shift
     - +0.559, +0.576, +2.494 ns
     - +0.564, +0.564, +1.327 ns
   * - Least hold at fast, func, standby, shift
     - +0.067, +0.062, +0.067 ns
     - +0.066, +0.068, +0.066 ns
   * - Routed ``hclk`` insertion delay, latest sink
     - 2.257 ns
     - 2.315 ns
   * - Global-route markers
     - 2,664
     - 3,258

The release 1.9 figures come from the part's record run on its final layout
(run record Resets and power inputs, release 1.9). A chip that holds
``hresetn`` for 16 cycles, as release 1.8 allowed, resets only the front-ends
and registers of release 1.9, so the fuse load does not restart. Each gate of
the register file takes ``scan_en`` or the synchronous clear as its test
enable, so in scan capture with ``hresetn`` low every gate of the register file
passes the clock.

Hand-off views
--------------

Release 1.2 is a new layout of the RTL of release 1.1 and stays a drop-in for
it. The outline, every pin's name, layer and position, and the supply straps
under the taps are those of 1.1, which the footprint check below holds. The chip
gets a new GDS, netlist, SPEF and LEF (the same pins, with the antenna areas of
the new layout), new Liberty models, now tabled over the clock edge, and SDC
files that carry the transition limit of 0.75 ns. The UPF now names both clamp
cells, ``sg13g2_and2_1`` and ``sg13g2_and2_2``, because the layout gives the
clamps of far readers the stronger cell.

``make handoff`` builds the views into ``build/handoff/`` from the final routed
database in ``build/route/`` and reads each of them back in a fresh session of
the timer (``sta``), the router (``openroad``) or KLayout. Any read-back that
finds a difference stops the build. The LEF and the Liberty models are also
committed in ``views/``, and the sign-off's ``rebuilt`` check compares the rebuilt
files with them.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
     - Read back
   * - GDS, the routed layout with the SRAM macros merged
     - ``sram_subsystem.gds``
     - KLayout: one top cell ``sram_subsystem`` whose outline equals the LEF's
       size and the DEF's die, the macro RM_IHPSG13_1P_256x48_c2_bm_bist with its
       geometry and 14 instances, no shape on TopMetal2, and the sha256 of the GDS
       that the sign-off's DRC and LVS read. The GDS carries no date stamp, so
       two builds of one layout give the same bytes
   * - LEF abstract
     - ``sram_subsystem.lef``
     - The router: size, signal pins by edge and layer, supply pins on the
       TopMetal1 straps under the taps, and on each signal pin the antenna gate
       area (inputs) or diffusion area (outputs, with any diode) of the layout.
       The footprint must equal that of release 1.1 (see below)
   * - Liberty models, an early and a late one for each mode and corner
     - ``sram_subsystem_MODE_CORNER_early.lib`` and ``_late.lib`` (18 files)
     - The timer, on a top that holds the block alone, with the hand-off SDC of
       the same mode and corner: setup and hold of every port, for a rising and a
       falling edge, against the netlist at every point of the tables (four
       clock edges, five loads on the outputs and, in the models over the data
       edge, four data edges)
   * - Netlist, without and with the physical cells and supply connections
     - ``sram_subsystem.v``, ``sram_subsystem.pg.v``
     - The timer links both
   * - SPEF of each corner
     - ``sram_subsystem_CORNER.spef``
     - With the netlist. The 101 drivers left without parasitics are all
       unconnected
   * - SDC of each mode and corner, standing alone
     - ``sram_subsystem_MODE_CORNER.sdc`` (9 files)
     - On the netlist and SPEF: every port and the worst setup and hold equal the
       project's constraints on the layout within 5 ps. After a sign-off run, the
       worst slacks must equal the sign-off's within 5 ps (``make
       handoff-timing-signoff``). Each file must carry the transition limit of
       the constraints
   * - UPF
     - ``sram_subsystem.upf``
     - The router, command by command on the hand-off netlist: domains
       ``PD_AON`` and ``PD_SW``, supplies against the LEF's supply pins and the
       layout's connections, the power states and the isolation strategy, and
       the 125 clamps on the 125 outputs of the ``VDD_SW`` cells
   * - Repair word and fuse stream
     - Interface specification (Parallel March and Fuse link)
     -

Three inputs (``cpu_htrans[0]``, ``dma_htrans[0]`` and ``reg_htrans[0]``) reach
no cell, and their antenna gate area is 0. The LEF gives no partial metal areas,
so the chip's antenna check sees the gates and drivers behind the pins but not
the block's own wires.

A new layout of the block must stay a drop-in for release 1.1.
``flow/handoff/footprint.py`` reduces an abstract to its footprint: the outline,
then one line for each shape of each pin with the pin's direction, use and
layer, supply pins included. Antenna areas and obstructions follow the layout
and are left out. The footprint of release 1.1 is committed as
``tests/cases/footprint_release_1_1.txt``, generated from the LEF of commit
``febafa3``, and ``make handoff`` stops on any line of the new abstract that
differs from it and lists each one. Its self-tests move one pin by 0.48 um and
widen the block by 0.48 um, and both are caught.

Every hand-off SDC carries the transition limit of the constraints,
``set_max_transition 0.75 [current_design]`` (under Electrical limits). It holds
every net of the block to 0.75 ns, the ports' nets included, and a chip that
times the block flat or on its own must keep the edges at the ports within it.
The read-backs refuse an SDC without it.

The netlist is flat, so the hand-off UPF names the elements of ``PD_SW`` one by
one: the 15,982 instances that the layout of release 1.2 powers from
``VDD_SW``, of which 5,642 are cells that the flow added outside
``u_switched``. The rest of it is the
constraints' UPF as the layout was built with it. The router's ``read_upf`` stops
at ``create_power_domain -include_scope`` (STA-0562), so the read-back gives it
the file one command at a time and lists the options that it does not hold
(``-include_scope``, the isolation supplies, and ``map_isolation_cell``, which it
takes as ``use_interface_cell``). The router has no model of power states, so
the port states and the state table are checked by name and count only.

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
and the modes ``func``, ``standby`` and ``shift``. The files in ``constraints/``
source a script of the installed sign-off command, so the chip should use the
hand-off SDC. The SRAM macros are the kit's. The block's DRC and LVS take them as
black boxes, and the chip's checks need the kit's views of
RM_IHPSG13_1P_256x48_c2_bm_bist.

The chip uses the views in one of two ways:

- Timing the block as a macro at the top takes the LEF and the two models of
  the mode and corner, the early one as the minimum library and the late one as
  the maximum (``read_liberty -min`` and ``-max`` in OpenSTA).
- Timing it flat or on its own takes the netlist, the SPEF of the corner and the
  SDC of the mode and corner.

The models hold the block's 5% on-chip variation. The timer writes its models
without derates, so each arc is moved onto the derated netlist by
``flow/handoff/liberty_model.py``. A setup or hold arc gains the slack that the
derates cost the port's worst path, and a clock-to-output table takes the
netlist's late or early arrival. One delay table can't give both, which is why
there are two files. The chip must therefore not derate the block's instance
again (``set_timing_derate -early 1.0`` and ``-late 1.0`` on it). The models hold
no clock uncertainty. The chip's SDC adds its own, and the block's sign-off
counts 0.225 ns for setup and 0.05 ns for hold.

The models follow the edge at the clock pin. A weaker chip driver on ``hclk`` or
``tck`` slows the edge at the block's clock port, which delays the whole tree
behind it. Every setup, hold, recovery and removal arc is therefore a table over
the transition at its clock pin, and every clock-to-output arc a table over that
transition and the output load. The clock axis has four points. Three are the
edges that board drivers give at the model's clock pin, and the fourth is an
ideal edge at the constraints' transition limit.

.. list-table:: Rising edge at the ``hclk`` pin of the models (ns), run record
   Hand-off models over the clock edge
   :header-rows: 1

   * - Clock driver
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_buf_4``, as in the SDC
     - 0.087
     - 0.057
     - 0.039
   * - ``sg13g2_buf_2``
     - 0.141
     - 0.094
     - 0.063
   * - ``sg13g2_buf_1``
     - 0.265
     - 0.177
     - 0.119
   * - None, ideal edge at the limit
     - 0.750
     - 0.750
     - 0.750

``tck`` has the larger load (67 fF against 40 fF), and each driver gives it a
slower edge (0.126, 0.222 and 0.428 ns at the slow corner). An arc on a falling
clock edge is tabled over the falling edges. The load axis holds the writer's
seven loads and the five that are timed on the netlist, 0, 10, 30, 100 and 300
fF, each plus the pin's own capacitance. At every timed point the table holds
the derated netlist's figure, which makes the model equal to the netlist there,
and the timer interpolates in between. Above 0.75 ns it extrapolates, but such
an edge already breaks the transition limit of the constraints. At the slow
corner the rising clock-to-output arc of ``cpu_hrdata[0]`` at 10 fF in the late
model grows from 2.50 ns with a ``sg13g2_buf_4`` to 2.58 ns with a
``sg13g2_buf_1`` and 2.71 ns at the limit. The clock tree path arcs, which give
the insertion delay for reports, keep single values at the SDC's driver.

Each point is timed on the netlist and on the writer's plain model with the
clock ports' driver changed in turn, one session for each output load. The
timer follows a changed clock driver or clock edge after its first timing: a
session that went from the ideal edge through ``sg13g2_buf_1`` and
``sg13g2_buf_2`` to ``sg13g2_buf_4`` gave every port slack and arc figure of a
fresh session at each driver within 3 fs (``func``, slow corner). A changed
output load is not always followed, so each load keeps a session of its own.
Every session that writes or times a model holds the libraries of its own
corner only, and stops if it finds another.

The read-back times each model on its own top at all 20 points of its tables,
the four clock edges with the outputs at each of the five loads, and compares
every port with the netlist at the same point. A model must never read better
than the netlist, and at most 0.10 ns worse. Its self-test shortens one setup
arc by 50 ps at the ideal edge alone, and the read-back names that arc and
point. In the run of the run record Hand-off models over the clock edge all
nine pairs equalled the netlist within 0.01 ps at all 20 points.

Between the points the timer interpolates, and there the models can read
slightly better. With the SDC's driver they read within 0.8 ps of the netlist at
50 fF and within 4.4 ps at 200 fF, at most 4.0 ps better (hold of
``scan_out[1]`` at 200 fF, slow corner). With an ideal edge on the clock ports
instead of a driver they read up to 12 ps better at the slow corner. Each
driver point also holds the difference between the driver's delay into the
block's port net and into the model's pin capacitance, which an ideal edge
lacks, and the step from ``sg13g2_buf_1`` to the limit is wide.

In the models of releases 1.2 to 1.4 the data inputs keep the SDC's driver.
The arcs are moved onto the netlist with
a ``sg13g2_buf_4`` on every data input, which gives slews of 0.024 to 0.163 ns
at the slow corner, and no arc follows the edge at a data pin. With a
``sg13g2_buf_1`` on every input the setup of the inputs reads up to 0.107 ns
better than the netlist at the slow corner (``reg_hwdata[8]``, whose net is 89
fF) and 0.032 ns at the fast corner. At the slow corner it reads the same with
the clocks left at ``sg13g2_buf_4``. The chip must therefore drive the data
inputs at least as hard as a ``sg13g2_buf_4``, or count that much more setup
margin at the block's inputs, with those models. The clocks may be driven by
any of the drivers above.

.. list-table:: Models against the netlist under weaker drivers, 10 fF on every
   output, ``func`` (probes outside ``make``, run record Hand-off models over the
   clock edge)
   :header-rows: 1

   * - Driver
     - Corner
     - Release 1.1
     - Models over the clock edge
   * - ``sg13g2_buf_1`` on ``hclk`` and ``tck``
     - slow
     - output setups and input holds up to 0.109 ns better
     - every port within 0.01 ps
   * - ``sg13g2_buf_1`` on ``hclk`` and ``tck``
     - fast
     - output setups and input holds up to 0.036 ns better
     - every port within 0.01 ps
   * - ``sg13g2_buf_1`` on every input
     - slow
     - output setups up to 0.109 ns, input holds up to 0.105 ns and input
       setups up to 0.070 ns better
     - outputs within 0.01 ps, input setups up to 0.107 ns better, input holds
       worse
   * - ``sg13g2_buf_1`` on every input
     - fast
     - output setups up to 0.036 ns, input holds up to 0.035 ns and input
       setups up to 0.023 ns better
     - outputs within 0.01 ps, input setups up to 0.032 ns better, input holds
       worse

One path is not in the models of releases 1.2 to 1.4. The assertion of ``trstn`` reaches
the TAP's asynchronous resets, which no clock captures, and the constraints
bound it by ``set_max_delay`` alone (slack about 7 ns). A model has no arc for a
path that ends on no clock, so the chip must keep that bound on its own side.

Models over the data edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The models of release 1.5 in ``views/eco2/`` and those of the 12-bank part
(``make bank12-views`` into ``views/bank12/``) also follow the edge at the data
inputs. The models of releases 1.2 to 1.4 stay as released. The make calls of
each part set its sign-off configuration, and ``flow/handoff/views.mk`` builds
the data edge for every configuration except the three of those releases, so
``make handoff``, ``make eco1-handoff`` and ``make grade150-handoff`` write the
same models as before.

Every setup, hold, recovery and removal arc of an input is a table over two
edges, the clock pin's at the four clock points above and the data pin's
(``constrained_pin_transition``) at four data points. These are the edges that
``sg13g2_buf_4`` (the SDC's driver), ``sg13g2_buf_2`` and ``sg13g2_buf_1`` give
at the model's data pin, and an ideal edge at the transition limit of
0.667 ns. Each entry holds the derated netlist's figure with that clock point
on the clocks and that driver on every data input, so the table equals the
netlist at all 16 points. The input ports each drive one nearby buffer, so
their nets are small, and into so small a load ``sg13g2_buf_4`` and
``sg13g2_buf_2`` give almost the same edge. Where two data points lie within
0.1 ps of each other they share a flat stretch of the table at the larger
entry, which reads up to 0.5 ps worse than the netlist at the other point. The
clock-to-output and combinational arcs keep the SDC's driver on the inputs.

Here is the late setup arc of ``reg_hwdata[8]`` in ``func`` at the slow corner
of release 1.5 (ns), with a row for each clock edge and a column for each data
edge. The second column is the SDC's ``sg13g2_buf_4``, the first
``sg13g2_buf_2`` and the third ``sg13g2_buf_1``.

.. code-block:: text

   rise_constraint(clock_edge_data_check) {
     index_1("0.0955080, 0.1578080, 0.3000480, 0.6667000");
     index_2("0.0340630, 0.0354390, 0.0460350, 0.6667000");
     values("0.356631, 0.357821, 0.362758, 0.553537", \
            "0.328526, 0.329716, 0.334654, 0.525432", \
            "0.278459, 0.279648, 0.284587, 0.475365", \
            "0.185865, 0.187055, 0.191992, 0.382771");
   }

The timer cannot take a driving cell off a port again, so each data point other
than the SDC's own is timed in sessions of its own, one on the netlist and two
on the model tops for each mode and corner, and ``make -j`` runs them side by
side. A search from every input at every clock point takes the netlist about
3.5 minutes. The session reads instead the worst slack that the timer keeps at
each input pin, which is the figure of the port's arcs wherever every path from
the port ends on registers of one clock. It takes those ports from the figures
of the constraints' own point and searches the rest (``hresetn``, ``trstn``,
``pwr_good_sw``, ``iso_en`` and the ports that no path leaves in the mode).
On one session both ways gave the same port slacks and arc figures within 4 fs,
the resolution of the timer's stored slacks. A whole hand-off of release 1.5
takes about 25 minutes with ``make -j 4``, against about 20 for release 1.2,
whose models have no data edge (run record Hand-off models over the data
edge).

The release of ``trstn`` is timed as recovery and removal against ``tck`` at the
TAP's flops, with the TAP's budget, and the models carry these checks like
those of any other input, as setup and hold arcs against both edges of ``tck``,
tabled over both edges. Its assertion has no check in the constraints, so the
models carry no arc for it. With constraints that bound the assertion by a
``set_max_delay`` from ``trstn`` alone, as those of release 1.5 did, the models
also carry the assertion as a ``recovery_rising`` arc on the falling edge of
``trstn`` against ``tck``. The timer puts no check on the asserting edge at the
reset pins, so that arc takes the latest arrival of the falling edge at any
endpoint that the releasing edge reaches, from the netlist, against the bound.
It was 1.902 ns at the slow corner, 1.173 ns at the typical and 0.772 ns at the
fast corner with the SDC's driver, and the read-back gave the netlist's slack
(4.7493 ns in ``func`` at the slow corner).

Note that the removal of ``trstn`` needs a strong ``tck`` driver. With a
``sg13g2_buf_1`` on ``tck`` and the SDC's driver on ``trstn`` it reads
-0.100 ns at the slow corner and -0.038 ns at the fast corner, in every mode,
against +0.379 ns and +0.115 ns with the SDC's ``sg13g2_buf_4``. The models show
this, and the chip must drive ``tck`` at least as hard as a ``sg13g2_buf_2``
(+0.213 ns at the slow corner) or hold ``trstn`` longer after the ``tck`` edge.

Each model is read back at 32 points, the 20 of the clock edges and loads and
the 12 of the clock edges with each other data point on every data input. In
all nine pairs every port read within 0.5 ps of the netlist and never better,
except one input that is listed below. After a sign-off run of the same
layout, the worst slacks of the netlist must equal the sign-off's within 5 ps
as before. The self-test shortens a setup arc by 50 ps at one data point alone,
and the read-back names that arc and point. Where the constraints bound the
assertion, two more self-tests shorten the assertion arc by 50 ps and leave it
out.

``iso_en`` also reaches ``scan_out[4]`` to ``scan_out[6]`` through combinational
arcs, and those keep the SDC's driver. At another data point its setup reads
better than the netlist wherever such a path is its worst. That happens in
``func`` at the typical and fast corners and in ``shift`` at all three, by up
to 0.220 ns with an ideal 0.667 ns edge (``shift``, slow corner). The read-back
reports it as open on every run. The chip must therefore drive ``iso_en`` at
least as hard as a ``sg13g2_buf_4``, or count that much more margin on those
paths. Between the points the timer interpolates over both edges, and no probe
between the data points has been run.

Open items
----------

Release 1.9 is signed off by the part's record run (SIGNOFF PASS, 31 checks)
except at the zero-overflow target of the global route, which ends with 3,258
markers at the spots of release 1.7's floorplan, and the router clears them.
The review of its reset scheme (Design review, Resets and power inputs, release
1.9) left these open:

* A dip on ``pwr_good_sw`` with ``CTRL.close_sw`` at 0 closes, resets and
  reopens the switched banks by themselves, and a read of a word lost that way
  can answer OKAY with wrong data. Nothing but ``STATUS.sw_open`` shows it, so
  the power controller must follow the handshake.
* The analyzer reads the switched fail maps through the clamps after the
  March, and a close during the analysis turns a failing switched bank into
  tested and passed. ``sw_idle`` can rise during the analysis, so software
  should wait for ``STATUS.bist_done`` after a March before it sets
  ``CTRL.close_sw``.
* A March or apply accepted just before ``hresetn`` runs in the drain and
  writes words of every bank.
* ``test_mode`` falling soon after ``hresetn`` releases the drain reset until
  the 18th edge.
* A read served from the port's own buffer when its switched bank closes has
  no stated outcome.

The start window's register, held clear, is a mutant that the bench and no
proof catches (``make gated12-reset-mutants``). The drain reset's assertion
reaches the bank side through clear-to-Q arcs that no sign-off check times;
the bank requests are idle by then. No bench case reaches the 18-edge drain
under the test's claim. The items of earlier releases follow.

The whole sign-off of 23f3836 ended in SIGNOFF PASS. Its 30 checks passed, none
failed, and four had nothing to judge (frozen, levels, faults, and record, which
wrote the figures of the new layout). Its goals hold the layout margins of the
plan (Layout margins): setup +0.772 ns in ``func``, +0.882 ns in ``standby`` and
+4.050 ns in ``shift`` at the slow corner, against 0.375 ns, hold +0.069 ns at the
fast corner, against 0.05 ns, and 106.0 mW at the parallel March, against
110.8 mW. Every edge of the block is within the 0.75 ns limit of the
constraints. The project's checks that run after it on the final layout passed
too: the hand-off views against the sign-off's figures and GDS, the routed
insertion delay, the gate-level checks and the floorplan check, each with its
self-test catching its planted fault, and the region utilization report.

One target of the layout is missed. The global route should end with no
overflow marker, and it leaves 669, 290 in the neck between the upper macros of
columns A and B and 244 at the east end of street A0. That is always-on wiring
which must climb the channel east of column A to the logic band, and six
different changes to the floorplan and placement did not clear it (run record
Global-route overflow of the margin layout). The router clears the markers with
no violation. The item is listed in ``tb/pending``.

The later layouts miss targets of their own, each listed there as well. Release
1.3 keeps the 669 markers of release 1.2's layout. The 150 MHz layout, which
release 1.5 keeps, ends global route with 791 markers, most of them in the
channel between columns B and C and at the east ends of column A's streets (run
record 150 MHz speed grade), and the 12-bank layout of release 1.7 with 2,644,
most of them in the channel west of column A (run record 12-bank part, At 52%).
The clock-gated part of release 1.8 keeps that floorplan and ends with 2,664
at the same spots (run record Clock-gated 12-bank part). The router clears them
too.

Some margins are thin. The always-on rows stand at 64.4% at placement in the
150 MHz part, within a point of 65%, our estimate of where routing gets hard. In
the 12-bank part at 52% they are at 69.5% at placement and 75.7% on the final
layout, and its routes and guard bands, not that estimate, judge them. ECO 2 found that the nets of the spare groups that it took run
up to about 400 um, against the 150 um straight line that the 150 MHz part's
spare plan promised (run record ECO 2: the overrun interrupt from spare cells).
The 12-bank part places its groups as a set cover of a reach of 180 um along x
plus y instead, but a change there may still run past macros and may again have
to route the nets whose Metal2 covers the spares' input pins (Plan, 12-bank
part, Spare groups). Release 1.5's bench holds the 14-bank ``ID`` and March count,
so the 12-bank part's copy of the bench takes the 12-bank values in those two
checks.

Some things stay open outside the sign-off. Release 1.6 rebuilt the views of
every part under the constraints' checks of ``trstn``, so every model carries
the recovery and removal of ``trstn`` against ``tck``, while each layout stays
as released. The same rebuild corrected the hand-off SDC, which had restated
the bounds that ignore clock latency with the reference arrival on inputs too,
so that the earlier views read ``hresetn`` into the ``tck`` synchronizer up to
1.5 ns better than the constraints. The models of releases 1.2 to 1.4 do not
follow the edge at a data input, which they take from the SDC's
``sg13g2_buf_4`` (see Hand-off views). Those of release 1.5 and the 12-bank part
do, but the combinational arcs of ``iso_en`` keep the SDC's driver (see Models
over the data edge), and the removal of ``trstn`` fails with a ``sg13g2_buf_1``
on ``tck`` (-0.100 ns at the slow corner on release 1.5's layout) while it
passes with the constraints' ``sg13g2_buf_4``, so the chip must drive ``tck``
as strongly as that. The assertion of ``trstn`` has no check: it clears the TAP's
flops at any time, and where the output of ``u_trstn_hclk`` falls with it, the
``hclk`` flops that sample that output are not timed, since the timer does not
follow a clear to its flop's output. The read-back of the hand-off SDC compares
each port's worst path only, so a wrong bound on another path of the same port
would pass, which is how the restated input bounds went unseen. Of the 16
single-term mutants of the sub-word write's early read, applied by hand, the
bench catches 15. The last, with the closed-bank factor stuck at 1, does show
at the ports. Its early read of a bank that closed in the data phase takes the
bank from the DMA's read of that bank, whose ERROR then comes one edge late.
The proof from the reset refutes it, and a bench case of its own catches it on
the RTL (run record Early-read mutant with the closed-bank factor at 1). That
case is not part of the sign-off's bench.

The DRC of the whole sign-off of 23f3836 did not check density, and it took the
SRAM macros as black boxes. The chip's fill and density check must cover the
block. The crossings of ``iso_en`` and ``trstn`` are listed with a reason and
were not verified by the sign-off. Equivalence was checked with ``scan_en`` and
``test_mode`` at 0.
The sign-off has no capture mode (``test_mode`` 1, ``scan_en`` 0). Capture at
20 MHz rests on the functional timing at 7.5 ns, and the paths that ``test_mode``
switches are not timed in capture. No ATPG patterns are part of the hand-off.
In the clock-gated part a gated flop captures only when its enable is high,
and no ATPG run has been made with the gates. Its gating bench catches every
mutant that drops one term of a rule's enable, but four terms that only keep a
register exact survive it: ``bist_active_out`` in the broadcast's field gate,
whose fields are read only while their ungated valid bits are set, the
refusal and TAP-conflict terms of the command gate, and the saturation term of
the ECC counters. No bench case stops the transparent test at a failing word.

Sources of the figures
----------------------

All figures above come from one run of ``make signoff SIGNOFF_FLAGS=--record`` in
a clean checkout of commit ``23f3836``, which built the layout of release 1.2
from the RTL of release 1.1. Its DEF has the sha256 that the first line of the
generated tables gives. The figures of the hand-off views (Hand-off views) come
from the release run of 1.1 and, for the models over the clock edge, the
footprint and the transition limit, from the run record Hand-off models over the
clock edge. The footprint and the read-backs passed again on the new layout in
the same run of ``23f3836``. The release run of ``b438419`` (``make signoff
SIGNOFF_FLAGS=--release``) rebuilt the same DEF and GDS and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Command
     - Output
   * - Sign-off
     - ``signoff run signoff/sram_subsystem.toml`` on ``build/route/final``
     - ``build/signoff/sram_subsystem/report.json`` and the folders beside it
   * - Slacks of ``hresetn`` and the fuse link
     - The least value of the recovery, removal, setup and hold rows of
       ``timing/MODE/CORNER/sta.tsv`` in the sign-off folder whose start or end
       is the port, over the three modes
     - As the sign-off
   * - IR drop worst points
     - The drop item of each net in the ``ir`` check of ``report.json``
     - As the sign-off
   * - Routed insertion delay
     - ``make routed-insertion-delay``
     - ``build/route/final.insertion.rpt``
   * - Gate-level checks
     - ``make gate-checks GATE_DEF=build/route/final.def GATE_NETLIST=build/route/final.v``
     - ``build/checks/scan_chains.log`` and the check logs beside it
   * - Outline and pin tables
     - ``python3 scripts/pin_table.py build/route/final.def -o doc/pin_table.inc``
     - ``doc/pin_table.inc``
   * - Models over the clock edge, footprint
     - ``make -j 6 handoff`` on the layout of release 1.1, and probes of the
       models under other drivers outside ``make``
     - ``build/handoff/readback/`` (run record Hand-off models over the clock
       edge)
