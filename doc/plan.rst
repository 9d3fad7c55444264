SRAM subsystem plan
===================

The SRAM subsystem (``sram_subsystem``) is the 14 KB ECC-protected data RAM of the
microcontroller, built as one flat block in IHP SG13G2 at 133 MHz (``hclk``, 7.5 ns).
It holds ``NUM_BANKS`` = 14 banks. Each bank is one RM_IHPSG13_1P_256x48_c2_bm_bist
macro of 256 words, and each word uses 41 of the 48 columns for 32 data bits, a
7-bit SEC-DED code and two spare columns.

Two AHB-Lite ports (CPU and DMA) read and write the banks through a bank arbiter.
A March engine tests all banks in parallel, or one always-on bank at a time while
the CPU runs, and a repair unit steers failing columns onto the spares. The repair
words come from the chip's fuse bank at reset. The tests are controlled from an
AHB-Lite register port and from an IEEE 1149.1 TAP. Banks 0 to 3 and all control
logic sit on the always-on supply ``VDD``. Banks 4 to 13 and their collars sit on
``VDD_SW``, which the chip's power controller turns off in standby.

The specification accepts 10 to 14 banks after trial synthesis, and we take the
count whose synthesized cell count comes nearest the estimate of 31,000 cells. The
first synthesis gave
23,269 cells at 12 banks and 26,248 at 14, about 1,490 cells a bank, so
``NUM_BANKS`` is 14 (run record Bank count from the first synthesis). Every figure
below is for 14 banks. The RTL and the floorplan scripts take the parameter, and
the scripts find the macros by query.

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
     - E4, ``hrdata`` register and the port's ``alive_sample``
   * - C5
     - ``hreadyout`` high with OKAY, unless ``alive_sample`` refuses a switched
       word
     - Master samples at E5, ECC event logged

An uncorrectable word is known only once the syndrome is registered at E3, so a
read that ends in ERROR has its first ERROR cycle in C5 and completes at E6. So
does a switched word whose alive sample at E4 is 0 (see Power and isolation).
ERRORs that the address alone decides (an unpopulated bank, a bad size or
alignment, or a closed bank) start in C1.

A word write is posted. The port takes ``hwdata`` into its write buffer at E1 and
answers OKAY with no wait state if the buffer was free. The word is encoded in the
next cycle, where the port also copies each repaired logical column of its bank
into the spare that holds it. It retires to the bank in a later cycle that the bank
has free. A read of a word that the same port holds in its buffer is answered from
the buffer.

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
the read still takes 5 cycles. If the old word is uncorrectable, the merged word is
written back with check bits that keep it uncorrectable, and the event is logged
with ``IRQ_STATUS.rmw_poisoned``. Otherwise a re-encode would hide the error behind
a clean code.

Ordering
--------

The arbiter serves each bank in this order:

1. The transparent test's inversion, read-back and restore of a word.
2. A buffer access (a retire or a read-modify-write read) that the other port is
   waiting for, the CPU's before the DMA's. It becomes urgent in the cycle after
   the other port starts to wait.
3. The CPU port, then the DMA port. The DMA port goes first after losing two
   arbitration cycles in a row to the CPU.
4. The transparent test's first read of a word, in cycles that no port wants.

Within a port, its own read goes ahead of its buffer, so a read of another bank
keeps its 5 cycles, and an urgent retire follows one cycle later. A port that waits
on a lock does not count as wanting the bank, so it cannot hold off the requester
that will free the lock. A new access to a word in the other port's write buffer
waits until that write has retired, so acknowledged writes take effect in the order
of their acknowledgement. A write to a word on which the other port has a read
waiting is held until that read is issued, so a stream of writes cannot starve the
read. When both ports acknowledge a write to one word at the same edge, the CPU's
retires first. The outcomes seen at the ports, and the bounds on waiting, are listed
in the Interface specification (Requests that meet).

These rules are the main hazard of the block, so two Murphi models check them
before the port RTL is written. ``bank_messages`` models the messages between the
two ports, their write buffers, the read-modify-write lock and the transparent test
on one bank with two words. ``bank_pipeline`` models the bank pipeline cycle by
cycle with the arbiter's tables and only the stalls and bypasses stated above.
Both check ownership, data, order and deadlock.

With every command on both ports the pipeline model took half an hour, which is
too long for ``make model``, so it runs in cases of under five minutes each. In
the first the CPU writes whole words only, while the DMA port reads and writes
words and bytes. In the second both ports read and write bytes and neither
writes whole words. This is the case of the longest read wait, and its invariant
holds a read's age to the bound of the tested bank in the interface
specification. Neither case has a CPU byte write meeting a DMA word write, which
the message model covers for order and data but not for timing. With the claim
of the bank each case still took about 40 million states, so each runs twice,
once with the test visiting only word 0 and once only word 1. A test that moves
from one word to the other is left out, and so are a stop of the test and the
drain at ``hresetn``. Both cases run once more without the test, for the bounds
of the other banks. The model judges a write in its address phase and in each
wait state, and raises ``hreadyout`` in the next cycle, as the port does.

BIST and repair
---------------

A parallel March starts from ``BIST_CMD`` or the TAP. The engine first closes all
banks to the data ports with the same drain as standby entry: new transfers answer
ERROR, buffered writes retire and read-modify-writes finish. Without this, a DMA
write could be acknowledged and then overwritten by the March, or March data could
be returned as OKAY. The ports reopen when the March ends, before the analysis.

The engine then sends one operation a cycle to all open banks, with no gap between
elements. The operation leaves the engine register at T and passes the
``bist_pipe`` stage of its column at T+1. The SRAM samples it at T+2, the collar
registers the read data at T+3 and compares and captures at T+4, which is the
cycle after read data is registered, as the specification requires. The compare
therefore judges the operation sent two cycles before the one now in the pipe,
so the engine sends the expected data and the compare enable two cycles behind their
operation on a bus of their own, through the same pipe stage. No collar needs a
delay line.

The first March runs with repair steering off and tests all 41 columns. When it
ends, the analyzer reads the fail maps one bank a cycle over a 41-bit readout that
passes the same clamps as the port returns (the switched maps in parallel would need
10 x 41 clamps). The select and the row are each registered once more, so the path
through the switched return mux and the clamps has a whole cycle. A two-stage
lowest-first search then builds one 16-bit repair word per bank in the fuse-word
format, so the analysis takes ``NUM_BANKS`` + 5 = 19 cycles. ``bist_busy`` covers
the March and the analysis, and ``bist_done`` is set when the analysis ends, so
every result can be read then. Software applies the words with ``BIST_CMD[2]`` and
runs the March again with ``CTRL.steer_en`` set to test through the steering. The
words are then programmed into the fuse bank, and from the next ``hresetn`` on the
loader reads them over the fuse link.

With idle ports, the time from the ``BIST_CMD`` write to ``bist_done`` is one cycle
for the write's data phase, one for the command register, one for the drain check,
2,560 for the 10 operations on each of 256 words, 3 for the pipe to the last
compare, 19 for the analysis and one for the flag. That is 2,586 cycles, as the
workload run measured, under the specification's 2,600. Each bank more or less
changes it by one cycle.

A port write carries the copies of its repaired columns from the port's encode
stage. A March write gets them in the collar, which copies each repaired logical
column into its spare while steering is on. On a read, each logical column is taken
from the physical column of the same number or from a spare, a 3-to-1 choice in
C3. The read register holds the raw 41 columns, because the March compare and the
transparent test work on raw columns.

The transparent test is a third requester of the arbiter on the C1 path, not a user
of the broadcast pipe. For each word of the chosen always-on bank it reads the
value, writes its complement, reads it back and restores the value. Its first read
takes a lock on the word and is granted only when no buffered write or
read-modify-write covers the word. The engine moves on only when a step is
granted.

The inversion, read-back and restore are all urgent. If the inversion waited for a
free cycle, it could wait behind the other port's traffic for as long as that
lasts, while a port that wants the locked word waits too. To bound what the urgent
steps take from the ports, the test pauses 13 cycles after each restore, so the
urgent steps of two words start at least 19 cycles apart. A port access, which
takes at most 17 cycles under port contention, then meets at most two groups of
three and loses at most 6 cycles. A word takes at least 19 cycles, and an idle bank
about 4,860 in all. A stop takes effect at the next word boundary, so no word is
left inverted.

Clocks, resets and modes
------------------------

``hclk`` clocks everything but the TAP. ``tck`` (20 MHz) is asynchronous to it.
A TAP command crosses to ``hclk`` by a toggle handshake through ``sync_2ff`` with
its data held. The command leaves on the falling edge of ``tck`` in Update-DR, and
the toggle, the TAP's refused flag and ``tdo`` are the TAP's only falling-edge
flops. ``iso_en`` and
``pwr_good_sw`` are synchronized for the switched reset and the status bits, while
the clamps and ``sw_open`` take them directly. A low ``pwr_good_sw`` or a high
``iso_en`` clears both synchronizers at once, with the same term that clears
``sw_open``, so a pulse of at least 1 ns, even one that no edge samples, restarts
the whole exit sequence. The drain reset clears them too, so both inputs read as unsafe
while it is asserted.

