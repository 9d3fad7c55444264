SRAM subsystem plan
===================

The SRAM subsystem (``sram_subsystem``) is the 12 KB ECC-protected data RAM of the
microcontroller, built as one flat block in IHP SG13G2 at 133 MHz (``hclk``, 7.5 ns).
It holds ``NUM_BANKS`` banks (12, range 10 to 14). Each bank is one
RM_IHPSG13_1P_256x48_c2_bm_bist macro of 256 words, and each word uses 41 of the 48
columns for 32 data bits, a 7-bit SEC-DED code and two spare columns.

Two AHB-Lite ports (CPU and DMA) read and write the banks through a bank arbiter.
A March engine tests all banks in parallel, or one always-on bank at a time while
the CPU runs, and a repair unit steers failing columns onto the spares. The repair
words come from the chip's fuse bank at reset. The tests are controlled from an
AHB-Lite register port and from an IEEE 1149.1 TAP. Banks 0 to 3 and all control
logic sit on the always-on supply ``VDD``. Banks 4 and up and their collars sit on
``VDD_SW``, which the chip's power controller turns off in standby.

What is seen at the ports and registers is given in the Interface specification,
and is not repeated here.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``ahb_port`` (CPU and DMA)
     - VDD
     - Address and data phase registers, a one-entry posted write buffer, ECC
       encode, read-modify-write of byte and halfword writes, correction and
       syndrome logging on reads
   * - ``ecc_encode``, ``ecc_decode``
     - VDD
     - (39,32) Hsiao SEC-DED code with the check bits stored inverted in the
       pattern ``7'b0001111``
   * - ``bank_arbiter``
     - VDD
     - Picks CPU, DMA or the transparent test for each bank in each cycle and
       keeps the word locks
   * - ``bank_collar`` (one a bank)
     - the bank's
     - Port and test muxes in front of the macro, repair steering, the read
       register, the 41-bit compare and the sticky fail map
   * - ``sram_bank``
     - the bank's
     - Wrapper of the macro. The BIST port and ``A_BIST_EN`` are tied low,
       ``A_DLY`` high and bit masks 41 to 47 low
   * - ``march_engine``
     - VDD
     - Element store (March C- at reset), address and data background
       generators, the parallel March and the transparent test
   * - ``bist_pipe`` (one a macro column)
     - the column's
     - One register stage for the engine's broadcast, so all collars see the
       same latency
   * - ``redundancy_analyzer``
     - VDD
     - Assigns failing columns to the two spares of each bank and builds the
       repair words
   * - ``repair_registers``, ``fuse_loader``
     - VDD
     - Repair words in use, loaded from the fuse link after ``hresetn``
   * - ``jtag_tap``
     - VDD (``tck``)
     - TAP controller, instruction register and data registers, and the command
       crossing to ``hclk``
   * - ``reg_port``, ``control_registers``
     - VDD
     - Register slave, status, logs, interrupt and error injection
   * - ``reset_control``
     - VDD
     - Drain reset, switched reset, ``sw_open``, ``sw_idle``
   * - ``return_mux``
     - VDD_SW
     - Picks each port's read data and the fail-map readout among the switched
       banks, before the isolation boundary
   * - ``iso_clamp``, ``clock_gate``, ``sync_2ff``
     - any
     - Wrappers of the clamp (``sg13g2_and2_1``), the scan clock gate
       (``sg13g2_slgcp_1``) and the two-flop synchronizer

All switched cells are below the instance ``u_switched``. Each macro's instance
name contains ``g_bank[b]`` once, with ``b`` its bank number, so the floorplan
scripts and the testbench's SRAM model find a bank by query.

Read and write pipeline
-----------------------

Edge E0 ends the address phase, and edge En comes n cycles later. A read without
contention returns OKAY data in 5 cycles, which is the specification's limit.

