Integration notes
=================

The SRAM subsystem (``sram_subsystem``) reaches the chip as one flat hard block
with its power grid, clock tree and constraints. The delivered part is release
1.10, the clock-gated 12-bank part. It holds 12 banks, 12 KB in all, behind two
AHB-Lite data ports (CPU and DMA) and an AHB-Lite register port, all on
``hclk``, and ``ID`` reads 0x4D420C02. Each data port decodes a 16 KB window, of
which bytes ``0x0000`` to ``0x2FFF`` are populated and the rest answers ERROR.
Banks 0 to 3 and all control logic are on ``VDD``. Banks 4 to 11 sit in a fenced
region over the east two thirds of the block on ``VDD_SW``, which a switch on
the board turns off in standby. The bus ports enter on the north edge, and the
TAP, fuse link, power control and scan ports on the west edge.

The ports and registers are specified in the Interface specification. Each
measured figure below names its run, and the runs are listed under Sources of the
figures at the end. Most come from the record run of 1.10.

Outline and pins
----------------

Coordinates here are from the south-west corner of the die, which is the origin
of the layout's DEF. The plan counts floorplan positions from the corner of the
core instead, which the first table gives. The tables are generated from the
final layout of the record run of 1.10.

.. include:: pin_table.inc

On the north edge the register port, the CPU port and the DMA port with
``hresetn`` follow each other from west to east in three stretches over the
always-on third, and ``hclk`` stands apart at the west edge of the switched
region. The north pins use Metal2 and Metal4, often a pin on each layer at the
same position. The west pins are all on Metal3, beside the logic band. Within a
stretch the order of the pins follows the placement, and the bits of one bus are
mixed with the other pins of their port. The LEF gives the position of each pin.
There are no pins on the south and east edges.

The block uses all layers from Metal1 to TopMetal1. Signals are routed on Metal2
to Metal5, and the grid has Metal1 rails, Metal5 stripes and TopMetal1 straps.
Chip wiring must therefore stay off Metal1 to TopMetal1 over the outline, except
where it reaches a pin at the edge. TopMetal2 is left to the chip, which uses it
for the straps that feed the block and may route over the block on it. In the
record run of 1.10 no signal net lies above Metal5, and the GDS has no shape on
TopMetal2. The band between the die edge and the core rows holds no cells, only
the wires to the pins.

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
whole block. The chip feeds the block from TopMetal2 straps that cross these, in
pairs centred at y = 288, 576 and 864 um (Plan, 12-bank part, Pins, supply taps
and grid). A tap is a TopVia2 where a chip strap crosses a block strap of the
same net, and the chip draws it, because the block has nothing above TopMetal1.
The block needs these taps:

.. list-table:: Supply taps (x, y in um on the die)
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

The sign-off takes the same points as ideal sources, and the IR drop below holds
only with a tap at each of them. The supply-tap check of the record run of 1.10
computed them again from the floorplan and found them equal.

.. list-table:: Load and static IR drop in the parallel March (record run of
   1.10, workload run at the typical corner, taps as ideal sources)
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Worst drop
     - Worst point (x, y in um)
   * - ``VDD``
     - 31.5 mW
     - 26 mA
     - 2.97 mV (0.25%)
     - 108.532, 143.148
   * - ``VDD_SW``
     - 50.4 mW
     - 42 mA
     - 3.63 mV (0.30%)
     - 778.151, 128.242
   * - ``VSS``
     - 81.9 mW
     - 68 mA
     - 4.84 mV (0.40%)
     - 143.555, 291.215

The current is the power over 1.2 V. The limit on each net is the specification's
2% at 1.25 times the peak power of the parallel March, which is 1.6% (19.2 mV).
It is counted from the taps down. Drops add, so the chip's grid from its pads to
the taps needs a separate share on top of this one.

The power script gives the block's power in the three workloads that the chip's
budget needs (record run of 1.10, final layout, typical corner). Its March
reads 0.25% below the sign-off's 81.89 mW.

.. list-table:: Power by workload (mW)
   :header-rows: 1

   * - Workload
     - Always on
     - Switched
     - Total
   * - Parallel March
     - 31.38
     - 50.31
     - 81.68
   * - Sustained CPU and DMA traffic
     - 6.12
     - 2.98
     - 9.10
   * - Idle standby, 2,000 cycles after the standby handshake, ``hclk`` running
     - 3.95
     - 0.09
     - 4.04

In idle standby the tree above the clock gates and the always-on trunk keep
running, and the clock network is 2.64 mW of the always-on 3.95 mW.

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