``hresetn`` is asserted at any time and released by the chip in step with
``hclk``, as on any AHB slave, so it has an input delay and timed recovery and
removal. Reset control takes it as data into a counter of the cycles that it has
been low, and derives every internal reset from that counter, so each one asserts
at an ``hclk`` edge. An assertion at any time is therefore seen by one flop, the
counter's first stage, and not by each register through paths of different delay.
Only the bus outputs of the three ports (``hreadyout``, ``hresp`` and ``hrdata``,
with the data ports' copy of the late refusal that gates ``hreadyout`` and
``hresp``) and ``reg_irq`` are cleared by ``hresetn`` itself, at once. They are
copies of registers that the logic reads in their place.

From the edge after the first one at which ``hresetn`` is low, the port
front-ends (each port's address phase, state, ``ready`` and ``resp`` registers),
the register port, the registers and the ``hclk`` side of the TAP are cleared
synchronously (``front_clear``), and the ports stop taking transfers. A port's
write buffer, with its read-modify-write and lock wait, and its read pipeline stand
behind the front-end on the drain reset. In
the cycle between, the counter's first stage (``front_reset``) already masks the
front-ends' requests to the banks, the buffers' allocation and the register file's
start, apply and injection outputs. So nothing that a front-end takes at that first
edge, from masters that may be resetting too, reaches the bank side. A write whose
data phase ends at that edge was cut by the reset. The port takes it into its buffer
and drops it at the next edge, and nothing of it reaches a bank. The clear is
synchronous so that every change it makes is launched at an edge and timed like any
other path. Through the flops' asynchronous pins it would reach the macros up to
2.9 ns after the next edge (Resets and power inputs, release 1.9, in the run
records). Behind the front-ends, the buffered writes retire and read-modify-writes
finish. A transparent test word that has been read is restored, and no new word
starts from the second edge. The drain reset asserts at the 18th edge and resets
everything behind the front-ends, the switched domain included. Without the drain,
a reset during the transparent test could leave a word inverted, and an
acknowledged write in a buffer would be lost.

The drain must outlast the longest work that was acknowledged before ``hresetn``
fell, which is the chain of the Interface specification's Worst read wait at its
earliest start. The test's claim of a bank stops the ports' byte writes from
reading their old word in the data phase, so both ports' byte writes of word X can
be acknowledged at edge T, where the claimed first read of X is granted and locks
it. ``hresetn`` can fall just after T:

.. list-table:: Longest drain, edges from the test's first read of X
   :header-rows: 1

   * - Edge
     - Event at the bank
   * - T
     - The test's first read of X, and both byte writes of X acknowledged
   * - T+3 to T+5
     - The test's inversion, read-back and restore
   * - T+6
     - The last cycle of the lock
   * - T+7
     - The CPU's read-modify-write reads X (writes acknowledged at one edge
       retire CPU first)
   * - T+12
     - The CPU's write-back
   * - T+13
     - The DMA's read-modify-write reads X
   * - T+18
     - The DMA's write-back, the 18th edge after ``hresetn`` fell

Without the claim, a byte write reads its old word in its data phase, so the test
cannot take that cycle, the writes are acknowledged at T+1 at the earliest and the
chain ends at the 17th edge. The drain reset therefore asserts after the 18th edge,
and the minimum ``hresetn`` of 22 cycles is these 18 plus 4 cycles in which the
drain reset and the switched reset are held.

The front-end clear is ``hresetn`` low with the counter's first stage high, and the
drain reset is ``hresetn`` or-ed with the inverted 18th stage. A stage rises only at
an edge, so each takes effect from an edge, and ``hresetn`` alone ends both. Their
release is therefore timed from the ``hresetn`` pin within its input budget, as
setup and hold at every front-end flop and as recovery and removal at every flop on
the drain reset, and a port takes a transfer in the first cycle after it. The
counter is cleared at the first edge that sees ``hresetn`` high.

Only ``hresetn`` clears the two toggles of the TAP handshake. The ``tck`` side
clears at once, through the asynchronous clear of a synchronizer whose release
waits for two ``tck`` edges, and the ``hclk`` side at the edge after the first one
that sees ``hresetn`` low, so neither reset can make the sides disagree and invent
or replay a command. A command dropped this way is not
reported, because ``hresetn`` clears ``IRQ_STATUS`` as well. ``trstn`` leaves the
toggles alone. Instead, the ``hclk`` side drops and reports every command that
arrives while the synchronized ``trstn`` is low or in the 3 cycles after its
release. A toggle leaves its synchronizer at most three edges after it was sent, so
this catches every command that was in flight at ``trstn``. The synchronized
``trstn`` is registered once more before the command logic reads it, because the
synchronizer's output falls at any time with ``trstn`` and several registers
decide on it. The switched reset is
held while the drain reset is asserted, ``pwr_good_sw`` is low or ``iso_en`` is
high, and released 4 cycles after all are good as seen through the synchronizers.
In ``test_mode`` the front-end, drain and switched resets and the clear of
``sw_open`` follow ``hresetn``. The Interface specification (Resets) gives each reset's effect
and minimum length.

``trstn`` is asserted at any time, and the clear acts on every TAP flop at once, so
its assertion has no check. Its release is timed like ``tms``. We take it to come
from the chip's test controller in step with ``tck``, within the TAP's 40% budget,
and check recovery and removal at every ``tck`` flop that it resets. A release at
any other time is still safe while ``tms`` is high, because the controller then
stays in Test-Logic-Reset and only the first stages of the synchronizers into
``tck`` can take a new value. On the ``hclk`` side ``trstn`` enters the reset
synchronizer ``u_trstn_hclk``, which is bounded like a crossing.

.. list-table:: Checks on ``trstn``
   :header-rows: 1

   * - Edge
     - Endpoints
     - Check
     - Bound
   * - Release
     - Reset pins of the TAP's ``tck`` flops, on both edges of ``tck``, and in
       ``test_mode`` also the link flops behind the reset multiplexer
     - Recovery and removal against ``tck``
     - Input delay 0 to 20 ns after the mean ``tck`` arrival
   * - Release
     - Reset pins of ``u_trstn_hclk``
     - Recovery only, with no removal, because the release is asynchronous to
       ``hclk``
     - One ``hclk`` period beyond the 20 ns, clock latency ignored
   * - Assertion
     - All of the above
     - None
     - None, the clear is asynchronous
   * - Assertion
     - The ``hclk`` flops that sample the output of ``u_trstn_hclk``, which
       falls with ``trstn`` (``flush_count``, ``cmd_valid``, ``cmd_dropped``)
     - None
     - None. The timer does not follow a clear to its flop's output, so this
       edge is not timed, and it stays listed open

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
rises, ``pwr_good_sw`` falls or the drain reset asserts. ``test_mode`` is in the
term because ``sw_open`` is itself a scan flop and would otherwise cut the switched
chains during shift. Only the clamps take ``sw_open``. The ports, the registers,
the March engine and the switched domain's clock gate take ``sw_open_q``, a
register with the same next state and no asynchronous clear, which falls at the
first edge after the close because the cleared synchronizers hold its next state
low. A port then drops a buffered write of a switched bank, and sets
``write_lost``, from that one register. The floorplan script finds exactly 125 clamps and no other
cell that takes a switched signal.

A closed clamp returns 0, and three measures keep a zero from passing for good
data:

* The check bits are stored inverted in the pattern ``7'b0001111``. An all-zero
  word then has a syndrome of weight 4, and because all columns of the Hsiao
  matrix have odd weight, it decodes as uncorrectable.
* Each port's return path carries a live bit that only a powered, open bank drives
  to 1. A BIST result of a bank that was not open for its whole March reads as not
  tested.
* ``sw_alive`` is a register in ``u_switched`` that is reset by the switched reset
  and reads 1 once the domain is out of reset. It leaves through its own clamp.
  Each port samples it in one register, ``alive_sample``, which nothing else in
  the block duplicates. The word and its live bit are taken at E3, E4 judges them,
  and a switched word that E4 accepted is used only if ``alive_sample``, taken at
  E4, is 1.