.. list-table:: Read
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at
   * - C0
     - Address phase
     - E0, port address register
   * - C1
     - Bank arbitration, transport to the bank, collar mux, SRAM setup
     - E1, SRAM input
   * - C2
     - SRAM access
     - E2, collar read register (41 raw columns)
   * - C3
     - Repair steering, ``return_mux``, clamp, bank select, ECC syndrome
     - E3, port return register
   * - C4
     - Correction and response mux
     - E4, ``hrdata`` register
   * - C5
     - ``hreadyout`` high with OKAY
     - Master samples at E5

An uncorrectable word is known only once the syndrome is registered at E3, so a
read that ends in ERROR has its first ERROR cycle in C5 and completes at E6.
ERRORs that the address alone decides (an unpopulated bank, a bad size or
alignment, or a closed bank) start in C1.

A word write is posted. The port takes ``hwdata`` into its write buffer at E1 and
answers OKAY with no wait state if the buffer was free. The word is encoded in the
next cycle and retires to the bank in a later cycle that the bank has free. A read
of a word that the same port holds in its buffer is answered from the buffer.

A byte or halfword write needs the whole word to compute the code, so the port
reads the old word, merges and writes it back, and locks the word from the read
to the write-back.

.. list-table:: Writes without contention
   :header-rows: 1

   * - Cycle
     - Word write
     - Byte or halfword write
   * - C1
     - ``hwdata`` into the buffer at E1
     - ``hwdata`` into the buffer, read of the old word (SRAM at E1), word locked
   * - C2
     - Encode
     - SRAM access
   * - C3
     - Arbitration, SRAM write at E3
     - Return and syndrome
   * - C4
     -
     - Correction and merge (E4)
   * - C5
     -
     - Encode (E5)
   * - C6
     -
     - Write-back at E6, lock released

A read of the locked word by the same port takes the merged word, registered at
E4 of the write, straight into ``hrdata`` at the next edge. For a read whose address
phase follows the write (its E0 is E1 of the write), that edge is the read's E4, so
the read still takes 5 cycles. If the
old word is uncorrectable, the merged word is written back with check bits that
keep it uncorrectable, and the event is logged with ``IRQ_STATUS.rmw_poisoned``.
Otherwise a re-encode would hide the error behind a clean code.

Ordering
--------

The arbiter serves each bank in this order:

1. The transparent test's read-back and restore of an inverted word.
2. A buffered write that the other port is waiting for.
3. The CPU port, then the DMA port. The DMA port goes first after losing two
   arbitration cycles in a row.
4. The transparent test's other steps, in cycles that no port wants.

A port that waits on a lock does not count as wanting the bank, so it cannot hold
off the requester that will free the lock. A new access to a word in the other
port's write buffer waits until that write has retired, so acknowledged writes take
effect in the order of their acknowledgement. The outcomes seen at the ports, and
the bounds on waiting, are listed in the Interface specification (Requests that
meet).

These rules are the main hazard of the block, so two Murphi models check them
before the port RTL is written. ``bank_messages`` models the messages between the
two ports, their write buffers, the read-modify-write lock and the transparent test
on one bank with two words. ``bank_pipeline`` models the bank pipeline cycle by
cycle with the arbiter's tables and only the stalls and bypasses stated above.
Both check ownership, data, order and deadlock.

BIST and repair
---------------

A parallel March starts from ``BIST_CMD`` or the TAP. The engine first closes all
banks to the data ports with the same drain as standby entry: new transfers answer
ERROR, buffered writes retire and read-modify-writes finish. Without this, a DMA
write could be acknowledged and then overwritten by the March, or March data could
be returned as OKAY. The ports reopen when the March ends.

The engine then sends one operation a cycle to all open banks, with no gap between
elements. The operation leaves the engine register at T and passes the
``bist_pipe`` stage of its column at T+1. The SRAM samples it at T+2, the collar
registers the read data at T+3 and compares and captures at T+4, which is the
cycle after read data is registered, as the specification requires. The compare
therefore judges the operation sent two cycles before the one now in the pipe,
so the engine sends the expected data and the compare enable two cycles behind their
operation on a bus of their own, through the same pipe stage. No collar needs a
delay line.