The final netlist of the record run of 1.10 has 124 clock gates
(``sg13g2_slgcp_1``), and the power script of that run counts 3,552 of the 3,854
flops behind a local gate. A unit's idle condition is folded into the enable of
each of its gates, and no gate drives another except the switched domain gate,
which drives the gates of the switched collars and broadcast stages (Plan,
Clock-gated 12-bank part). Scan and capture through the gates are described
under Test.

The specification caps the insertion delay of ``hclk`` at 3.0 ns at each flop and
macro clock pin at the slow corner.

.. list-table:: ``hclk`` insertion delay at the slow corner, routed and
   extracted (routed insertion delay of the record run of 1.10)
   :header-rows: 1

   * - Domain
     - Kind
     - Pins
     - Earliest (ns)
     - Latest (ns)
   * - Always on
     - Flops
     - 2,595
     - 1.062
     - 2.095
   * - Always on
     - SRAM clocks
     - 4
     - 1.233
     - 1.266
   * - Switched
     - Flops
     - 977
     - 1.336
     - 2.230
   * - Switched
     - SRAM clocks
     - 8
     - 1.348
     - 1.690

The SRAM clock pins are hung ahead of their collar flops on purpose (Plan,
Clock-gated 12-bank part). That covers the long input hold times of the macros
and gives the read access more of the cycle.

The port budgets count from the mean arrival of the clock at the port registers of
the block. To time the bus ports, the chip should balance the clock of the CPU and
the bus matrix to the mean ``hclk`` arrival below, at each corner. The hand-off
SDC of each mode and corner carries the arrival at its reference register as a
number.

.. list-table:: Mean clock arrival at the port registers (record run of 1.10)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Largest offset from the mean, slow (ns)
   * - ``hclk``
     - ``func``
     - 1.775
     - 1.137
     - 0.773
     - 0.303 (limit 0.5)
   * - ``hclk``
     - ``shift``
     - 1.775
     - 1.137
     - 0.773
     - 0.445 (limit 1.5)
   * - ``hclk``
     - ``standby``
     - 1.694
     - 1.091
     - 0.747
     - 0.383 (limit 0.5)
   * - ``tck``
     - all
     - 0.909
     - 0.574
     - 0.385
     - 0.434 (limit 1.5)

The outputs of the three ports come from registers, except ``hreadyout`` and
``hresp`` of the data ports, which pass one gate after their registers. The gate
lets a switched read that the port refuses late answer ERROR from C5 (see
Standby). Their slowest path starts at the CPU port's alive sample
(``u_cpu_port.alive_sample``) and leaves ``cpu_hreadyout`` +1.280 ns of output
setup slack in ``func`` and +1.195 ns in ``standby``, both at the slow corner
with the SDC's load of 10 fF (record run of 1.10). With 300 fF on the pin,
``cpu_hreadyout`` misses its budget by 0.130 ns (``standby``, slow corner) even
with the SDC's clock driver, and with a ``sg13g2_buf_1`` on the clocks all four
of these outputs miss it. Every output meets its budget at 100 fF with each of
the clock drivers under Models (read-back points of the record run of 1.10), so
the chip should load these four with 100 fF at most.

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
not completed. The port front-ends and the registers are held in reset from the
next edge. The block uses the first 18 cycles to retire the writes that it has
acknowledged and to restore a word under transparent test, and the last 4 to reset
the switched region. Memory contents are kept. A reset shorter than 18 cycles
resets only the front-ends and the registers, so the fuse load does not restart
(Interface specification, Resets). A port takes an address phase in the first cycle after release and
completes it when the fuse load ends.
The power inputs are synchronized again after each reset, so banks 4 to 11 open at
the seventh edge after release. Software should wait for ``STATUS.sw_open`` before
using them, because with a short fuse stream the load can end earlier, and a
transfer to those banks then answers ERROR.

``trstn`` resets the TAP to Test-Logic-Reset. Its release is safe only while
``tms`` is high, so that the controller stays in Test-Logic-Reset at the release
edge. The usual pull-up on an IEEE 1149.1 ``tms`` pin gives this. No TAP command
is ever replayed. A command in flight at ``hresetn`` is dropped without a report,
because ``hresetn`` clears ``IRQ_STATUS``. One that reaches ``hclk`` during
``trstn`` or just after it is dropped and sets ``IRQ_STATUS.cmd_dropped``.