The third measure is what makes an early ``iso_en`` or a drop of ``pwr_good_sw``
safe. The clamps do not close at the same instant, so a word in C3 can be torn.
For example, three cleared bits with the live bit still 1 can decode as a single
error and return wrong data with OKAY. If any data clamp closed before E3, the
``sw_alive`` clamp closes within the spread of the clamp enable, and the E4 sample
sees the 0. That holds if the spread, seen at the port registers, stays under one
cycle less setup (about 6.9 ns). The constraints bound every path from
``iso_en`` and ``pwr_good_sw`` to one ``hclk`` period, and the spread can be no
larger than the longest of these paths. In the routed layout of release 1.10 the
longest path to a port's return registers takes 4.58 ns at the slow corner with
the 5% derate (to the CPU port's ``return_syndrome``, ``make
gated12-isolation-paths`` on the layout's slow parasitics), and the alive samples
are reached after 1.65 ns. The return registers' clock arrives up to 0.20 ns after
the samples' clock, so 2.1 ns of the 6.9 ns are left in hand. Static timing does
not check the spread itself, and a zero-delay simulation closes all clamps
together. The reset bench's cases ``torn_word``, ``torn_merge`` and
``alive_skew`` therefore force clamp outputs ahead of ``iso_en`` to show the rule
on a torn word, but no simulation shows the spread.

Every decision on the sample follows from the one register, because registers
that sample a changing input at the same edge can disagree. In C5 a low sample
turns the OKAY of a switched word that E4 accepted into the first ERROR cycle,
drops a merged write at E5 with ``write_lost``, and cancels the ECC event of every
switched word judged at E4, whatever its syndrome.
So that the read still completes in five cycles, ``hreadyout`` and ``hresp`` of the
data ports pass one gate after their registers, and ECC events leave the ports one
edge after their word is judged (E5 without contention). The reset-domain check
(``make gated12-reset-domains``) treats each clamp output as an asynchronous
source and fails if ``sw_alive`` reaches any register but the two samples.

The sample is a single flop, so it can go metastable when ``iso_en`` rises right
at E4 with a switched word at E4, which the standby handshake keeps out of
normal operation. Its slowest path, to ``cpu_hreadyout``, leaves it 1.28 ns to
settle at the slow corner in the layout of release 1.10 (same report). The kit
gives no resolution constant for its flops, so the plan states no failure rate.

Standby entry is a handshake. Software sets ``CTRL.close_sw``, after which new
transfers to switched banks answer ERROR and the buffers and locks of those banks
drain. ``sw_idle``, a register, then rises a cycle later, and the power controller
raises ``iso_en`` only after that. A read still in flight when ``iso_en`` rises
early answers ERROR, or OKAY with the correct word if the port checked it before
the close, and a buffered write that can no longer retire is dropped with
``IRQ_STATUS.write_lost``.
Exit and the required order at the chip are in the Integration notes.

The UPF has the domains ``PD_AON`` (``VDD``) and ``PD_SW`` (``VDD_SW``, all of
``u_switched``) and a common ``VSS``. The switch is on the board, so the block has
no switch cells. The clamps are ordinary cells of the netlist, and the UPF
describes them rather than inserting new ones.

Floorplan
---------

The figures in this section are those of the placement at 14 banks (run record
Placement at fourteen banks). The floorplan script derives them from the netlist
each time, so they follow ``NUM_BANKS``.

Die and core
~~~~~~~~~~~~

The core follows from the 52% starting utilization, counted as scan-inserted
standard cells plus macros over the core. The 14 macros take 14 x 596.48 x
118.78 = 991,899 um2. The first synthesis at 14 banks, with every flop counted as
its scan twin and every tied pin with a tie cell of its own, gives 491,474 um2 of
cells.

* Core area: (991,899 + 491,474) / 0.52 = 2,852,640 um2.
* At 2:1 the height is the square root of 2,852,640 / 2, which is 1,194.3 um. We
  take the nearest whole number of rows, 316 rows of 3.78 um (1,194.48 um), and
  4,975 sites of 0.48 um (2,388.00 um) for the width.
* Core: 2,388.00 x 1,194.48 um = 2,852,418 um2, at 52.0% utilization.
* Die: the core plus 42 sites (20.16 um) on the west and east sides and 5 rows
  (18.90 um) on the south and north sides for pin access, 2,428.32 x 1,232.28 um
  (2.99 mm2).

The netlist of the RTL of ``7058a7c`` gives 492,125 um2 of cells, which rounds the
core to 4,978 sites (2,389.44 um) at the same height and the die to 2,429.76 x
1,232.28 um (2.994 mm2). The column positions below are those of an earlier
floorplan of 4,973 sites (490,891 um2 of cells). The scripts place by query, so
each position moves by a few um with the core. Coordinates are from the
south-west corner of the core.

Regions
~~~~~~~

The switched region is the east two thirds of the core, a fenced region with a
separate grid. The boundary lies at 1,658 sites (795.84 um). The always-on rows stop
4.80 um short of it, so that the wells on ``VDD`` and on ``VDD_SW`` never meet. Each
macro has a 10 um halo, which takes 14,705 um2 around it.

.. list-table:: Regions at placement
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (um2)
     - Macros (um2)
     - Rows left (um2)
     - Cells (um2)
     - Row utilization
   * - Always on, with the clamp strip
     - 795.84 x 1,194.48
     - 950,615
     - 4 (283,400)
     - 592,824
     - 339,057
     - 57.2%
   * - Switched
     - 1,592.16 x 1,194.48
     - 1,901,803
     - 10 (708,499)
     - 1,022,826
     - 174,021
     - 17.0%

The rows left are the region less its macros, halos and the well gap, and row
utilization is the cells over those rows, as the project's region utilization script
reports them. Without the clamp strip the always-on rows are at 58.2%. Counting its
macros, the always-on region is at 65.5%, well over the block's 52%, because it
holds four macros and all control logic beside them. The always-on rows are under
65%, our estimate of where they become hard to route (design review R12), so the
14-bank part routes with room to spare.
With the columns as built now (see Macros), the region utilization script reads the
placed always-on rows at about 59.7% with the clamp strip and 60.8% without it,
still under the 65%. At 12 banks the trial placement had them at 68.0% (run record
Trial placement at twelve banks), because the smaller core left the always-on third
less room while most of the logic that the two extra banks add sits in the switched
collars. The clock tree and hold buffers still add cells. At 15% more cells, an
estimate, the rows would reach about 66%.

The switched rows stay nearly empty, because the two-thirds boundary is fixed by
the specification and the switched logic is small.

Macros
~~~~~~

The macros stand in three columns, and each switched column has its own
``bist_pipe`` stage. Column A (banks 0 to 3) is always on and stands 40 um in from
the west edge of the core. Column B (banks 10 to 13) is switched and stands next to
the boundary, and column C (banks 4 to 9), also switched, stands against the east
edge. The macro's signal pins all lie on one long edge (the south edge in R0), so
each column holds face-to-face pairs: three in column C and two in the others. The
upper macro of a pair is placed R0 and faces down, the lower one MX and faces up,
and the two collars share the street between them. Pairs stand back to back, halo to
halo. The upper macro's offset and the pair pitch are rounded up to whole rows, so a
street is 123.14 um and two halos back to back take 21.08 um. The streets line up
across the die, and the port buses and the engine's broadcast run east along them.

.. list-table:: Stack of each column, from the south edge of the core
   :header-rows: 1

   * - Item
     - Height (um)
     - Top at (um)
   * - Halo, rounded up to whole rows
     - 11.34
     - 11.34
   * - Macro, MX (bank 3, 9, 13)
     - 118.78
     - 130.12
   * - Street
     - 123.14
     - 253.26
   * - Macro, R0 (bank 2, 8, 12)
     - 118.78
     - 372.04
   * - Two halos back to back
     - 21.08
     - 393.12
   * - Macro, MX (bank 1, 7, 11)
     - 118.78
     - 511.90
   * - Street
     - 123.14
     - 635.04
   * - Macro, R0 (bank 0, 6, 10)
     - 118.78
     - 753.82
   * - Column C only: two halos back to back
     - 21.08
     - 774.90
   * - Column C only: macro, MX (bank 5)
     - 118.78
     - 893.68
   * - Column C only: street
     - 123.14
     - 1,016.82
   * - Column C only: macro, R0 (bank 4)
     - 118.78
     - 1,135.60
   * - Halo
     - 10
     - 763.82 (A and B), 1,145.60 (C)

A street leaves 103.14 um of rows between the halos, 61,521 um2 along a macro. The
switched cells at placement (174,021 um2) come to about 17,400 um2 a bank with its
share of the return mux and the pipe stages, so even if all of it sat in the
streets, a street with two collars would be about 57% full.

.. list-table:: Columns (x of the macro's west edge)
   :header-rows: 1

   * - Column
     - x (um)
     - Gap to its west
   * - A
     - 49.92
     - The halo and a channel of about 40 um to the west edge of the core
   * - B
     - 989.76
     - 193.92 um from the boundary
   * - C
     - 1,780.32
     - 194.08 um from column B

Columns B and C share the rest of the switched width in equal gaps, and column C
ends at 2,376.80 um, with only its halo to the east edge. The pipe stages of columns
B and C and the return mux are placed in the switched rows. Column A ends at 646.40
um, which leaves a channel of 149.44 um to the boundary. The clamps stand in a strip
10.08 um wide at its east end, against the well gap. Above column A, the band from
763.82 um to the north edge (430.66 um tall) holds most of the control logic beside
its pins: the registers, the TAP, the fuse loader and reset control. Placement puts
the ports and the arbiter in the channel beside the clamps and in the part of the
band above it, and spreads the engine and part of the TAP into the streets of column
A.

The order of the columns is set by routing. About 1,370 nets cross the row of
column A's upper pair, and the only vertical room at that height is in the
channels. With the six-macro column next to the boundary, its top pair walled off
the rows beside the logic band, and the switched return logic sat in the channel.
With the four-macro column there, that logic is placed above the macros and its
wires turn west. The change took global route from 5,230 markers to 2,717, and the
west channel of column A then took it to 1,331 (Grid, channels and routing to GDS,
Channels). The floorplan script finds each switched macro's column from the
``bist_pipe`` stage that reaches it and stands the shorter column next to the
boundary, so this holds for 10 to 13 banks too, and the core is recomputed the
same way.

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

The north pins are on Metal2 and Metal4 at an average pitch of 2.9 um (264 pins
over 756 um, with ``hclk`` apart at the boundary), and the west pins on Metal3 at
about 9 um (45 over 410 um). Signals use Metal1 to Metal5. The grid uses Metal5 and
TopMetal1, and TopMetal2 is left to the chip.

Routing
~~~~~~~

Detailed routing starts once global route is at or under 2,000 markers, not only
at zero overflow. The remaining markers sit in three small spots (the east end of
column A's lower street, the channel between the switched columns and the west
channel), and the router clears them. A trial at 1,331 markers closed in 37 s with
no router violation, and every routed run since has ended with none (Grid, channels
and routing to GDS, Channels). The figures move by thousands of markers with small
floorplan changes, so the floorplan is sensitive here.

Clock tree
----------

``hclk`` enters on the north edge at the boundary. From the root it splits into an
always-on tree on VDD buffers and a switched tree behind the domain clock gate
(enable ``sw_open_q``), which is placed inside the switched region at the centroid of
its sinks, with VDD_SW buffers after it. In the first placement the farthest sink,
the read register of the collar at the east end of column C's south street (now bank
9's), was about 2.4 mm of route from the pin. The centroid of the switched sinks
lies about 1.2 mm from the pin, and that sink 1.2 mm beyond it. The farthest
always-on sink is about 2.0 mm from the pin. A stock tree with buffers 50 to 200 um
apart takes about 3.2 ns over that distance, which is over the specification's 3.0
ns. So both trunks are built by script, with ``sg13g2_buf_16`` about every 0.7 mm on
a double-width rule.

A trunk segment drives 0.7 mm of wire (about 0.15 pF) and the next buffer, which
takes 0.20 ns in the buffer and 0.01 ns in the wire at the slow corner. The local
clock gate drives at most about 30 fF (six flops and their wire), which keeps its
output slew under 150 ps at the typical corner.

.. list-table:: Insertion delay at the slow corner (estimate)
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - Pin buffer and root
     - 0.2
   * - Trunk to the domain clock gate, about 1.2 mm
     - 0.6
   * - Domain clock gate (``sg13g2_slgcp_1`` into one buffer)
     - 0.3
   * - Three levels of fanout 8 over the last 1.2 mm
     - 0.8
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
run and on the routed layout. ``tck`` reaches only the TAP at the west end of the
band, through a small tree of two buffer levels.

The lead is a trade, not a requirement of its own. With the SRAM clock ``L``
ahead of the collar registers, the access stage C2 gains ``L`` and the input
stage C1 and the hold at the SRAM inputs lose and gain it in turn. So a macro
works with any lead between ``L - C2 slack`` and ``L + C1 slack``, and hold
repair covers the rest. ``scripts/sram_clock_budget.tcl`` measures each
macro's lead against the mean clock of the registers that take its read data,
and the three budgets, on sign-off's extraction. On the routed layout of
``e871359`` the leads are 0.46 to 0.83 ns, C2 has at least 1.01 ns to spare,
C1 at least 0.11 ns and the SRAM input hold at least 0.17 ns at the fast
corner. Every macro therefore lies inside its window, and the narrowest is
bank 11, where C1 leaves 0.11 ns (leads from -0.84 to 0.70 ns would do).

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

C3 is the tightest stage in this estimate. In the placed design its longest route,
from the east end of column C's south street to the return mux, the clamps and the
port registers, is about 2.1 mm, so the 2.5 mm in the table leaves room for
detours. At placement, with ideal clocks, the worst setup slack at the slow corner
in ``func`` is +1.08 ns with no failing endpoint, on the SRAM read into the read
register of bank 1 (C2), and the worst hold slack before the clock tree is
-0.40 ns at SRAM inputs (run record Placement at fourteen banks). The SRAM hold is
left to the early SRAM clock and hold repair after the tree.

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
in the band beside the pins, except ``hreadyout`` and ``hresp`` of the data ports,
which pass the late refusal's gate after their registers. In the layout of release
1.10 the slowest of them, ``cpu_hreadyout`` from the alive sample, leaves 1.28 ns
at the slow corner (``make gated12-isolation-paths``).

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

Layout margins
~~~~~~~~~~~~~~

The sign-off has no crosstalk analysis, and the chip's own clock reaches the
block with a skew of its own, so the layout keeps a guard band beyond the limits.
Setup must show at least 0.375 ns (5% of the period) in every mode at the slow
corner, with the same 5% derate and 225 ps of uncertainty, and hold at least
0.05 ns at the fast corner. The sign-off configuration holds both as goals, with
the power of the parallel March at most 5% above the 105.5 mW of release
1.1 (110.8 mW).

Every edge is held to 0.75 ns, a tenth of the period, by ``set_max_transition``
in the constraints. The kit allows far slower edges, but a weak gate at the end
of 100 fF of wire gives about 1.5 ns, and at a flop's input that adds about
0.4 ns to its setup time. The SRAM pins keep their own tighter limits.

Power grid and IR drop
----------------------

The grid has Metal1 rails along the rows, Metal5 stripes 1.0 um wide over the
whole core and TopMetal1 straps. The switched region has its own ``VDD_SW`` rails,
stripes and straps, and ``VSS`` is common. The positions in this section are die
coordinates, as the LEF and the sign-off give them.

The Metal5 stripes of a net repeat every 8 rows (30.24 um), closer than the 38.8 um
between a macro's supply pins, so every macro supply pin is crossed and takes a via
to a stripe. A stripe runs between two rails, with its centre 2.65 um above the
lower edge of its row. Every rail then meets each strap of its net through a via
stack of 6 cuts, one every 60 um along the row. A stripe laid over a rail would
take that rail's stacks, and the rail would reach the grid only once in each row
segment (Grid rework for IR drop). The stripe also stays clear of the macros' top
edges, which lie 1.59 um above a row edge.

The TopMetal1 straps of each net repeat every 60 um. ``VSS`` has one pattern over
the whole core, which runs on across the boundary without a gap, and the supply
straps lie halfway between its straps. ``VSS`` is also joined across the well gap
on every Metal1 rail and Metal5 stripe.

.. list-table:: TopMetal1 straps
   :header-rows: 1

   * - Net
     - Width (um)
     - Centres (x in um, every 60 um)
   * - ``VSS``
     - 8
     - 40.16 to 2,380.16
   * - ``VDD``
     - 5
     - 70.16 to 790.16
   * - ``VDD_SW``
     - 10
     - 850.16 to 2,350.16

The chip runs its TopMetal2 straps east to west over the block in three pairs,
centred a quarter, a half and three quarters of the way up the die (y = 308, 616
and 924 um). In each pair a supply strap lies 10 um below the centre line and a
``VSS`` strap 10 um above it, and both are 10 um wide. The supply strap carries
``VDD`` over the always-on third and ``VDD_SW`` over the switched part, and the
chip splits it above the well gap. The supplies enter at the crossings of these
straps with the block's TopMetal1 straps of the same net. Each tap is at the
crossing nearest its planned point, and the sign-off takes the taps as its sources.

.. list-table:: Supply taps
   :header-rows: 1

   * - Net
     - Taps
     - Planned point
     - Crossings (x, y in um)
   * - ``VDD``
     - 5
     - The centres of the quarters of the always-on region, on the south and north
       supply straps, and its centre on the middle one
     - (190.16, 298), (610.16, 298), (430.16, 606), (190.16, 914), (610.16, 914)
   * - ``VDD_SW``
     - 4
     - The centres of the quarters of the switched region, on the south and north
       supply straps
     - (1,210.16, 298), (1,990.16, 298), (1,210.16, 914), (1,990.16, 914)
   * - ``VSS``
     - 5
     - The middle of the always-on region and a point three quarters of the way
       across the switched region, on the south and north ``VSS`` straps, and the
       middle of the die on the middle one
     - (400.16, 318), (2,020.16, 318), (1,240.16, 626), (400.16, 934),
       (2,020.16, 934)

The taps follow from the outline alone. The always-on region runs from the west
edge of the core to the fence, the switched region is the fence, and a fraction
across a region is taken along x. Each chip strap lies on the block's TopMetal2
track nearest its place (tracks every 4 um from y = 2 um), which gives the heights
above for a die 1,232.28 um tall. A tap then goes to the strap of its net nearest
the planned point. For example, a quarter of the way across the always-on region
is x = 219.24 um, between ``VDD`` straps at 190.16 and 250.16 um, so the first
``VDD`` tap is at 190.16 um, 29.08 um away against 30.92 um. A planned point
halfway between two straps would have no nearest crossing and is refused.

``scripts/supply_points.py`` computes the taps in this way from a floorplan DEF and
prints them as the sign-off's lists. On the 14-bank floorplans of the 133 MHz and
150 MHz parts it gives exactly the taps above, and ``make supply-points`` holds
the taps file of the outline to its floorplan. The 12-bank part takes its taps from
its own floorplan by the same rule.

The specification allows a static drop of 2% at 1.25 times the peak BIST power,
which is 1.6% at the power of the workload run, the parallel March itself. At
1.2 V that is 19.2 mV. Drops along a path add, so in a hierarchy the limit is
divided between the levels. This block's share is measured from its taps down,
and the chip's grid above the taps needs a separate share.

The strap widths follow from the current per supply. The sign-off's power report
of the workload on the layout of the Second full sign-off gives the power of each
net in the March. The first estimate from the macro's Liberty view (48.4 pJ a
write, 37.8 pJ a read, about 5.75 mW a macro) came within 5% of it on ``VSS``.
Each tap feeds one strap.
In the worst case none of a tap's current spreads sideways through Metal5, half of
it runs each way along the strap, and it is drawn off evenly over the 308 um to the
next pair or the die edge. The drop at the far end is then I R L / (4 w), where I
is the tap's current, R is 0.021 ohm per square (TopMetal1, the kit's figure), L
is 308 um and w the strap width. We give the straps a quarter of the 19.2 mV,
which is 4.8 mV, and leave the rest to the stripes, rails and stacks.