March C- takes 10 operations on each of 256 words, 2,560 cycles. The drain takes at
most 12 cycles and the pipe 5 more, so ``bist_done`` comes within about 2,577 cycles
of the command, under the specification's 2,600.

The first March runs with repair steering off and tests all 41 columns. The
analyzer then reads the fail maps one bank at a time through the return path (the
switched maps would need 8 x 41 clamps in parallel), about 3 cycles a bank, and
builds one 16-bit repair word per bank in the fuse-word format. Software applies the
words with ``BIST_CMD[2]`` and runs the March again with ``CTRL.steer_en`` set to
test through the steering. The words are then programmed into the fuse bank, and
from the next ``hresetn`` on the loader reads them over the fuse link.

On a write, the collar copies each repaired logical column into its spare. On a
read, each logical column is taken from the physical column of the same number or
from a spare, a 3-to-1 choice in C3. The read register holds the raw 41 columns,
because the March compare and the transparent test work on raw columns.

The transparent test is a third requester of the arbiter on the C1 path, not a user
of the broadcast pipe. For each word of the chosen always-on bank it reads the
value, writes its complement, reads it back and restores the value. Its first read
takes a lock on the word and is granted only when no buffered write or
read-modify-write covers the word. The engine moves on only when a step is
granted.

Clocks, resets and modes
------------------------

``hclk`` clocks everything but the TAP. ``tck`` (20 MHz) is asynchronous to it.
A TAP command crosses to ``hclk`` by a toggle handshake through ``sync_2ff`` with
its data held. ``iso_en`` and ``pwr_good_sw`` are synchronized for the switched
reset and the status bits, while the clamps take ``iso_en`` directly.

``hresetn`` is asserted at any time and released by the chip in step with
``hclk``, as on any AHB slave, so it has an input delay and timed recovery and
removal. The port front-ends reset at once and stop taking transfers. Behind them,
the buffered writes retire and read-modify-writes and a transparent restore finish.
A drain reset then asserts 12 cycles after ``hresetn`` fell and resets everything
behind the front-ends, the switched domain included. Without the drain, a reset
during the transparent test could leave a word inverted, and an acknowledged write
in a buffer would be lost. The minimum ``hresetn`` of 16 cycles is these 12 plus the
4 cycles that the switched reset needs. The drain reset is released at the same
edge as ``hresetn``, and a port takes a transfer in the first cycle after.

Each side of the TAP handshake is reset by both ``hresetn`` and ``trstn``, each
synchronized into that side's clock, and a command in flight at either reset is
dropped and reported. The switched reset is held while the drain reset is asserted,
``pwr_good_sw`` is low or ``iso_en`` is high, and released 4 cycles after all are
good. In ``test_mode`` the derived resets follow ``hresetn``. The Interface
specification (Resets) gives each reset's effect and minimum length.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Set-up
   * - ``func``
     - ``hclk`` 7.5 ns, ``tck`` 50 ns
     - Everything timed
   * - ``standby``
     - as ``func``
     - ``iso_en`` at 1 and the switched clock gate off. Only always-on paths timed
   * - ``shift``
     - both at 50 ns
     - ``scan_en`` and ``test_mode`` at 1, ``iso_en`` at 0, SRAMs disabled

Power and isolation
-------------------

All signals that leave ``u_switched`` pass an ``iso_clamp`` on VDD, in a strip
on the always-on side of the boundary. There are 125 of them: 40 for each port's
return path (39 code bits and a live bit), 41 for the fail-map readout, one for
``sw_alive`` and three for the switched scan chains. A clamp passes while
``iso_en`` is low and either ``sw_open`` or ``test_mode`` is 1. ``sw_open`` is set a
cycle after the switched reset is released, and it clears at once when ``iso_en``
rises or ``pwr_good_sw`` falls. ``test_mode`` is in the term because ``sw_open`` is
itself a scan flop and would otherwise cut the switched chains during shift.