The release of ``hresetn`` is timed like a synchronous input from the pin, at
every flop that it resets directly or through the block's own resets. In the
record run of 1.10 the least recovery slack is +1.329 ns (``func``, slow
corner), at a collar register on the drain reset, and the least removal slack
+0.273 ns (``standby``, fast corner), at a register of the redundancy analyzer
on the drain reset. The synchronous clear of the front-ends and registers has
+1.565 ns of setup (``func``, slow) and +0.367 ns of hold (``standby``, fast).
The four-state reset check on the final layout holds both resets for their
minimum lengths from an all-unknown start, once low from power-up and once
falling after the clocks have run. It passes both times, reads ``ID`` 0x4D420C02
and ``IDCODE`` 0x15A12001, and the control outputs stay known for 400 cycles
after the resets (gate-level checks of the record run of 1.10). The drain and
pulse cases pass on the RTL and on the final netlist, and the reset-domain check
finds no crossing out of a reset that asserts at any time and no release that
the timer does not follow, on the synthesis and the final netlist (run record
Resets and power inputs, release 1.9, and the record run of 1.10).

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
5. Software writes every word of banks 4 to 11 before reading it, because their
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

An early ``iso_en`` is safe. A read in flight to a switched bank answers ERROR,
or OKAY with the correct word if the port took the word before the close, but
never OKAY with wrong data, and a buffered write that can no longer retire is
dropped and sets ``IRQ_STATUS.write_lost``. Each port samples the region's alive
flag in one register at E4 and refuses a switched word late if that sample is 0.
A read that E4 accepted then answers ERROR with ``hreadyout`` low and ``hresp``
high in C5, done at E6, and a read-modify-write drops its merged write at E5 with
``write_lost``. The ECC event of a word refused this way is neither logged nor
counted (Interface specification, Standby).

The four-state isolation check on the final layout, with every ``VDD_SW`` net
unknown while ``iso_en`` is high, passes after a handshake entry and after an
early entry, each with both exit orders. None of the 2,877 always-on flops, 97
always-on clock gates and 115 output bits that it watches goes unknown, and
``sw_open`` rises at the seventh edge after each exit (gate-level checks of the
record run of 1.10).

Fuse bank
---------

The repair word of a bank and the fuse stream are specified in the Interface
specification (the table Repair word under Parallel March, and Fuse link). The
stream is a header with the signature ``0xA5`` and the number of bank words
(``0xA50C`` for all 12), followed by one repair word per bank in bank order.
Words move on ``hclk`` at each edge where ``fuse_valid`` and ``fuse_ready`` are
both high.

The fuse bank must meet these rules:

* It restarts its stream at the header after each ``hresetn``, and holds
  ``fuse_valid`` low while ``hresetn`` is low.
* It holds each word on ``fuse_data`` with ``fuse_valid`` high until the word is
  taken.
* It offers each word within 256 cycles of the previous one being taken (for the
  header, of ``fuse_ready`` rising). After that the loader ends the load by
  time-out.
* It sends a count of at most 12 and then that many words and no more, because a
  word handed over in the cycle after the last one is dropped. A stream written
  for 14 banks with a count of 13 or 14 ends the load with a bad header, and no
  bank gets repair.
* It meets the outside delay of 3.75 ns on ``fuse_data``, ``fuse_valid`` and
  ``fuse_ready``, which allows for the fuse bank being across the die.

With these delays the fuse link has at least +1.394 ns of setup slack
(``fuse_valid``, ``func``, slow corner) and +0.120 ns of hold slack
(``fuse_data``, ``standby``, fast corner) in the record run of 1.10.

An unprogrammed bank word (all zeros) means no repair, and a header with a count
of 0 ends the load at once without an error. The data ports hold ``hreadyout``
low until the load ends. A full stream is 13 words, so a load takes at least 15
cycles from the release of ``hresetn``, and at most about 13 x 256 = 3,328 cycles
(25.0 us). Without a fuse bank, ``fuse_valid`` must be tied low. The load then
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

All flops of the block except the spare flops are on eight scan chains. Both
clocks shift at 50 ns (20 MHz), and the project's scan-shift check runs them in
phase.