.. list-table:: Load in the March and strap width (typical corner, 1.2 V)
   :header-rows: 1

   * - Net
     - Power (mW)
     - Current (mA)
     - Per tap (mA)
     - Least width for 4.8 mV (um)
     - Width (um)
   * - ``VDD``
     - 41.9
     - 34.9
     - 7.0
     - 2.4
     - 5
   * - ``VDD_SW``
     - 63.8
     - 53.2
     - 13.3
     - 4.5
     - 10
   * - ``VSS``
     - 105.7
     - 88.1
     - 17.6
     - 5.9
     - 8

``VSS`` is 8 um wide, so that its strap at 820.16 um still lies wholly inside the
fence, which starts at 816.0 um, and the pattern runs on without a gap. ``VDD_SW``
gets more than twice its least width, because TopMetal1 carries no signals and a
10 um strap holds 11 TopVia1 cuts at each stripe, where the current enters Metal5,
in place of 5. ``VDD`` keeps 5 um, twice its least width. The rail stacks have
6 cuts whatever the strap's width. Each carries only the current of 60 um of its
row, and narrow stacks leave Metal2 to Metal4 room for the vertical signal wires
under the straps.

No Metal5 is added over the switched macros. In the Second full sign-off their
supply pins were at most 3.9 mV (``VDD_SW``) and 6.5 mV (``VSS``) from the taps,
well inside the limit, and Metal5 is also a signal layer.