A closed clamp returns 0, and three measures keep a zero from passing for good
data:

* The check bits are stored inverted in the pattern ``7'b0001111``. An all-zero
  word then has a syndrome of weight 4, and because all columns of the Hsiao
  matrix have odd weight, it decodes as uncorrectable.
* Each port's return path carries a live bit that only a powered, open bank drives
  to 1. A BIST result of a bank that was not open for its whole March reads as not
  tested.
* ``sw_alive`` is a constant 1 from inside the switched region through its own
  clamp. The ports sample it with the word at E3 and again at E4, and they answer
  OKAY for a switched bank, or use the word in a read-modify-write, only if the
  live bit and both samples are 1.

The third measure is what makes an early ``iso_en`` or a drop of ``pwr_good_sw``
safe. The clamps do not close at the same instant, so a word in C3 can be torn.
For example, three cleared bits with the live bit still 1 can decode as a single
error and return wrong data with OKAY. If any data clamp closed before E3, the
``sw_alive`` clamp closes within the spread of the clamp enable, and the E4 sample
sees the 0. That holds if the spread, seen at the port registers, stays under one
cycle less setup (about 6.9 ns). The maximum delay that the constraints put on
``iso_en`` and ``pwr_good_sw`` as asynchronous inputs is therefore set at 5 ns to
all endpoints behind the clamps. Static timing does not check the rule itself,
and the zero-delay simulation closes all clamps together, so the bench shows the
rule but not the spread.

Standby entry is a handshake. Software sets ``CTRL.close_sw``, after which new
transfers to switched banks answer ERROR and the buffers and locks of those banks
drain. ``sw_idle`` then rises, and the power controller raises ``iso_en`` only
after that. A read still in flight when ``iso_en`` rises early answers ERROR, and a
buffered write that can no longer retire is dropped with ``IRQ_STATUS.write_lost``.
Exit and the required order at the chip are in the Integration notes.

The UPF has the domains ``PD_AON`` (``VDD``) and ``PD_SW`` (``VDD_SW``, all of
``u_switched``) and a common ``VSS``. The switch is on the board, so the block has
no switch cells. The clamps are ordinary cells of the netlist, and the UPF
describes them rather than inserting new ones.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core follows from the 52% starting utilization, counted as scan-inserted
standard cells plus macros over the core. The 12 macros take 12 x 596.48 x
118.78 = 850,199 um2. The cells are estimated at 450,000 um2 until the first
synthesis replaces the figure.

* Core area: (850,199 + 450,000) / 0.52 = 2,500,383 um2.
* At 2:1 the height is the square root of 2,500,383 / 2, which is 1,118.1 um. We
  round up to 296 rows of 3.78 um (1,118.88 um) and 4,659 sites of 0.48 um
  (2,236.32 um) for the width.
* Core: 2,236.32 x 1,118.88 um = 2,502,174 um2, at 51.96% utilization.
* Die: the core plus 20 um on each side for pin access, 2,276.32 x 1,158.88 um
  (2.64 mm2).

If ``NUM_BANKS`` changes after the first synthesis, the core is recomputed the same
way with the same aspect.

Regions
~~~~~~~

The switched region is the east two thirds of the core, a fenced region with a
separate grid. The boundary lies at 1,553 sites (745.44 um). Each macro has a 10 um
halo, which takes 14,705 um2 around it.

.. list-table:: Regions at the starting estimate
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (um2)
     - Macros (um2)
     - Rows left (um2)
     - Cells (um2)
     - Row utilization
   * - Always on
     - 745.44 x 1,118.88
     - 834,058
     - 4 (283,400)
     - 491,838
     - 290,000
     - 59.0%
   * - Switched
     - 1,490.88 x 1,118.88
     - 1,668,116
     - 8 (566,799)
     - 983,675
     - 160,000
     - 16.3%