.. list-table:: Scan chains of the final layout (gate-level checks of the
   record run of 1.10)
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flops
   * - 0
     - always on
     - ``hclk``
     - 649
   * - 1
     - always on
     - ``hclk``
     - 649
   * - 2
     - always on
     - ``hclk``
     - 649
   * - 3
     - always on
     - ``hclk``
     - 648
   * - 4
     - switched, out through clamps
     - ``hclk``
     - 326
   * - 5
     - switched, out through clamps
     - ``hclk``
     - 326
   * - 6
     - switched, out through clamps
     - ``hclk``
     - 325
   * - 7
     - TAP, the first 8 flops on the falling edge
     - ``tck``
     - 282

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
scan-shift check (gate-level checks). In the ``shift`` mode of the record run
of 1.10 the setup slack is +3.020 ns at the slow corner, on a recovery path of
``trstn``, and the hold slack +0.111 ns at the fast corner.

Every clock gate takes ``scan_en`` as its test enable, except that each gate of
the register file takes ``scan_en`` or the synchronous clear. While ``scan_en``
is high every gate passes the clock, so the chains shift as the table gives. In
capture (``scan_en`` at 0) a gated flop takes a clock edge only when its functional
enable is high in that cycle, so a flop behind a closed gate keeps its shifted
value, except that with ``hresetn`` low every gate of the register file passes
the clock. An ATPG tool must model the gates from the netlist (the latch and the
AND of each ``sg13g2_slgcp_1``) and not assume that every flop captures. The
enables come from ordinary scan flops, so a pattern can open a gate by loading
its enable's source.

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
     - 192 bits, 16 for each of the 12 banks. Bit 0 of bank 0 leaves ``tdo``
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
afterwards. The March C- that the element registers hold from reset takes 2,584
cycles with idle ports, against the specification's 2,600 (record run of 1.10,
bench run workload).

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
3. Select ``REPAIR`` and shift out the 192 bits. They read as zeros until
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
test). In the record run of 1.10 the slowest read of the tested bank took 14
cycles under dense traffic (bench run transparent) and 22 cycles with both ports
writing bytes of the word being read (bench run ordering).

Spare cells
-----------

The layout holds 63 spare groups of 13 cells, 819 cells in all, for later
changes in the metal layers. Each spare group is one row of cells with their
inputs tied low and their outputs open, ready to be wired into a fix. The flop is
a scan flop with reset, on no chain and with its clock tied low, so a fix that
uses it must also take it to a clock net. Always-on groups are named
``spare_N_KIND`` and sit on ``VDD``. Switched groups are named
``u_switched.spare_N_KIND``, sit in the fence on ``VDD_SW`` and are elements of
``PD_SW`` in the hand-off UPF, so a fix must use a group of the supply of the
logic that it changes. The groups are placed as a set cover of a reach of 180 um
along x plus y (Plan, 12-bank part, Spare groups). At global placement in the
record run of 1.10 every logic cell is within 181 um in a straight line of a
group of its own domain, and within 198 um along x plus y. The distance does not
follow the routes around the macros, so a fix across a macro can need a longer
wire, and a fix may have to route again the nets whose Metal2 covers the spares'
input pins.

.. include:: spare_groups.inc

Hand-off views
--------------

``make gated12-handoff`` builds the views into ``build/gated12/handoff/`` from
the final routed database in ``build/gated12/route/`` and reads each of them back
in a fresh session of the timer (``sta``), the router (``openroad``) or KLayout.
Any read-back that finds a difference stops the build. The LEF and the Liberty
models are also committed in ``views/gated12/``, and the sign-off's ``rebuilt``
check compares the rebuilt files with them. In the record run of 1.10 every
read-back passed and the 19 committed files equalled the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/gated12/handoff/``
     - Read back
   * - GDS, the routed layout with the SRAM macros merged
     - ``sram_subsystem.gds``
     - KLayout: one top cell ``sram_subsystem`` whose outline equals the LEF's
       size and the DEF's die, the macro RM_IHPSG13_1P_256x48_c2_bm_bist with its
       geometry and 12 instances, no shape on TopMetal2, and the sha256 of the GDS
       that the sign-off's DRC and LVS read. The GDS carries no date stamp, so
       two builds of one layout give the same bytes
   * - LEF abstract
     - ``sram_subsystem.lef``
     - The router: size, signal pins by edge and layer, supply pins on the
       TopMetal1 straps under the taps, and on each signal pin the antenna gate
       area (inputs) or diffusion area (outputs, with any diode) of the layout.
       The footprint must equal the committed one (see below)
   * - Liberty models, an early and a late one for each mode and corner
     - ``sram_subsystem_MODE_CORNER_early.lib`` and ``_late.lib`` (18 files)
     - The timer, on a top that holds the block alone, with the hand-off SDC of
       the same mode and corner: setup and hold of every port, for a rising and a
       falling edge, against the netlist at every point of the tables (four
       clock edges, four data edges and five loads on the outputs)
   * - Netlist, without and with the physical cells and supply connections
     - ``sram_subsystem.v``, ``sram_subsystem.pg.v``
     - The timer links both
   * - SPEF of each corner
     - ``sram_subsystem_CORNER.spef``
     - With the netlist. The timer finds 717 drivers without parasitics, among
       them the open outputs of the spare cells
   * - SDC of each mode and corner, standing alone
     - ``sram_subsystem_MODE_CORNER.sdc`` (9 files)
     - On the netlist and SPEF: every port and the worst setup and hold equal the
       project's constraints on the layout within 5 ps. After a sign-off run, the
       worst slacks must equal the sign-off's within 5 ps (``make
       gated12-handoff-timing-signoff``). Each file must carry the transition
       limit of the constraints
   * - UPF
     - ``sram_subsystem.upf``
     - The router, command by command on the hand-off netlist: domains
       ``PD_AON`` and ``PD_SW``, supplies against the LEF's supply pins and the
       layout's connections, the power states and the isolation strategy, and
       the 125 clamps on the 125 outputs of the ``VDD_SW`` cells
   * - Repair word and fuse stream
     - Interface specification (Parallel March and Fuse link)
     -