The sign-off's ir check on the layout of ``5fa8fa4`` with this grid reads the
drops below (Grid rework for IR drop). Global route on that layout ended at 1,324
markers.

.. list-table:: Static drop at the workload's power
   :header-rows: 1

   * - Net
     - Drop
     - Worst point (um)
   * - ``VDD``
     - 0.89% (10.7 mV)
     - (678.8, 354.9)
   * - ``VDD_SW``
     - 0.32% (3.8 mV)
     - (1,781.8, 673.3)
   * - ``VSS``
     - 0.50% (6.0 mV)
     - (678.5, 351.7)

Scan
----

All flops are scan flops, and each clock gate is a ``clock_gate`` wrapper whose
test enable is ``scan_en`` (in the register file ``scan_en`` or ``front_clear``).
There are 8 chains.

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

150 MHz speed grade
-------------------

The chip also takes a 150 MHz part of this block. It has the function of
release 1.3 (the RTL with the ECC log change of ECO 1), drops into the same
place as the 133 MHz part and is laid out afresh. The outline, the signal pins,
their order and the supply straps are those of release 1.2, and macros and logic
may move inside them. The switched fence stays the east two thirds, with the
same rails and clamps. The RTL does not change, so the five-cycle read holds as
before and every cycle is 6.667 ns.

The grade has its own mode constraints (``constraints/func_150.sdc`` and the
other two), which set the period and the port budgets and source the block's
constraints, and its own layout settings (``flow/config_150.tcl``) on top of the
common ones. ``make grade150-TARGET`` runs any flow target for the grade in
``build/grade150``.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner a cycle leaves 6.442 ns after 225 ps of setup uncertainty,
before the 5% derates. The layout keeps 5% of the period (0.333 ns) of setup in
hand in every mode, as the specification of the grade requires, and 0.05 ns of
hold at the fast corner. The delays are those of the 133 MHz budget (Timing
budgets, Read stages), since the logic of each stage is unchanged. The skew
column is the launch clock's arrival less the capture clock's, as release 1.2's
routed tree gave it, and it comes out of the stage's slack.

.. list-table:: Read stages at 6.667 ns, slow corner
   :header-rows: 1

   * - Stage
     - Delay, derated (ns)
     - Available (ns)
     - Skew against the stage (ns)
     - Slack (ns)
   * - C1
     - 3.93
     - 5.74 (6.442 less 0.5 for the early SRAM clock and 0.2 clock derate)
     - part of the 0.5 lead
     - 1.81
   * - C2
     - 5.98 (access 5.33 at the tree's clock edge and the read load, derated to
       5.60, wire 0.05, setup 0.34)
     - 6.88 (6.442 plus 0.5 early launch, less 0.06 clock derate)
     - part of the 0.5 lead
     - 0.90
   * - C3
     - 5.70
     - 6.24 (6.442 less 0.2 clock derate)
     - 0.35 (switched read register at 2.24 ns, port register at 1.89 ns)
     - 0.19
   * - C4
     - 2.08
     - 6.39
     - about 0
     - 4.31

With the skew of release 1.2's tree, C3 keeps 0.19 ns, under the guard band of
0.333 ns. Timed on that routed layout with the grade's constraints it misses by
0.062 ns, because a ``sg13g2_buf_1`` and a ``sg13g2_nand3_1`` drove the 2 mm of
return wire with 0.45 to 0.49 ns edges as well. The grade's own layout closes C3
in two ways. Repair for 6.667 ns sizes the return path's drivers up, and the
tree has to bring the port's E3 registers (``return_syndrome`` and the other
registers taken at E3) no earlier than the collar read registers that launch
into them. The run record of the grade gives both arrivals and the C3 slack on
the routed layout, and the sign-off's setup goal of 0.333 ns covers the stage.

Where C3 still misses, C4 can lend it time by a later clock at the E3 registers,
set as a latency on their leaf clock nets before timing repair. One buffer there
adds 0.16 to 0.39 ns at the slow corner, depending on its size and load, so the
lend is sized from the grade's own routed C4 slack less the guard band, and
hold repair runs after it. The E3 registers' arrival must also stay under the
3.0 ns cap. C4 runs from them through correction to ``hrdata``, to the error
counters and to the ECC log of release 1.3.

The early SRAM clock stays at 0.5 ns ahead of the collar registers. A macro
works with any lead between ``0.5 - (C2 slack - 0.333)`` and
``0.5 + (C1 slack - 0.333)``, with the guard band taken off both ends. At the
first global route of the grade (C1 +0.58 ns and C2 +0.67 ns at their worst
macros) that is 0.16 to 0.75 ns. The leads of each macro, and the C1, C2 and
hold slacks that they trade, are read by ``scripts/sram_clock_budget.tcl`` on the
routed layout, and the sign-off's setup and hold goals hold every macro inside
its window. Hold does not depend on the period, so the hold budget at the fast
corner is that of the 133 MHz part.

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Interface
     - Outside delay
     - Share of the period
     - Left inside, less uncertainty
   * - ``cpu_h*``, ``dma_h*``
     - 3.001 ns in and out
     - 45%
     - 3.441 ns
   * - ``reg_h*``, ``reg_irq``
     - 2.667 ns
     - 40%
     - 3.775 ns
   * - ``fuse_*``
     - 3.334 ns
     - 50%
     - 3.108 ns
   * - ``hresetn``, ``sw_idle``
     - 2.667 ns in every mode
     - 40%, the share that the chip gives them at 133 MHz (3.0 ns of 7.5 ns)
     - 3.775 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - 40% of the mode's ``hclk`` period
     - 40%, as on the TAP
     - 3.775 ns in ``func``, 29.775 ns in ``shift``
   * - ``scan_in[7]``, ``scan_out[7]`` (chain 7, on ``tck``), TAP
     - 40% of ``tck``
     - 40%
     - as for the 133 MHz part

Each budget is the share of 6.667 ns rounded up to the picosecond (3.001,
2.667 and 3.334 ns), so that it is never below the share that the limits give.
In ``shift`` the bus ports keep the grade's functional budgets (3.001, 2.667 and
3.334 ns). Every data edge is held to a tenth of the period, 0.667 ns.

Clock tree
~~~~~~~~~~

The tree is built as for the 133 MHz part, with the same trunks, switched clock
gate and macro leads, and the insertion delay cap of 3.0 ns does not change.
Release 1.3 reached 2.556 ns on its routed layout. The only change that the
budget above can call for is the lend to the E3 registers, which adds its delay
to their arrival. The grade's routed layout needed none.

Floorplan and congestion
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script reads the die size and every signal pin, with its layer
and shape, from release 1.2's abstract (``views/sram_subsystem.lef``). The core
keeps the margins of the 133 MHz part, so the core, the rows, the fence and the
grid come out as in release 1.2. Macro columns and the band are placed by the
same queries.

Release 1.2 ended global route with 669 markers, 290 of them in the channel
east of column A, where the always-on wiring climbs from the streets to the
logic band past the upper macros of columns A and B. The only vertical routing
layers, Metal2 and Metal4, are blocked over the macros, so every wire between the
streets and the band takes one of the channels beside them. The first layout of
the grade, with the floorplan of release 1.2 and spare groups up to 20 um from
the clamp and return strips, ended with 1,311 markers, 1,025 of them in that
channel. Two changes follow:

* Column B moves east, with 70% of the switched width beside the boundary
  (``boundary_gap_share`` 0.7, from 0.5). The channel east of column A then
  reaches from about 655 to 1,080 um at the height of the upper macros, and the
  channel between columns B and C narrows from 194 to about 116 um.
* No spare group stands within 60 um of the boundary on either side, where the
  clamps, the return strip and the wires to the band crowd the channel.

With both, global route of the grade's layout ends with 791 markers, 99 of them
in the channel east of column A. The rest moved to the places that the change
narrows or feeds: the channel between columns B and C (327) and the east ends of
column A's streets (139 and 148). The router clears them with no violation. The
run record of the grade has every trial.

Spare cells
~~~~~~~~~~~

The grade carries spare cells, so that a later fix can be made in the metal
layers alone. A group holds two ``sg13g2_inv_2``, a ``sg13g2_buf_2``, one each of
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2``,
``sg13g2_mux2_2`` and ``sg13g2_xor2_1``, and one scan flop with reset
(``sg13g2_sdfrbpq_1``), in one row, 49.44 um wide with its tie cells. The 21
inputs are held low by three ``sg13g2_tielo`` of at most eight loads each, the
library's fanout limit. The outputs are left open. The flop is on no scan chain
and not on the clock tree, its clock being tied low.