The rows left are the region less its macros and halos, and row utilization is the
cells over those rows. Counting its macros, the always-on region is at 68.7%, well
over the block's 52%, because it holds four macros and all control logic beside
them. After the clock tree, hold buffers and repair (about 15% more cells) its rows
reach about 68%. A project script reports the row utilization of each region at
placement. If the always-on rows pass 65% at placement, we first cut always-on
logic, and then grow the die with its aspect kept and list the lower starting
utilization as open.

The switched rows stay nearly empty, because the two-thirds boundary is fixed by
the specification and the switched logic is small.

Macros
~~~~~~

The macros stand in three columns of four. Column A (banks 0 to 3) is always on,
and columns B (banks 4 to 7) and C (banks 8 to 11) are switched. The macro's signal
pins all lie on one long edge (the south edge in R0), so each column holds two
face-to-face pairs. The upper macro of a pair is placed R0 and faces down, the lower
one MX and faces up, and the two collars share the street between them. The streets
line up across the die, and the port buses and the engine's broadcast run east
along them.

.. list-table:: Stack of each column, from the south edge of the core
   :header-rows: 1

   * - Item
     - Height (um)
     - Top at (um)
   * - Halo
     - 10
     - 10
   * - Macro, MX (bank 3, 7, 11)
     - 118.78
     - 128.78
   * - Street
     - 120
     - 248.78
   * - Macro, R0 (bank 2, 6, 10)
     - 118.78
     - 367.56
   * - Two halos back to back
     - 20
     - 387.56
   * - Macro, MX (bank 1, 5, 9)
     - 118.78
     - 506.34
   * - Street
     - 120
     - 626.34
   * - Macro, R0 (bank 0, 4, 8)
     - 118.78
     - 745.12
   * - Halo
     - 10
     - 755.12

A street of 120 um leaves 100 um of rows between the halos, 59,650 um2 along a
macro. The switched estimate (160,000 um2, less about 28,000 um2 for the return mux
and two pipe stages) gives about 16,500 um2 a collar, so a street with two collars
starts near 55%.