Three inputs reach no cell, and their antenna gate area is 0. The LEF gives no
partial metal areas, so the chip's antenna check sees the gates and drivers behind
the pins but not the block's own wires.

The abstract must stay a drop-in for the outline, pins and supply straps that the
chip has planned for. ``flow/handoff/footprint.py`` reduces an abstract to its
footprint: the outline, then one line for each shape of each pin with the pin's
direction, use and layer, supply pins included. Antenna areas and obstructions
follow the layout and are left out. The committed footprint is
``tests/cases/footprint_12bank_release_1_7.txt``, generated from the 12-bank
LEF of commit ``3ce1910``, and ``make gated12-handoff`` stops on any line of the
new abstract that differs from it and lists each one. In the record run of 1.10
it found 313 pins, 318 pin shapes and no difference.

Every hand-off SDC carries the transition limit of the constraints,
``set_max_transition 0.75 [current_design]`` (under Electrical limits). It holds
every net of the block to 0.75 ns, the ports' nets included, and a chip that
times the block flat or on its own must keep the edges at the ports within it.
The read-backs refuse an SDC without it.

The netlist is flat, so the hand-off UPF names the elements of ``PD_SW`` one by
one: the 13,306 instances of the netlist that the layout powers from ``VDD_SW``
(record run of 1.10). The rest of it is the constraints' UPF as the layout was
built with it. The router's ``read_upf`` stops at ``create_power_domain
-include_scope`` (STA-0562), so the read-back gives it the file one command at a
time and lists the options that it does not hold (``-include_scope``, the
isolation supplies, and ``map_isolation_cell``, which it takes as
``use_interface_cell``). The UPF names both clamp cells, ``sg13g2_and2_1`` and
``sg13g2_and2_2``, because the layout gives the clamps of far readers the
stronger cell. The router has no model of power states, so the port states and
the state table are checked by name and count only.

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

Models
~~~~~~

The models hold the block's 5% on-chip variation. The timer writes its models
without derates, so each arc is moved onto the derated netlist by
``flow/handoff/liberty_model.py``. A setup or hold arc gains the slack that the
derates cost the port's worst path, and a clock-to-output table takes the
netlist's late or early arrival. One delay table can't give both, which is why
there are two files. The chip must therefore not derate the block's instance
again (``set_timing_derate -early 1.0`` and ``-late 1.0`` on it). The models hold
no clock uncertainty. The chip's SDC adds its own, and the block's sign-off
counts 0.225 ns for setup and 0.05 ns for hold.