A later fix can only use a spare of its own supply, so each region gets its own
groups, and the count follows from the reach. Each region starts with its share
of 1% of the placed cells, in proportion to its logic (62% always on), which is
21 always-on and 13 switched groups. Release 1.2 placed 1.48 cells for each
netlist cell, which gives the placed count from the netlist. Groups are then
added to a region until every point of its rows is within 150 um of one in a
straight line. The switched rows are wide and thinly used, and their logic
gathers above column B and beside the boundary, so they need more groups than
their share of the logic. The first layout of the grade, with 34 groups in
proportion, had only about 80% of its logic within 150 um of a group.

``flow/spares.tcl`` places the groups in the floorplan stage, before the logic,
as fixed cells. It finds the rows of each region by query, leaves out a band of
60 um on both sides of the boundary, and picks sites among row points 20 um
apart: each new group goes to the point farthest from the groups so far, and
then each group moves, for a few rounds, to the middle of the box of the points
nearest to it. Switched groups stand in the fence on ``VDD_SW`` and are named
under ``u_switched``, so the power intent puts them in ``PD_SW``. After global
placement ``report_spare_reach`` gives, for each domain, the share of logic cells
within 150 um of a group of that domain, and the stage stops if a cell is more
than 170 um from one (150 um and the spacing of the row points). The distance is
taken between centres and does not follow the routes around the macros, so a
fix across a macro can need a longer wire.

On the grade's netlist this gives 24 always-on and 42 switched groups, 858
cells, about 2% of the placed cells. They take about 12,300 um2. The 24
always-on groups add about 4,500 um2 to the always-on rows, under one point of
row utilization at placement, which stays under the 65% of design review R12.
The integration notes list the groups and their positions.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power grows with the clock. Release 1.3 used 105.6 mW at the parallel March at
7.5 ns (its sign-off run, Release 1.3 record), so the grade should need about
119 mW at 6.667 ns, under its limit of 125 mW. The static drop grows in the same
ratio. Release 1.3's sign-off read 0.30%, 0.30% and 0.44% on ``VDD``,
``VDD_SW`` and ``VSS``, which gives about 0.34%, 0.34% and 0.50%, well within
1.6% at the workload's power. Both are estimates until the grade's sign-off run.

ECO 2 on the 150 MHz part
-------------------------

ECO 2 adds the overrun interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 9) and
sets ``ID[7:0]`` to 0x02 on the routed layout of release 1.4, in the metal
layers alone. No cell is added, removed, moved or resized, and every layer below
Metal1 stays as it is, so the change needs new masks from Metal1 up only. The
RTL change is a patch on top of ECO 1's (Interface specification, ECC log and
Revisions), and the layout change is built from the grade's spare groups.

Logic
~~~~~

The bit rises where ``ECC_LOG[30]`` rises. The log's bits are clocked by the
log's clock gate, so ``[30]`` can only change at an edge where the gate's enable
is high, and the set term is that enable, the next value of ``[30]`` (the D pin
of its flop) and the inverse of its present value. The other terms follow the
RTL of the other bits. The old read data of bit 9 is 0 for words 3 and 4, and
that of bits 0 and 1 is 1 and 0 for word 0, so an exclusive OR gives the new
values with one gate each.

.. list-table:: Gates of ECO 2 and their group
   :header-rows: 1

   * - Group role
     - Spare
     - Function
   * - rise
     - ``nand2``, ``nor2``
     - set = ~Q30 & enable & D30, as nor2(Q30, nand2(enable, D30))
   * - overrun
     - ``and2``, ``or2``, flop
     - next = set | (bit & keep), the status bit
   * - enable
     - ``nand2``
     - keep = ~(write of ``IRQ_STATUS`` & data bit 9)
   * - enable
     - ``mux2``, flop
     - the enable bit, loaded by a write of ``IRQ_ENABLE``
   * - enable
     - ``and2``
     - request = status bit & enable bit
   * - interrupt
     - ``or2``
     - next ``reg_irq`` = old next value | request
   * - select
     - ``and2``, ``mux2``
     - word 3 ? status bit : word 4 & enable bit
   * - select
     - ``buf``
     - a copy of the word 0 decode for the read data
   * - interrupt
     - ``xor2``
     - read bit 9 = old bit 9 ^ the select
   * - revision
     - ``xor2``, ``or2``
     - read bit 0 = old bit 0 ^ word 0, read bit 1 = old bit 1 | word 0

Synthesis leaves the register port's decodes (words 0, 3 and 4, and the write
strobes of words 3 and 4) as anonymous nets, so the patch finds them by
function. ``scripts/eco2_nets.py`` simulates the start netlist from the cells'
Liberty functions with random register states and takes each net that equals
the wanted function on all 4,096 patterns. The equivalence check of the
sign-off then proves the patched netlist against the patched RTL.

Spare groups and reach
~~~~~~~~~~~~~~~~~~~~~~

Each role takes the nearest free always-on group to the centre of the cells
that it joins: the log's bit 30 and clock gate for the rise role, the register
port's decoders for the select role, the status bits, the enable bits, the
``reg_irq`` flop and read bit 9, and read bits 0 and 1. The rise and select
roles stand by the nets that they tap, because the log's gates and the decoders
are too weak to drive a long wire to another group. A group of the switched domain is never taken for always-on logic,
and the patch stops if a role's cells stand in both domains. Where a function
has several equal nets, the one whose driver is nearest to the group is taken,
and a net at the fanout limit of eight is passed over.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

Every leaf net of the always-on tree already drives eight sinks, the library's
fanout limit, so the new flops cannot join a leaf. Each flop takes its group's
``sg13g2_buf_2`` as a leaf of its own, on the branch net that feeds the leaf
buffers of its neighbouring register bits. The flop then sits at the same depth
of the tree as those bits, one leaf buffer below the branch, and ``irq_status``
and ``irq_enable`` stay on the ungated clock as the RTL has them. Reset and scan
enable come from the nearest nets of the register block's flops that have room
for one more load.

Each new flop goes at the end of the always-on ``hclk`` scan chain whose last
flop is nearest. It takes its scan input from that flop, and its output goes
through the group's two inverters to the first cell of the chain's way out, so
the chain grows by one and keeps its polarity. The inverters drive the long wire
back, which keeps its load off the flop's output.

Routing and closure
~~~~~~~~~~~~~~~~~~~

Only the changed nets are routed: the spares' inputs and outputs, the tie nets
that lose a pin, and the nets that gain or lose a load (the taps, the clock
branches, reset, scan enable and the chain ends). They are routed in Metal1 to
Metal5 while every other wire stays where it is. Hold and slew are mended with
the spare buffers and inverter pairs of the groups or with wire, never with a
new cell. The patch stops, before anything is written, on a cell added, removed,
moved or resized, on a touched fill cell, and on a spare of the other supply.
The sign-off's frozen check compares the final layout with the grade's
(placement and base layers included), and an XOR of the two GDS files lists the
layers that changed, which are the masks of the revision.

12-bank part
------------

The chip's data RAM plan is 12 KB, so the block also comes as a 12-bank part:
banks 0 to 3 on ``VDD`` and banks 4 to 11 on ``VDD_SW``, with the function of
release 1.5 (the RTL with the patches of ECO 1 and ECO 2) and the 133 MHz
constraints. ``make bank12-sources`` copies the sources with both patches and
sets ``NUM_BANKS`` to 12 in the copy's top, so that synthesis, the testbench,
equivalence and the mutants all see the same part. ``ID`` then reads
0x4D420C02. ``make bank12-TARGET`` runs any flow target in ``build/bank12``
with the part's settings (``flow/config_bank12.tcl``) on top of the common ones.
The floorplan, pin, grid, clock and spare scripts are those of the 14-bank
parts and find every object by query.

The bank count reaches little of the logic. Each switched column has four
collars behind its ``bist_pipe`` stage, where the 14-bank part has six and four,
the analyzer and the repair registers hold 12 words, and the fuse stream has 13
words. The always-on logic is nearly that of the 14-bank part, while the macros
and the core shrink, and that sets the floorplan.

Die and core
~~~~~~~~~~~~

The 12-bank netlist has 23,702 cells. Counted with every flop as its scan
twin and a tie cell for every tied pin, they take 442,091 um2, and the 12
macros take 850,199 um2. At the 52% starting utilization the core is
2,228.64 x 1,115.10 um (295 rows of 4,643 sites) and the die 2,268.96 x
1,152.90 um, 2.616 mm2. The boundary lies a third of the way across, 743.04 um
from the core's west edge.

The always-on third is then 743 x 1,115 um, only 147 um wider than a macro, and
it holds four macros beside nearly all of the 14-bank part's always-on logic.
Its rows outside the clamp strip come to 488,514 um2 with the arrangement
below, against 339,460 um2 of always-on cells there at placement, spares
included, so they are 69.5% full, or 69.0% counting the clamp strip's rows and
clamps. That is over the 65% at which we
expected routing to get hard (design review R12), and the first release of the
part grew its core to 49% on that estimate alone. The specification's 52%
stands, so the 12-bank part is judged by its global and detailed routes and by
the guard bands instead. The die grows only if three different floorplans at
52%, each routed to the end, miss a clean route or the guard bands. The
floorplan below was the second one routed at 52%, and it closed.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