.. list-table:: Columns (x of the macro's west edge)
   :header-rows: 1

   * - Column
     - x (um)
     - Gap to its west
   * - A
     - 40.00
     - Pipe stage of column A and the west ends of the streets
   * - B
     - 865.44
     - Return mux, pipe stage of column B. The strip of clamps lies on the
       always-on side, between x = 636.48 and 745.44
   * - C
     - 1,581.92
     - Pipe stage of column C

Column C ends at 2,178.40, 57.92 um from the east edge. Above the macros, the band
from 755 um to the north edge (364 um tall) holds the ports, arbiter, engine and
registers over the always-on region, beside their pins. The TAP, fuse loader and
reset control sit at the west end of that band, and the ports' return registers at
its south-east corner, next to the clamps.

With 10 or 11 banks, column C holds one pair, or a pair and one macro. With 13 or
14 the core grows as above, and the extra switched banks form a third pair at the
north end of column B or C, where the switched region has no logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or north to south
     - Count
   * - North, over the always-on region
     - ``reg_h*``, ``reg_irq``, ``cpu_h*``, ``dma_h*``, ``hresetn``, and ``hclk``
       at the boundary
     - 265
   * - West, beside the band
     - TAP, fuse link, ``iso_en``, ``pwr_good_sw``, ``sw_idle``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 45

The north pins are on Metal2 and Metal4 at an average pitch of 2.8 um (265 pins over
745 um), and the west pins on Metal3 at about 8 um (45 over 364 um). Signals use
Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 is left to the
chip.

Clock tree
----------

``hclk`` enters on the north edge at the boundary. From the root it splits into an
always-on tree on VDD buffers and a switched tree behind the domain clock gate
(enable ``sw_open``), which is placed inside the switched region at the centroid of
its sinks, with VDD_SW buffers after it. The farthest sink, a collar at the east
end of column C's south street, is about 2.4 mm of route from the pin. A stock tree
with buffers 50 to 200 um apart takes about 3.2 ns over that distance, which is
over the specification's 3.0 ns. So both trunks are built by script, with
``sg13g2_buf_16`` about every 0.7 mm on a double-width rule.

A trunk segment drives 0.7 mm of wire (about 0.15 pF) and the next buffer, which
takes 0.20 ns in the buffer and 0.01 ns in the wire at the slow corner. The local
clock gate drives at most about 30 fF (six flops and their wire), which keeps its
output slew under 150 ps at the typical corner.

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - Pin buffer and root
     - 0.2
   * - Trunk to the domain clock gate, up to 1.5 mm
     - 0.7
   * - Domain clock gate (``sg13g2_slgcp_1`` into one buffer)
     - 0.3
   * - Three levels of fanout 8 over the last 0.9 mm
     - 0.7
   * - Local clock gate
     - 0.3
   * - Total at a flop
     - 2.2

With the 5% late derate the total is 2.31 ns, 0.69 ns under the cap. The always-on
tree has no domain gate but a longer trunk, and it is balanced to the same figure.
The SRAM clock pins hang off the last buffer level without a local gate and are
scheduled 0.5 ns earlier than their collar flops. That gives the read access 0.5 ns
more and eases the SRAM input hold, at the cost of 0.5 ns in C1. A project script
reads the insertion delay at all flop and macro clock pins after each clock tree
run. ``tck`` reaches only the TAP at the west end of the band, through a small tree
of two buffer levels.

Timing budgets
--------------

The budgets below are estimates at the slow corner (1.08 V, 125 C) before
placement. They take the setup uncertainty of 225 ps and a 5% late derate on the
data path and on the parts of the two clock paths that are not common, which leaves
7.275 ns a cycle before derates. Cell delays are read from the ``sg13g2_stdcell``
slow Liberty view at 0.15 ns input slew and 10 fF (``sg13g2_sdfrbpq_1`` clock to Q
0.39 ns and setup 0.34 ns, ``sg13g2_mux2_1`` 0.25 ns, ``sg13g2_xor2_1`` 0.25 ns,
``sg13g2_and2_1`` 0.20 ns). A long wire with ``sg13g2_buf_4`` repeaters 0.5 mm apart
drives 0.1 pF a segment in 0.3 ns, so it is counted at 0.6 ns a mm.

Read stages
~~~~~~~~~~~

The SRAM access is 5.36 ns in the macro's slow Liberty view at 0.2 ns clock slew and
15 fF, a little over the datasheet's 5.32 ns. The SRAM's address and data setup are
negative, and the control pins need up to 0.40 ns (``A_MEN``, ``A_WEN``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Delay, derated (ns)
     - Available (ns)
     - Slack (ns)
   * - C1
     - Clock to Q 0.39, arbitration 1.0, 2.5 mm of wire 1.5, collar mux 0.25,
       fanout buffer 0.2, ``A_MEN`` setup 0.40
     - 3.93
     - 6.58 (7.275 less 0.5 for the early SRAM clock and 0.2 clock derate)
     - 2.65
   * - C2
     - SRAM access 5.36, wire 0.05, setup 0.34
     - 6.04
     - 7.72 (7.275 plus 0.5 early launch, less 0.06 clock derate)
     - 1.68
   * - C3
     - Clock to Q 0.39, steering 0.5, ``return_mux`` 0.75, 2.5 mm of wire 1.5,
       clamp 0.2, bank select 0.75, syndrome (four XOR levels) 1.0, setup 0.34
     - 5.70
     - 7.08 (7.275 less 0.2 clock derate, since the two trees part at the root)
     - 1.37
   * - C4
     - Clock to Q 0.39, correction 0.75, response mux 0.5, setup 0.34
     - 2.08
     - 7.22
     - 5.14

C3 is the tightest stage. In this floorplan its longest route, from the east end of
column C's south street to the return mux, the clamps and the port registers, is
about 2.1 mm, so the 2.5 mm in the table leaves room for detours.

SRAM hold
~~~~~~~~~

The macro's hold times are long. At 0.15 ns clock slew and 0.10 ns data slew the
slow Liberty view gives 1.04 ns on ``A_DIN`` and ``A_BM``, 0.89 ns on ``A_ADDR`` and
at most 0.46 ns on the controls. The fast view gives 0.40, 0.38 and 0.23 ns. The
data path from the launching flop must cover the hold time and the 50 ps hold
uncertainty, plus the clock derate (0.06 ns slow, 0.03 ns fast), less the early SRAM
clock and the flop's clock to Q (0.37 ns slow and 0.15 ns fast, early derated).

.. list-table:: Logic delay needed before the SRAM inputs
   :header-rows: 1

   * - Pin
     - Slow, SRAM clock 0.5 ns early
     - Slow, no early clock
     - Fast, SRAM clock about 0.2 ns early
   * - ``A_DIN``, ``A_BM``
     - 0.28 ns
     - 0.78 ns
     - 0.13 ns
   * - ``A_ADDR``
     - 0.13 ns
     - 0.63 ns
     - 0.11 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - none
     - 0.20 ns
     - none

With the early clock, the collar mux and at most one buffer cover the hold at both
corners. Without it, each data and address pin that logic drives would need a
delay cell of about 0.6 ns, which would also come out of C1.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not enter them. The output paths come straight from registers
in the band beside the pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside
     - Estimate, derated
   * - ``cpu_h*``, ``dma_h*``
     - 3.4 ns in and out
     - 3.875 ns
     - Output 0.71 ns (clock to Q, port buffer, wire). Input 2.14 ns (buffer,
       decode, setup)
   * - ``reg_h*``, ``reg_irq``
     - 3.0 ns
     - 4.275 ns
     - as above
   * - ``fuse_*``
     - 3.75 ns
     - 3.525 ns
     - Output 0.71 ns. Input into a register, 0.6 ns
   * - ``tdi``, ``tms``
     - 40% of ``tck`` (20 ns)
     - 29.775 ns
     - under 1 ns
   * - ``tdo``, ``tdo_en``
     - 40% of ``tck`` (20 ns)
     - 4.775 ns from the falling edge
     - 0.71 ns

``tdo`` changes on the falling edge of ``tck``, so its path has only the 5 ns from
that edge to the outside delay, less uncertainty.

Power grid and IR drop
----------------------

The grid has Metal1 rails along the rows, Metal5 stripes that cross the macros'
Metal4 supply pins, and TopMetal1 straps. The switched region has separate
``VDD_SW`` rails, stripes and straps, and ``VSS`` is common and joined in metal.
The supplies enter at the chip's TopMetal2 taps, which the sign-off takes as the
sources.

.. list-table:: Supply taps (planned centres, each on the nearest strap of its net)
   :header-rows: 1

   * - Net
     - Taps
     - Where (core x, y in um)
   * - ``VDD``
     - 5
     - Over the always-on region: (186, 280), (559, 280), (373, 560), (186, 839),
       (559, 839)
   * - ``VDD_SW``
     - 4
     - The centres of the quarters of the switched region: (1,118, 280),
       (1,864, 280), (1,118, 839), (1,864, 839)
   * - ``VSS``
     - 5
     - Across the die on the middle row: x = 224, 671, 1,118, 1,565, 2,013 at
       y = 560

The specification allows a static drop of 2% at 1.25 times the peak BIST power,
which is 1.6% at the power of the workload run, the parallel March itself. At
1.2 V that is 19.2 mV. Drops along a path add, so in a hierarchy the limit is
divided between the levels. This block's share is measured from its taps down,
and the chip's grid above the taps needs a separate share.

The macro's typical Liberty view gives 48.4 pJ for a write and 37.8 pJ for a read.
March C- has as many of each, so a macro takes about 5.75 mW at 133 MHz. The cells
are taken at about 20 mW until the workload's activity gives the figure. All of
these are estimates. The macro figures rest on its abstract power model, and the
cell figures on the area estimate.

.. list-table:: Estimated load in the March (typical corner, 1.2 V)
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Per tap
   * - ``VDD``
     - 4 macros 23 mW, cells about 14 mW
     - 31 mA
     - 6.2 mA
   * - ``VDD_SW``
     - 8 macros 46 mW, cells about 6 mW
     - 43 mA
     - 10.8 mA
   * - ``VSS``
     - about 89 mW
     - 74 mA
     - 14.8 mA

``VSS`` carries the most current per tap, so its straps set the grid pitch.

Scan
----

All flops are scan flops, and each clock gate is a ``clock_gate`` wrapper whose
test enable is ``scan_en``. There are 8 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
   * - 0 to 3
     - always on
     - ``hclk``
   * - 4 to 6
     - switched, out through clamps
     - ``hclk``
   * - 7
     - TAP
     - ``tck``

No chain crosses a clock or a supply, and none ends on the first stage of a
synchronizer. During shift the SRAMs are disabled, ``iso_en`` is held low and
``test_mode`` opens the clamps. Chains are balanced within each group, and their
lengths follow from synthesis.

Verification
------------

The Interface specification and a Python reference model come before the RTL. The
self-checking testbench is written from the specification, apart from the RTL, and
has these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - Parallel March C- on all banks with no fault. Prints ``FIGURE march_cycles``
       and gives the activity for power
   * - ``traffic``
     - Random CPU and DMA traffic, byte and halfword writes each followed by a read
       of the word, both ports writing one word back to back in both orders. Prints
       ``FIGURE uncontended_read_cycles``
   * - ``ecc``
     - Single and double errors through the injection registers, a byte write over a
       double error, the logs and interrupts
   * - ``transparent``
     - The transparent test under dense traffic to its bank, a CPU write to the
       tested word in each cycle of its sequence, the worst wait behind the lock
   * - ``standby``
     - Entry and exit in order, ``iso_en`` rising in each cycle C0 to C5 of a read
       and with a write buffered, ``write_lost``
   * - ``resets``
     - Each reset alone in mid-traffic and at its minimum length, both together,
       from a random start, in each cycle of a TAP command crossing, during the
       transparent test and with a write buffered, and an access in the first cycle
       after each
   * - ``tap``
     - IDCODE, BYPASS, commands from both sides, refused and dropped commands,
       the repair register
   * - ``fuse``
     - The stream with stalls, ``fuse_valid`` held low, a bad header, bad parity,
       and ``hresetn`` at each word
   * - ``repair``
     - Column faults injected into the SRAM model, detection, repair words, fuse
       load and a passing retest
   * - ``march_close``
     - CPU and DMA traffic around a parallel March. Transfers answer ERROR while it
       runs, and no acknowledged write is lost

The testbench's SRAM model is a behavioural model of the macro with column-fault
injection and no timing. The ``repair`` run on the final netlist is the repair
proof. ``make model`` runs the two Murphi models with rumur, outside CI, and each
counterexample becomes a case in one of the runs above.

The project's scripts cover the scan shift through all chains, the four-state
simulation with all ``VDD_SW`` nets unknown and ``iso_en`` asserted (no always-on
flop or output may go unknown), the four-state reset check, the insertion delay,
the region utilization, and the floorplan and scan rules in CI. At this stage none
of the runs, models or scripts has run.