The models follow the edge at the clock pin and at the data inputs. A weaker chip
driver on ``hclk`` or ``tck`` slows the edge at the block's clock port, which
delays the whole tree behind it. Every setup, hold, recovery and removal arc is
therefore a table over the transition at its clock pin and at its data pin
(``constrained_pin_transition``), and every clock-to-output arc a table over the
clock pin's transition and the output load. Each edge axis has four points.
Three are the edges that ``sg13g2_buf_4`` (the SDC's driver), ``sg13g2_buf_2``
and ``sg13g2_buf_1`` give at the model's pin, and the fourth is an ideal edge at
the constraints' transition limit of 0.75 ns.

.. list-table:: Rising edge at the ``hclk`` pin of the models (ns), record run
   of 1.10
   :header-rows: 1

   * - Clock driver
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_buf_4``, as in the SDC
     - 0.092
     - 0.060
     - 0.040
   * - ``sg13g2_buf_2``
     - 0.151
     - 0.100
     - 0.067
   * - ``sg13g2_buf_1``
     - 0.286
     - 0.190
     - 0.126
   * - None, ideal edge at the limit
     - 0.750
     - 0.750
     - 0.750

``tck`` has a larger pin capacitance than ``hclk`` (54 fF against 44 fF at the
slow corner), so each driver gives it a slower edge (0.107, 0.182 and 0.349 ns
at the slow corner). An arc on a falling clock edge is tabled over the falling
edges. The input ports each drive one nearby buffer, so their nets are small,
and into so small a load ``sg13g2_buf_4`` and ``sg13g2_buf_2`` give almost the
same edge. Where two data points lie within 0.1 ps of each other they share a
flat stretch of the table at the larger entry, which reads up to 0.5 ps worse
than the netlist at the other point. The load axis holds the writer's seven
loads and the five that are timed on the netlist, 0, 10, 30, 100 and 300 fF,
each plus the pin's own capacitance. At every timed point the table holds the
derated netlist's figure, which makes the model equal to the netlist there, and
the timer interpolates in between. Above 0.75 ns it extrapolates, but such an
edge already breaks the transition limit of the constraints. The clock-to-output
and combinational arcs keep the SDC's driver on the data inputs, and the clock
tree path arcs, which give the insertion delay for reports, keep single values
at the SDC's driver.

Here is the late setup arc of ``reg_hwdata[8]`` in ``func`` at the slow corner
(ns, record run of 1.10), with a row for each clock edge and a column for each
data edge, from the fastest edge to the limit. The SDC's driver gives that pin
0.036 ns.

.. code-block:: text

   rise_constraint(clock_edge_data_check) {
     index_1("0.0922930, 0.1511840, 0.2863740, 0.7500000");
     index_2("0.0346650, 0.0357320, 0.0472640, 0.7500000");
     values("0.589224, 0.590096, 0.595910, 0.793242", \
            "0.562786, 0.563659, 0.569473, 0.766804", \
            "0.515247, 0.516119, 0.521933, 0.719264", \
            "0.403877, 0.404749, 0.410563, 0.607894");
   }

Each point is timed on the netlist and on the writer's plain model with the
ports' drivers changed in turn. A changed output load is not always followed by
the timer, so each load keeps a session of its own, and the timer cannot take a
driving cell off a port again, so each data point other than the SDC's own is
timed in sessions of its own as well. Every session that writes or times a model
holds the libraries of its own corner only, and stops if it finds another. A
search from every input at every clock point would take the netlist minutes, so
a session reads instead the worst slack that the timer keeps at each input pin,
which is the figure of the port's arcs wherever every path from the port ends on
registers of one clock. It searches the rest (``hresetn``, ``trstn``,
``pwr_good_sw``, ``iso_en`` and the ports that no path leaves in the mode). On
one session both ways gave the same port slacks and arc figures within 4 fs, the
resolution of the timer's stored slacks (run record Hand-off models over the
data edge).

The read-back times each model on its own top at 32 points, the 20 of the four
clock edges with the outputs at each of the five loads and the 12 of the clock
edges with each other data point on every data input, and compares every port
with the netlist at the same point. A model may read better than the netlist by
0.1 ps at most, the rounding between its tables and the timer's interpolation of
them, and worse by 0.10 ns at most. In the record run of 1.10 all nine pairs
read within 0.6 ps of the netlist at every point and never better by as much as
0.1 ps, except ``iso_en``, which is listed below. After a sign-off run of the
same layout, the worst slacks of the netlist must equal the sign-off's within 5
ps. The self-test changes the setup arc of one input at the ideal clock edge
alone, and the read-back names that arc and point.

The chip may drive the clocks with ``sg13g2_buf_4`` or ``sg13g2_buf_2``, but
not with a slower edge. Over all modes, corners and data points, with the SDC's
load on the outputs, the netlist's least port slack is +0.090 ns with the SDC's
``sg13g2_buf_4`` on the clocks and +0.058 ns with a ``sg13g2_buf_2``. With a
``sg13g2_buf_1`` the same hold fails by 0.003 ns, and with an ideal edge at the
limit by 0.009 ns. All four are the hold of ``reg_hwdata[13]`` in ``standby`` at
the fast corner (read-back points of the record run of 1.10). The models carry
these figures. The removal of ``trstn`` holds with every driver on ``tck``,
+0.449 ns with an ideal edge at the limit at the fast corner against +0.549 ns
with the SDC's driver.