Every column is turned over compared with the 14-bank parts. The top macro is
mirrored to face north, so its collar stands in the logic band among the ports
and the engine. The two middle macros face each other across a street, and the
lowest faces a half street along the south edge. Pairs stand back to back,
9.74 um apart, so that their one-row back halos leave 2.18 um between them.
Turned over, only three collars of a column send their
read words, fail maps and repair words past a macro to the band, where the
14-bank arrangement sends all four.

Column A stands against the well gap at the boundary, and the always-on channel,
134 um wide, lies to its west. The clamp strip runs along the boundary only above
and below column A and beside its streets, where the crossings arrive. Beside the
macros no signal crosses, and the strip there would only take 10 um from the
channel. The wires from column A's streets therefore leave by the west ends of
the streets and rise in the channel, and the east ends open on the boundary,
where the port buses cross to the switched streets.

A macro keeps its 10 um halo on the pin edge alone. The back and the sides need
no room for pins, so their halo is one row (3.78 um). Column C stands against the
east edge. Column B takes 65% of the switched width that the two columns leave,
so the channel between the boundary and B is about 184 um and the one between B
and C about 93 um. The switched read words of B's streets rise in the wider
channel, while the narrow one carries little, since column C's streets send
their words west along the streets.

.. list-table:: Floorplan of the 12-bank part
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,228.64 x 1,115.10 um, 52% starting utilization
   * - Boundary
     - 743.04 um from the core's west edge, a third of the width
   * - Column A (banks 0 to 3)
     - Against the well gap, channel of 134 um to its west
   * - Column B (banks 4 to 7)
     - 950.88 um on the die, 65% of the switched gaps to its west
   * - Column C (banks 8 to 11)
     - Against the east edge
   * - Stack of each column, y on the die from the south edge
     - Half street from the core's edge at 18.90 um to 79.38 um, macro facing
       south, one row, macro facing north from 207.90 um, street to 449.82 um,
       macro facing south, one row, macro facing north from 578.34 to 697.12
       um, its 10 um halo, and the band from 707.12 um
   * - Halo
     - 10 um on the pin edge, 3.78 um elsewhere
   * - Clamp strip
     - 10.08 um wide, west of the well gap, over the core's height less column
       A's macros and halos
   * - Always-on rows at placement
     - 69.5% without the clamp strip, 69.0% with it, spares included

The run record of the 12-bank part has every floorplan that was tried at 49%
and at 52%, with its congestion map. At 52% the channel west of column A stays
the crowded spot, where the read words, the clock and the repair words of the
lower collars rise to the band. The global route ends with 2,644
markers. The flow starts detailed routing on at most 2,000 markers, a figure
from the 14-bank layouts, whose markers lay in small spots. Here they fill the
channel, and the router cleared routes of 2,041, 2,611 and 2,644 markers on
this floorplan to no violation within five minutes, so the part sets its limit
at 3,000.

Pins, supply taps and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep the sides and order of release 1.2. The AHB and register port
pins, ``hresetn`` and ``reg_irq`` stand on the north edge over the always-on
third, and ``hclk`` at the boundary. The TAP, the fuse link, ``iso_en``,
``pwr_good_sw``, ``sw_idle`` and the scan ports stand on the west edge beside
the band, which starts at y = 707 um on the die.

The grid is that of the 14-bank parts: TopMetal1 straps every 60 um from the
core's west edge, ``VSS`` 8 um wide, ``VDD`` 5 um over the always-on third and
``VDD_SW`` 10 um over the switched fence, Metal5 stripes every eight rows and
the same rail stacks. The chip's TopMetal2 straps keep their rule: three pairs a
quarter, a half and three quarters of the way up the die, the supply 10 um below
each centre line and ``VSS`` 10 um above it. On the 52% die those centres are at
y = 288, 576 and 864 um. The five ``VDD``, five ``VSS`` and four ``VDD_SW`` taps
stand at the crossings nearest their planned points, as in the 14-bank parts,
and ``scripts/supply_points.py`` computes them from the floorplan. ``VDD``
carries about the current of the 14-bank part, about 35 mA, while ``VDD_SW`` and
``VSS`` carry about 11 mW less. With 288 um between strap pairs the strap drops
stay under the 4.8 mV share of the straps, and the sign-off's power and drop
figures replace these estimates.

Clock tree
~~~~~~~~~~

The tree is built by the same script, with the macro clock pins taken off the
tree and hung again at the collars' arrival. The farthest sinks are the collars
of column C's half street, about 2.6 mm of wire from the ``hclk`` pin, so the
latest sink should come to about 2.6 ns, under the 3.0 ns target. The switched
clock gate stands at the centre of its sinks, as in the 14-bank parts.

Spare groups
~~~~~~~~~~~~

The part carries the spare groups of the 150 MHz part, and ECO 2 on that part
answers two questions of their plan. A role's nets there ran up to about 400 um,
against a reach of 150 um in a straight line, because a route runs along x and
y and around the macros, and a role must stand by the cells that it joins. The
12-bank groups are therefore placed so that every point of their rows is within
180 um along x plus y of a group of their domain. Within 180 um a route along x
and y never has to pass a whole pair of macros.

The groups are placed as a set cover of that reach. The row points are sampled
every 20 um along every fifth row, and a group may stand at every third point
along a row, so that two groups never overlap. Each new group goes to the point
that brings the most uncovered row points within reach, and a group whose
points all lie within reach of others is dropped at the end. The reach holds at
the sample points, so a row point between them can lie up to about 18 um
farther from a group. Where the cover
needs fewer groups than the region's share of 1% of the placed cells, the rest
go to the points farthest from every group. Placement then stops on any logic
cell more than 200 um from a group of its domain along x plus y. The cover takes
21 always-on and 42 switched groups, 819 cells, where
the farthest-point placement of release 1.6 needed 28 and 62 groups on the same
outline (design review R12-10). Both counts are the cover's, above the regions'
shares of 20 and 10 groups, which follow from the floorplan's instances (17,314
always-on and 9,106 switched, ties included).

ECO 2 also had to route 44 nets again only because their Metal2 covered the
input pins of the spares that it used. A Metal2 blockage the size of each input
pin would keep other nets off them, but the tie cells reach those same pins
through the same Metal2 access points, since the flow routes signals on Metal2
to Metal5 and reaches every Metal1 pin by a via. A blockage over a pin would
leave its tie net with no way in, unless the tie nets were routed first and the
blockage left a hole for each tie's via (design review R52-8), which we have not
tried. We keep the
ECO flow's step that routes such covering nets with the change, which left every
other wire of ECO 2 in place.

Clock-gated 12-bank part
------------------------

The 12-bank part has only 36 clock gates, on the collars' read and fail registers,
four register groups in each port, the register port's read register, the
injection and log registers, and the switched domain as a whole. Every other
register with a load enable holds its value through a mux and takes every
``hclk`` edge. The clock-gated part keeps the 12-bank part's function,
registers, ``ID``, outline, pins and supply taps, so that the chip can take it
in the same place, and adds 86 clock gates. ``make gated12-sources`` copies the
12-bank sources and applies ``gating/rtl.patch`` to the copy, and
``make gated12-TARGET`` runs any flow target in ``build/gated12`` with the
12-bank settings and ``flow/config_gated12.tcl``, which reads the die, the pins
and the straps from the 12-bank abstract (``views/bank12``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The project's power script (``scripts/power_groups.py``) simulates a workload
on the final netlist and computes power at the typical corner with the final
parasitics, by domain and by group. On release 1.7's layout it gives 94.9 mW
for the parallel March, against the sign-off's 95.1 mW, and it also measures
the testbench's sustained CPU and DMA traffic and idle standby
(run record Power baseline of the 12-bank part):

.. list-table:: Release 1.7's 12-bank layout, mW
   :header-rows: 1

   * - Group
     - March
     - Traffic
     - Idle standby, always-on
   * - Macros
     - 53.1
     - 2.2
     - 0.2
   * - Clock network
     - 9.8
     - 7.7
     - 6.0
   * - Registers
     - 19.5
     - 12.9
     - 10.7
   * - Other logic
     - 12.5
     - 1.5
     - 0.0
   * - Total
     - 94.9
     - 24.4
     - 16.8

Outside the March the registers and the clock network are nearly all of the
power, and most of it is clock pins that load nothing new. Of the 3,788 sinks,
2,361 keep their value through the whole March run, 2,767 through the traffic
run and every one in standby. The largest idle groups are the analyzer's fail
map and repair words (785 of 824 flops idle in the March), the TAP's data
registers, the control registers and the repair registers. The targets are at
most 92.0 mW in the March, at most 85% of 24.4 mW in traffic, and at most
8.4 mW always-on in idle standby, where the tree above the gates and the
always-on trunk keep running.

Enable rules
~~~~~~~~~~~~

Every gate is a ``clock_gate`` wrapper with ``scan_en`` in its test enable,
so every flop stays in its chain while scan shifts. A gate's enable must be high
in every cycle in which one of its registers can take a new value. We follow
four rules to get there:

- The registers that take a port's address phase (``haddr``, ``hwrite``,
  ``hsize``, the state and ``hreadyout``) stay on the ungated clock, so that a
  transfer in the first cycle after reset or after an idle stretch is always
  taken. The pipeline and write buffer registers are gated by the valid bit of
  the stage that they load. The write buffer's address, lanes and data load
  only when a write is allocated, and its state stays enabled until the write
  retires. A lock wait and the second ERROR cycle are held in the ungated
  front end, so that a posted write drains with the port idle and the standby
  drain completes. The read register keeps the gate of the 12-bank part, whose
  enable covers every source of ``hrdata``, the buffer and the locked word
  included.