The release of ``trstn`` is timed as recovery and removal against ``tck`` at the
TAP's flops, with the TAP's budget, and the models carry these checks like
those of any other input, as setup and hold arcs against both edges of ``tck``,
tabled over both edges. Its assertion has no check in the constraints, so the
models carry no arc for it.

``iso_en`` also reaches ``scan_out[4]`` to ``scan_out[6]`` through combinational
arcs, and those keep the SDC's driver. At another data point its setup reads
better than the netlist wherever such a path is its worst. In the record run of
1.10 that happens in ``func`` and ``shift`` at all three corners, by up to
0.2085 ns with an ideal 0.75 ns edge on clock and data (slow corner). The
read-back reports it as open on every run. The chip must therefore drive
``iso_en`` at least as hard as a ``sg13g2_buf_4``, or count that much more
margin on those paths. Between the points the timer interpolates over both
edges, and no probe between the points has been run on this layout.

Open items
----------

Release 1.10 is signed off by its record run (SIGNOFF PASS, 31 checks, with
frozen, levels and record not applicable) except at the zero-overflow target of
the global route, which ends with 2,740 markers at the spots of the 12-bank
floorplan, most of them in the channel west of column A and at the east end of
column A by the boundary. The router clears them with no violation, and the item
is listed in ``tb/pending``. The always-on rows stand at 67.2% at placement and
75.9% on the final layout (floorplan check of the record run), above the plan's
estimate of 65% for where routing gets hard, and the routes and guard bands
judge them.

The review of the reset scheme (Design review, Resets and power inputs, release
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
proof catches (``make gated12-reset-mutants``, not part of the record run). The
drain reset's assertion reaches the bank side through clear-to-Q arcs that no
sign-off check times; the bank requests are idle by then. No bench case reaches
the 18-edge drain under the test's claim.

The assertion of ``trstn`` has no check either. It clears the TAP's flops at
any time, and where the output of ``u_trstn_hclk`` falls with it, the ``hclk``
flops that sample that output are not timed, since the timer does not follow a
clear to its flop's output. The read-back of the hand-off SDC compares each
port's worst path only, so a wrong bound on another path of the same port
would pass.

Of the 16 single-term mutants of the sub-word write's early read, applied by
hand to the RTL, the bench catches 15. The last, with the closed-bank factor
stuck at 1, does show at the ports. Its early read of a bank that closed in the
data phase takes the bank from the DMA's read of that bank, whose ERROR then
comes one edge late. The proof from the reset refutes it, and a bench case of
its own catches it on the RTL (run record Early-read mutant with the
closed-bank factor at 1). That case is not part of the sign-off's bench.

The DRC of the record run did not check density, and it took the SRAM macros
as black boxes. The chip's fill and density check must cover the block. The
crossings of ``iso_en`` and ``trstn`` are listed with a reason and were not
verified by the sign-off. Equivalence was checked with ``scan_en`` and
``test_mode`` at 0.

The sign-off has no capture mode (``test_mode`` 1, ``scan_en`` 0). Capture at
20 MHz rests on the functional timing at 7.5 ns, and the paths that ``test_mode``
switches are not timed in capture. No ATPG patterns are part of the hand-off,
and no ATPG run has been made with the clock gates. The release run's gating
bench caught 34 of the project's 36 gating mutants, among them a broadcast
field gate held open, which the bench finds by counting the stages' field
clocks while no March runs, and the other two were proved equivalent at their
module's outputs. Four terms that only keep a
register exact survive the bench: ``bist_active_out`` in the broadcast's field
gate, whose fields are read only while their ungated valid bits are set, the
refusal and TAP-conflict terms of the command gate, and the saturation term of
the ECC counters (run record Clock-gated 12-bank part). No bench case stops the
transparent test at a failing word.

The port's alive sample is a single flop, and a rising ``iso_en`` right at E4 can
leave it metastable. Its slowest path, to ``cpu_hreadyout``, leaves it 1.28 ns
to settle at the slow corner (``make gated12-isolation-paths`` on the layout of
release 1.10), and no failure rate is given, because the kit gives no resolution
constant for its flops (Design review, Alive check, release 1.10, A6). The
standby handshake keeps switched reads away from a rising ``iso_en``. The clamp
skew cases (``torn_word``, ``torn_merge``, ``alive_skew`` and
``late_refusal_reset``, which asserts ``hresetn`` in C4 or C5 of a read that the
port refuses late) force clamp outputs that only the RTL names, so they run on
the RTL alone.

Earlier parts
-------------

The project no longer delivers the 14-bank parts of releases 1.2 to 1.5, the
ungated 12-bank part of releases 1.6 and 1.7, or the clock-gated parts of
releases 1.8 and 1.9. The layouts, views and sign-off of the parts up to 1.8
rebuild with ``make signoff`` at ``ad3815d``, and those of release 1.9 at
``3d96bba``. These notes describe the parts up to 1.8 at ``ad3815d`` and
release 1.9 at ``7bb7319``, and Releases and the run record of each release
describe them too. Release 1.9 differs from 1.7 and 1.8 at the ports only in
Resets and Standby.

Release 1.10 keeps the outline, pins, supply taps, cell name and ``ID`` of
releases 1.7 to 1.9. At the ports it differs from 1.9 in the late refusal of a
switched word (see Standby), with ``hreadyout`` and ``hresp`` of the data ports
one gate after their registers (see Clocks), and in the timing of ECC events.
An event is logged and counted one edge later than in 1.9, at E5 without
contention, so ``ECC_LOG``, ``ECC_COUNT``, the event's ``IRQ_STATUS`` bit and
``reg_irq`` all change one edge later (Interface specification, Revisions).

Sources of the figures
----------------------

The figures above come from the record run of 1.10 unless the text names
another run. It built the clock-gated 12-bank part's layout from the sources of
``1e49d9d``, whose DEF has the sha256 that the first line of the generated
tables gives, with the steps below, and ran the sign-off with ``--record`` on
the working tree of ``2fd7fdc``, which wrote 17 figures to ``runs/signoff.csv``
(run record Alive check, release 1.10). The read-back of the hand-off views
against the sign-off (``make gated12-handoff-timing-signoff
gated12-handoff-gds-signoff``) was not part of that run. The release run of
1.10, one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
``7c835f1``, rebuilt the same DEF and GDS, matched all 19 recorded figures,
read the hand-off views back against its own sign-off and passed every own
check (run record Release 1.10).

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Command
     - Output
   * - Layout and hand-off views
     - ``make gated12-final gated12-gds`` and ``make -j 4 gated12-handoff``,
       from the part's sources (``make gated12-sources``)
     - ``build/gated12/route/`` and ``build/gated12/handoff/`` with its
       ``readback/`` logs
   * - Sign-off
     - ``signoff run signoff/sram_subsystem_12bank_gated.toml --record`` on
       ``build/gated12/route/final``
     - ``build/signoff/sram_subsystem_12bank_gated/report.json`` and the folders
       beside it
   * - Slacks of ``hresetn``, ``trstn`` and the fuse link
     - The least value of the recovery, removal, setup, hold, output setup and
       output hold rows of ``timing/MODE/CORNER/sta.tsv`` in the sign-off folder
       whose start or end is the port, over the three modes
     - As the sign-off
   * - IR drop, power by net, worst points
     - The drop item of each net in the ``ir`` check of ``report.json``, and
       ``ir/NET.log`` for the net's power
     - As the sign-off
   * - Mean clock arrival
     - The ``port_skew`` items of the ``clocks`` check of ``report.json``
     - As the sign-off
   * - Own checks: scan chains, isolation, reset, repair proof, routed insertion
       delay, floorplan, supply taps, power script, gating, drain and pulse
       cases, reset domains
     - ``make gated12-checks``, which runs ``make gated12-power`` among them
     - The make output, ``build/gated12/checks/`` and
       ``build/gated12/route/final.insertion.rpt``
   * - Clock gates
     - The ``sg13g2_slgcp_1`` instances of ``build/gated12/route/final.v``
     - As the layout
   * - Spare reach
     - The flow's spare report at global placement
     - ``build/gated12/flow/global_place.log``
   * - Port slacks under other drivers and loads
     - The read-back's points files of the netlist at each clock point, data
       point and load
     - ``build/gated12/handoff/readback/netlist_MODE.CORNER*.points``
   * - Outline, pin and spare tables
     - ``python3 scripts/pin_table.py build/gated12/route/final.def -o
       doc/pin_table.inc`` and ``python3 scripts/spare_table.py
       build/gated12/route/final.def doc/spare_groups.inc``
     - ``doc/pin_table.inc``, ``doc/spare_groups.inc``