- The engine and the broadcast stages are enabled from the start command
  until their busy bits fall, which is after the last compare enable has passed
  every collar. The analyzer starts at the end of the March, and each bank's
  fail map and repair word are enabled from that start and in the cycles that
  carry that bank's rows, so the analyzer is idle through the March. The valid and enable bits of the broadcast
  (``op_valid``, ``cmp_valid``, ``clear_fail``) stay ungated and write their
  idle values themselves, so ``A_MEN`` and the compare enable return to 0 in the
  cycle after the run. The transparent test and the analyzer's work after a run
  (``busy``, ``row_valid``, ``first_valid``) count as active.
- A decoded write or command to a unit, from the register port or the TAP,
  enables the unit's gates in the cycle of its strobe (for example
  ``write_element`` for the element store and ``apply`` for the repair
  registers).
- A register that changes on an event of its own (a counter, a status bit, a
  sticky flag) has the event and every synchronous clear in its enable.

The register file clears synchronously, so the test enable of each of its gates
is ``scan_en`` or ``front_clear``, and every gate opens for the clear. The element
store resets to March C- and not to zero. Its gates also open on the drain flag
from the second stage of reset control's counter, which the clear's test enable
covers as well.

Group size and where the gates stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``sg13g2_slgcp_1`` takes 30.8 um2 and about 0.022 pJ a cycle at its clock
pin, and about 0.015 pJ more in a cycle in which it passes the clock. A scan
flop's clock pin takes about 0.025 pJ a cycle, and the mux that a gate replaces
takes 18.1 um2. For area, n flops save n x 18.1 um2 against the gate and about
9 um2 of enable logic, so n must be at least 3. For power, with the group enabled
a fraction a of the cycles, n x 0.025 x (1 - a) must exceed 0.022 + 0.015 a,
which needs n of at least 1 when the group is always idle and 2.3 at a = 0.5.
We gate groups of 3 flops or more and leave the 2-flop groups (``close_sw`` with
``steer_en``, the ports' read-modify-write flags) on their muxes. Synthesis
saves less area than the mux suggests, 12,236 um2 for the 2,138 newly gated
flops or about 5.7 um2 a flop, because it had built most hold muxes into the
logic in front of the flop. On area alone a group would then need about 7
flops, but power is the target, so the size of 3 stands.

.. list-table:: Gated flops by unit, synthesis netlists (flop counts of release 1.10)
   :header-rows: 1

   * - Unit
     - Flops
     - Gated, 12-bank part
     - Gated, clock-gated part
   * - Redundancy analyzer
     - 824
     - 0
     - 822
   * - Repair registers
     - 192
     - 0
     - 192
   * - Control registers
     - 272
     - 64
     - 265
   * - Each AHB port
     - 212, and 238 in the clock-gated part
     - 146
     - 198
   * - March engine
     - 140
     - 0
     - 129
   * - Always-on broadcast stage
     - 96
     - 0
     - 91
   * - Fuse loader
     - 49
     - 0
     - 40
   * - Bank arbiter
     - 18
     - 0
     - 14
   * - TAP (``tck``)
     - 296
     - 0
     - 192
   * - Always-on collars and fail row
     - 437
     - 328
     - 429
   * - Switched collars
     - 784
     - 656
     - 768
   * - Switched broadcast stages
     - 192
     - 0
     - 182
   * - Register port
     - 48
     - 32
     - 32
   * - Reset control
     - 29
     - 0
     - 0
   * - Switched region's ``sw_alive``
     - 1
     - 0
     - 0

The clock-gated netlist has 124 gates. 3,552 of its 3,854 flops stand behind
one of them. The gates made release 1.8's netlist 1,837 cells and 12,236 um2 of
standard cells smaller than the 12-bank netlist, the mended resets of release 1.9
added 14 ungated flops and 368 cells, and the alive check of release 1.10 adds
26 flops to each port (27 new ones, 22 of them behind the port's new event gate,
less ``return_alive``). The flops left on the ungated clock are the ports'
address phase and front end, the synchronizers and the command handshake of the
TAP, the reset control, the valid bits of the broadcast and single control
bits.

No gate drives another gate, except that the switched domain gate drives the
gates of the switched collars, as in the 12-bank part, and now also those of
the switched broadcast stages, whose paths into the macros the sign-off times
at both corners.
A stacked gate with the buffer that it needs would add about 0.5 ns, and the
12-bank part's routed insertion delay of 2.569 ns leaves 0.43 ns to the 3.0 ns
target. A unit's idle condition is therefore folded into the enable of each of
its gates, and no gate stands at a unit's root. The gates outside the collars
are placed at the centre of their registers before the tree is built, as in the
12-bank part, and the macro clock pins are still hung about 0.5 ns ahead of
their collar registers.

The port budgets count from the mean clock arrival of the registers on port
paths, and the sign-off holds every one of them within 0.5 ns of that mean.
Gating moves most of those registers behind a gate and a tree of their own,
while the address phase registers stay on leaves of the ungated tree, about
0.7 ns earlier once routed. The tree script therefore collects the ``hclk``
registers on port paths (2,208 in the layout of release 1.10) (data and scan paths to and from the ports with
budgets, and the recovery paths of ``hresetn``) and puts a clock buffer in
front of each leaf group that stands more than 0.15 ns ahead of their mean, in
rounds, until none does (``port_register_window`` in
``flow/config_gated12.tcl``). The window is tighter than the sign-off's because
the gated branches come out later once routed.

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
       tested word in each cycle of its sequence, the worst wait behind the lock,
       a stop and a stuck column. Prints ``FIGURE transparent_read_max_cycles``
   * - ``standby``
     - Entry and exit in order, ``iso_en`` rising in each cycle C0 to C5 of a read
       and with a write buffered, ``write_lost``. The project's reset bench adds
       ``iso_en`` at three points of every cycle of a read, a byte write, a byte
       write with a read of its word and a corrected read (cases ``late_close_*``
       of ``make gated12-reset-tests``). On the RTL only, it also forces clamp
       outputs ahead of ``iso_en``, a return word torn at E3 and the alive flag
       cleared in C4, with ``iso_en`` rising after E4 (cases ``torn_word``,
       ``torn_merge`` and ``alive_skew``)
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
proof. ``make -f models/model.mk model`` runs the two Murphi models with rumur,
outside CI, and each counterexample becomes a case in one of the runs above.

The project's own gate-level checks simulate the layout's netlist. They run in CI
on the global placement and in ``make signoff`` on the final layout, each with a
self-test on doctored netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - What it drives and checks
   * - Scan shift
     - Patterns shifted through all eight chains, with ``scan_en`` and
       ``test_mode`` at 1
   * - Four-state isolation
     - All ``VDD_SW`` nets unknown while ``iso_en`` is asserted, after a handshake
       entry and after an early entry, and exit in both orders (power good first
       and isolation off first). No always-on flop or output may go unknown
   * - Four-state reset
     - Both resets at their minimum lengths from an all-unknown start, low from
       power-up or falling after the clocks have run. The controls must stay
       known for 400 ``hclk`` cycles after reset

The benches that read the ``ID`` register or address every bank take the bank
count from the netlist's macros (``scripts/bank_count.py``), which stops on a gap
in the bank numbers or a macro on the wrong side of ``u_switched``. The same
benches therefore serve both parts, and on the 12-bank part the reset check
expects ``ID`` 0x4D420C02 and the repair proof sends a fuse stream of 13 words.

The insertion delay script runs after the clock tree and on the routed layout, and
the region utilization script and the floorplan and scan rules run in CI.

The floorplan check reads a layout at one of two stages. On the global placement
it holds every floorplan and scan rule and reports the rule on wire layers as not
applied because nothing is routed yet. Row utilization is printed at both stages
but not held, because 65% is an estimate of where routing gets hard, and the
global and detailed routes judge it. On a routed layout the chains are followed from ``scan_in`` to ``scan_out`` through the buffers, inverter pairs
and delay cells that repair put on the scan paths, and no routed wire may lie above
Metal5. At both stages spare flops must be on no chain and on no clock net, and they
are not counted among the scan flops that a chain must hold. The check runs on the
global placement of each part in CI, and on the routed layouts of release 1.2 and
ECO 1 in ``make signoff``. Its self-test first runs the check on the layout
itself. A trial layout that misses a rule on its own must keep that miss, figures
aside, in every copy that a sound case makes, and must show the case's miss in
every other copy.

All twelve bench runs (``workload``, ``traffic`` with seeds 1 and 2, ``ecc``,
``transparent``, ``standby``, ``resets``, ``tap``, ``fuse``, ``repair``,
``march_close`` and ``ordering``) pass on the RTL in the sign-off bench check of
the whole sign-off of ``23f3836``. They print 2,586 cycles for the March, 5
cycles for the slowest uncontended read, 15 cycles for the slowest read of the
bank under transparent test in the transparent run and 22 in the ordering run.
In the same run the region utilization script, the floorplan check with its
self-test and the gate-level checks passed on the final layout, and the
insertion delay script gave 2.557 ns for the latest sink. Both Murphi models
pass in ``make model`` with 4 threads, the longest of the seven cases in 177 s
(12.5 million states). Every planted fault of both models was reported by
``model-faults``, run a few faults at a time rather than in one run of the
target.
