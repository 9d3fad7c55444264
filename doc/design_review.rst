Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, once for rows R1 to R14 and again for S1 to S3. Rows B1
to B3 are faults that the testbench found in the RTL. Every bench run named below
passes on the RTL in the sign-off bench check.
The gate-level checks named below run in CI on the global placement and in
``make signoff`` on the final layout. The models run in ``make model`` and
``make model-faults``, and a test marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The transparent test reads word X (value A) in a free cycle. A posted CPU
       write of B retires to X before the test inverts it, and the restore puts
       back A, so the acknowledged write is lost.
     - high
     - The test locks X from its first read, and that read is granted only when
       no buffered write or read-modify-write covers X.
     - Model ``bank_messages``. Bench run transparent, a CPU write to X in each
       cycle of the sequence
   * - R2
     - After the test inverts X, a port reading X waits on the lock but still
       wants the bank, while the test only takes cycles that no port wants.
       Neither moves and the bus hangs.
     - high
     - The inversion, read-back and restore go ahead of both ports, and a port
       held by a lock does not count as wanting the bank. The inversion is urgent
       too, because otherwise it could wait behind the other port's traffic while
       the locked port waits. The test pauses 13 cycles after each word, so a
       port waits at most 6 cycles (Interface specification, Requests that meet).
     - Model ``bank_messages`` (deadlock) and model ``bank_pipeline`` (bounded
       waits). Bench run transparent, worst wait (slowest read of the tested
       bank 15 cycles)
   * - R3
     - Transparent steps pass the engine register and the broadcast pipe, so they
       are committed two cycles before the arbiter sees a port. Either the port
       waits 6 cycles or a restore is dropped and X stays inverted.
     - high
     - The transparent test is a third requester of the arbiter on the C1 path,
       and the engine moves on only when granted. The broadcast pipe serves the
       parallel March only.
     - Model ``bank_pipeline``. Bench run transparent with dense CPU and DMA
       traffic to the same bank
   * - R4
     - The CPU writes one byte of X and then reads X. The read waits for the
       read-modify-write lock and is sampled 10 cycles after its address phase,
       with no contention.
     - high
     - A read of the word that the same port has locked takes the merged word into
       ``hrdata`` at E5, so it stays at 5 cycles.
     - Bench run traffic (seeds 1 and 2), byte and halfword writes each followed
       by a read of the word, ``FIGURE uncontended_read_cycles`` 5
   * - R5
     - DMA posts a full write of X that retires at E3, while a CPU byte write of X
       reads X at E2 and writes it back later. One of the two acknowledged writes
       is lost.
     - high
     - An access to a word in the other port's write buffer waits until that
       write retires, and the retire goes ahead of all other requesters.
     - Model ``bank_messages`` (written, not yet run in the project's make). Bench
       run traffic, both ports writing one word back to back in both orders
   * - R6
     - A byte write over a word with a double-bit error re-encodes it. Later reads
       return wrong data with a zero syndrome, and the posted OKAY cannot report
       it.
     - high
     - The merged word is written back with check bits that keep it
       uncorrectable, the address is logged and ``reg_irq`` raised.
     - Bench run ecc, a double error, a byte write, then a read that must get
       ERROR and a log entry
   * - R7
     - A clamped return is all zero, which is a valid codeword. A read in flight
       when ``iso_en`` rises returns 0 with OKAY, and a clamped fail flag reads as
       a BIST pass.
     - high
     - Check bits stored inverted in an even-weight pattern, a live bit on each
       return path, untested banks reported as not tested, and standby entry by
       the close bit and ``sw_idle`` handshake.
     - Bench run standby, ``iso_en`` rising in each cycle C0 to C5 of a read and
       with a write buffered, and a March in standby. Four-state isolation check
       of the netlist (``tests/isolation_tb.sv``) in both exit orders and with an
       early entry
   * - R8
     - ``iso_en`` falls before ``pwr_good_sw`` rises, or while the switched reset
       is held. The clamps open onto unpowered or reset logic, and unknown or zero
       words reach the ports.
     - medium
     - A clamp passes only with ``iso_en`` low and ``sw_open`` (or
       ``test_mode``) set. ``sw_open`` is set after power good, isolation off and
       the switched reset release.
     - Four-state isolation check of the netlist (``tests/isolation_tb.sv``) in
       both exit orders and with an early entry. Bench run standby, exit in both
       orders
   * - R9
     - ``hresetn`` alone clears the ``hclk`` side of the TAP handshake while the
       ``tck`` side holds its toggle, so the March runs again after reset.
       ``trstn`` alone makes up a command from reset values.
     - high
     - Only ``hresetn`` clears the two toggles, on both sides at once, so the
       sides never disagree. ``trstn`` leaves them alone, and the ``hclk`` side
       drops and reports every command that arrives while the synchronized
       ``trstn`` is low or in the 3 cycles after. No command is replayed.
     - Bench runs resets and tap, each reset alone after an odd number of TAP
       commands and in each cycle of a crossing, with no command run twice
   * - R10
     - With no fuse bank, or ``hresetn`` during the load, the loader waits forever
       with ``hreadyout`` low, or takes word 5 as bank 0 with good parity and
       puts spares on good columns.
     - high
     - The fuse bank restarts at its first word on ``hresetn``. The stream opens
       with a header (signature and count), each word has a bounded wait, and a
       failed load gives no repair for the rest, a status bit and ``reg_irq``.
     - Bench run fuse, ``fuse_valid`` held low, ``hresetn`` at each word, bad
       header, bad parity, stalls
   * - R11
     - ``hresetn`` released through an internal synchronizer. A transfer taken
       one or two edges after release gets OKAY but is never done.
     - high
     - The chip releases ``hresetn`` in step with ``hclk``, it is timed (input
       delay, recovery, removal), and the ports leave reset on the masters' edge.
     - Bench run resets, an access on each port in the first cycle after reset.
       Recovery and removal of ``hresetn`` in the sign-off's slack check of the
       routed design (release run of 5549c6f: recovery +0.851 ns at the slow
       corner, removal +0.220 ns at the fast corner in ``standby``)
   * - R12
     - The always-on third holds four macros and about 290,000 um2 of logic, which
       is 69.5% counting macros and about 76% after the clock tree. A bank count
       of 10 makes it worse.
     - high
     - None to the boundary or the 52%, which the specification fixes. Row
       utilization is measured per region. Above 65% at placement, always-on logic
       is cut first, then the die grows and the lower utilization is listed as
       open. At 14 banks the core is 17% larger than at 12, while most of
       the added logic is switched.
     - Region utilization script at placement: 68.0% at 12 banks (run record
       Trial placement at twelve banks), 57.2% at 14 banks (run record Placement
       at fourteen banks), so closed at 14 banks, and about 59.7% with the
       columns as built now. Region utilization script and
       ``scripts/check_floorplan.py`` in CI
   * - R13
     - Address, operation and data travel together through the broadcast pipe,
       but the compare runs two cycles later. At each element boundary the
       expected data is wrong and all good columns capture a fail.
     - high
     - The engine sends expected data and the compare enable two cycles behind
       their operation, on a bus of their own.
     - Bench run workload, a March of all banks with no fail. Bench run repair,
       only the injected columns fail
   * - R14
     - The farthest switched sink is about 2.4 mm from the clock pin, and a stock
       tree reaches about 3.15 to 3.3 ns, over the 3.0 ns limit.
     - medium
     - Trunks built by script with large buffers about every 0.7 mm on a
       double-width rule, the switched clock gate at the centroid of its sinks,
       and a stage budget of about 2.2 ns.
     - ``scripts/insertion_delay.tcl`` at the slow corner after the clock tree and
       on the routed layout. Latest sink 2.429 ns on the routed layout, under the
       limit of 3.0 ns (run record Grid, channels and routing to GDS)
   * - S1
     - Nothing keeps the data ports off the banks during a parallel March. A DMA
       write is acknowledged and then overwritten, or March data is returned with
       OKAY.
     - high
     - Before a March the engine closes all banks to the data ports with the
       standby drain, and transfers answer ERROR until the March ends (Interface
       specification, Parallel March).
     - Bench run march_close
   * - S2
     - An early ``iso_en`` or a drop of ``pwr_good_sw`` tears a word in C3,
       because the clamps close at different times. Three cleared bits with the
       live bit still 1 can decode as a single error and return wrong data with
       OKAY.
     - high
     - ``sw_alive``, a register inside the switched region that reads 1 only out
       of reset, passes a separate clamp and is sampled at E3 and E4. A switched
       read answers OKAY, or feeds a read-modify-write, only if both samples
       are 1. From release 1.10 one register per port takes the E4 sample (see
       Alive check, release 1.10).
     - Bench run standby, ``iso_en`` in each cycle of a read. Four-state
       isolation check of the netlist (``tests/isolation_tb.sv``) in both exit
       orders and with an early entry. The zero-delay simulation closes all
       clamps together, so neither shows the skew, and static timing does not
       check this asynchronous path.
   * - S3
     - ``hresetn`` during the transparent test leaves a word inverted, and an
       acknowledged write in a buffer is lost.
     - high
     - At ``hresetn`` new accesses stop at once. Buffers, locks,
       read-modify-writes and the transparent restore finish, and the logic behind
       the ports resets later (drain reset), 18 cycles after ``hresetn`` falls
       from release 1.9 (H1 to H13 below), when the minimum ``hresetn`` became
       22 cycles.
     - Bench run resets
   * - B1
     - ``hresetn`` while the transparent test runs. During the 12-cycle drain the
       test reads a new word and inverts it, and the drain reset comes before the
       restore, so the word stays inverted after the reset.
     - high
     - No new test word starts while ``hresetn`` drains the block. A word that has
       been read finishes its inversion and restore well within the drain.
     - Bench run resets, ``hresetn`` at many points of a TAP command that starts
       the transparent test, then a read-back of every word
   * - B2
     - One port writes a word in a stream while the other port reads it. Each new
       write enters the buffer as the last one retires, so the word is never free
       of the writer's buffer and the read waits without end.
     - high
     - A write to a word on which the other port has a read waiting is held in
       wait states until that read has been issued to the bank.
     - Bench runs traffic and transparent, hot words written in bursts by one port
       and read by the other, with the bounds on every wait
   * - B3
     - A port's buffered write becomes urgent because the other port waits for
       it, and it takes the port's only request slot from the port's own read of
       another bank. That read takes 6 cycles without contention.
     - medium
     - A port's own read goes ahead of its buffer, unless the buffer is urgent.
       The owner's read then waits one or two cycles, which counts as
       contention. The urgent buffer no longer loses a cycle to its own port,
       which takes one cycle off the read bounds (Interface specification,
       Worst read wait).
     - Bench run traffic, the owner's read of another bank while the other port
       waits on its write, which may take 5 to 7 cycles. Bench run ordering,
       the Worst read wait chain with a CPU read of another word placed in
       each cycle near the CPU's write-back
   * - M1
     - Found by the bank pipeline model. The CPU posts a word write and the DMA a
       byte write of the same word, acknowledged at the same edge. If the DMA's
       read-modify-write reads the word in its C1, before the CPU's write has
       retired, the merge uses the old word and the CPU's write is lost.
     - high
     - None needed in the RTL. Its DMA port reads early only in its data phase,
       and not while the CPU is in the data phase of a write to the same word,
       which is the only cycle in which the two can be acknowledged together.
       Otherwise the DMA entry is marked as after the CPU's and reads only after
       the CPU's entry has left, whether the bank is busy or not. Fault 16 of
       the model removes that rule.
     - Model fault 16 of bank_pipeline (``make model-faults``). Bench run
       traffic, same-edge word and sub-word writes of one word, and bench run
       ordering for the busy bank
   * - M2
     - Found by the bank pipeline model with byte writes on both ports. With
       both ports byte-writing one word of the bank under transparent test, a
       read waits for both read-modify-writes and the test, and is done 27 or
       more cycles after E0. The test started new words while the read waited,
       and so added its inversion, read-back and restore to the wait. The
       same two read-modify-writes make a read on any bank wait longer than
       the 17 cycles that had been stated.
     - medium
     - The test starts no word while either buffer holds a write of its bank.
       A port's buffered write is urgent while its own read waits on the other
       port's later write of the word. The bounds are restated from the chain
       of two read-modify-writes (Interface specification, Worst read wait).
     - ``make model`` (byte-write case) and faults 19 and 20 of ``make
       model-faults``. Bench run ordering
   * - C1
     - The transparent test runs on bank 0 while one port posts byte writes to
       any words of bank 0 back to back. Each write reads its old word in its
       data phase, where the buffer is empty but the port requests the bank,
       and the buffer then holds the write until the retire. The next write
       enters the data phase in the cycle after that retire. In every cycle the
       port either requests the bank or holds a write of it, so the test never
       starts its next word and ``tbist_busy`` stays set for as long as the
       stream lasts. Under the earlier rule only a buffered write of its own word
       held the test off, and it started words while the old word was in
       flight.
     - medium
     - After 16 refused cycles the test claims its bank. Neither port then
       acknowledges a new write of the bank or reads an old word for one in
       its data phase, so the buffers drain and the first read gets a free
       cycle (Interface specification, Transparent test). The claimed read
       does not go ahead of port reads, because the model showed that a read
       freed by a retire would then also wait on the lock, and the bound on
       the tested bank would grow.
     - Model ``bank_pipeline``, the bound on the claim's wait (``make model``),
       and faults 21 and 23 of ``make model-faults``. Bench run transparent,
       byte-write stream case, which starves the test on the RTL without the
       claim

ECO 1: the held ECC log
-----------------------

The change of ``ECC_LOG`` for release 1.3 was reviewed by a reviewer who had
only the plan and the new text of the specification. Its copy of the text lacked
the new rows of the table of requests that meet, so E7 and part of E9 ask for
what the specification already holds. The text was then changed as the column
of fixes says. Where the fix is none, the rule is the one that the change
request sets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - A corrected event is logged, the handler reads it, a poisoned
       read-modify-write then replaces it, and the handler's clearing write
       erases the poisoned event's address. Only ``rmw_poisoned`` is left.
       Likewise an overrun set between the read and the clear is lost.
     - high
     - None in the logic, since the change request clears on any word write.
       The specification now states the gap and gives a handler sequence that
       detects it from ``IRQ_STATUS``.
     - ECO bench run ecc, clearing write cases
   * - E2
     - Nothing is held, and both ports find uncorrectable words at one edge.
       The CPU's is logged, and the DMA's leaves no trace in the log.
     - medium
     - None, the change request keeps release 1.2's rule for both ports in
       one cycle. The specification says that the DMA's event shows only in
       ``IRQ_STATUS``.
     - ECO bench run ecc, both ports in one cycle
   * - E3
     - A read-modify-write whose old word comes back clamped, or a read torn by
       the region's alive flag, could be logged as a false uncorrectable event
       and then held.
     - medium
     - The specification now says that a read or read-modify-write refused for
       its live bit or the alive flag is neither logged nor counted.
     - None. No bench reads the log after a refused read
   * - E4
     - A port reads its own poisoned word from its buffer and gets ERROR. The
       text left open whether that read is an ECC event that sets [30].
     - medium
     - The specification now says that the read decodes nothing and is no ECC
       event of its own.
     - ECO bench run ecc, poisoned read-modify-write case
   * - E5
     - Software written for release 1.2 never clears the log, so after the
       first uncorrectable error it keeps reading that address, and a self-test
       that expects the last event fails.
     - medium
     - None in the logic, since the change request makes the hold the only
       behaviour. The specification and the integration notes state the change
       for software.
     - Integration notes, release 1.3
   * - E6
     - "Every event is still counted" contradicts the rule that only corrected
       events are counted in ``ECC_COUNT``.
     - medium
     - Reworded: every corrected event is counted, and every event raises its
       ``IRQ_STATUS`` bit.
     - ECO bench run ecc, the counts checked with the log
   * - E7
     - The reviewed copy had an empty table of requests that meet.
     - medium
     - None, the specification holds the rows. The copy was cut short.
     - None
   * - E8
     - "Logged at E4 of its transfer" does not hold with contention, so two
       readers could order a delayed CPU event and an undelayed DMA event
       differently.
     - low
     - The event is now logged at the edge where its read data are registered,
       E4 without contention.
     - ECO bench run ecc, both ports in one cycle, without contention only
   * - E9
     - The text did not say which edge's value a read of ``ECC_LOG`` returns,
       also right after a clearing write.
     - low
     - Covered by the row on a read of ``ECC_LOG`` meeting an event, which
       takes the value after the edge that ends the read's address phase.
     - ECO bench run ecc, read meeting an event
   * - E10
     - The access column read "RO, a write clears it", while read-only
       registers ignore writes, and the reset value was not stated.
     - low
     - The column now reads "R, a word write clears it", with reset 0.
     - ECO bench run ecc, reset case
   * - E11
     - The syndrome logged for a read-modify-write was not defined.
     - low
     - The specification now says it is the old word's.
     - ECO bench run ecc, poisoned read-modify-write case, which compares the
       whole log word
   * - E12
     - A poisoned read-modify-write cut by ``hresetn`` may leave no record.
     - low
     - The specification now says that ``hresetn`` clears the log and that a
       transfer cut by the reset logs nothing.
     - ECO bench run ecc, reset case, which clears a held log. A transfer cut
       by the reset is not tested
   * - E13
     - A poisoned word that takes one more upset in check bit 0 or 1 decodes as
       a corrected single error with wrong data.
     - low
     - None, a property of the code. The specification now states it.
     - None
   * - E14
     - The example named words by their byte addresses, which a reader can take
       as word numbers.
     - low
     - The example now says byte address.
     - Reference model test of the example

150 MHz speed grade
-------------------

The plan of the grade (Plan, 150 MHz speed grade) was reviewed by a reviewer who
had only the requirements, the plan and the grade's specification, and who ran
small timing cases of its own on the kit's views. The plan was then changed as
the column of fixes says. The runs named in the last column are those of the
grade's layout in the run record of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - The C3 budget had no term for skew. On release 1.2's tree the switched
       read register was clocked 0.35 ns after the port's syndrome register,
       which leaves 0.19 ns, under the guard band, and a lend of 0.1 ns would
       not make it up.
     - high
     - The budget now carries the skew. C3 is closed by repair of its return
       path and, if that were short, by a lend set as a latency before repair.
       On the grade's routed layout the read registers are clocked 2.14 to
       2.49 ns and the E3 registers 1.86 ns, and C3 still keeps 0.68 ns,
       because repair took its data path from 5.8 to 4.9 ns.
     - Routed timing of C3 in the run record; sign-off setup goal of 0.333 ns
   * - G2
     - One buffer on the E3 registers' leaf clock nets adds 0.16 to 0.39 ns at
       the slow corner, more than the lend cap of 0.127 ns from release 1.2's
       C4, and adds hold at every E3 register.
     - medium
     - The lend is now sized from the grade's own routed C4 slack, set before
       timing repair and followed by hold repair. The grade's layout needed no
       lend.
     - Routed timing of C3 and C4 in the run record
   * - G3
     - The window of the early SRAM clock left out the guard band, and with it
       a macro whose lead strays from 0.5 ns can miss C1 or C2.
     - medium
     - The window now takes the guard band off both ends (0.16 to 0.75 ns at
       the first global route). The leads of the grade's routed layout are
       0.48 to 0.84 ns, with C1 at least 0.54 ns and C2 at least 0.71 ns.
     - ``scripts/sram_clock_budget.tcl`` on the routed layout; sign-off setup
       and hold goals
   * - G4
     - With the groups in proportion to the logic, the switched rows were
       reached only to about 210 um, and no check failed on a cell far from
       every group, or counted a group of the other supply.
     - medium
     - Each region now takes groups until every row point is within 150 um
       of one, 24 always on and 42 switched. ``report_spare_reach`` counts only
       groups of the cell's own domain and stops the stage beyond 170 um.
     - ``report_spare_reach`` after global placement, and
       ``make grade150-spare-reach-selftest``
   * - G5
     - Reach is taken in a straight line, through macros, where a fix would
       have to route around them.
     - low
     - None. The plan states that a fix across a macro can need a longer wire.
     - None
   * - G6
     - A spare flop with its clock tied low is an unclocked register pin for
       the timer, and the plan did not say how the checks take it.
     - low
     - None needed. Its data input is constant, so it is no unconstrained
       endpoint.
     - The placement check in CI and the sign-off's constrained check, both
       clean with the 66 spare flops
   * - G7
     - ``sw_idle`` took the register port's share with a reason about where the
       power controller sits, which the pin plan does not support.
     - low
     - ``hresetn`` and ``sw_idle`` now keep the share that the chip gives them
       at 133 MHz, 40% (3.0 ns of 7.5 ns).
     - Sign-off sdc check
   * - G8
     - The plan put every scan pin on ``hclk``, while chain 7 runs on ``tck``.
     - low
     - The table now gives ``scan_in[7]`` and ``scan_out[7]`` on ``tck``, as the
       constraints already had them.
     - Sign-off sdc and constrained checks
   * - G9
     - The access of 5.26 ns is the macro's table at its fastest clock edge and
       smallest load. At the tree's edge and the read load it is 5.32 to
       5.35 ns.
     - low
     - The budget now takes 5.33 ns.
     - Routed timing of C2
   * - G10
     - A spare group is 49.44 um wide, not 49.2 um.
     - low
     - Corrected. The floorplan script prints the width from the cells' LEF.
     - The floorplan log
   * - G11
     - The drop estimate scaled release 1.3's figures without naming the run.
     - low
     - The plan now names release 1.3's sign-off run.
     - The grade's sign-off ir check

ECO 2 on the 150 MHz part
-------------------------

The plan of ECO 2 (Plan, ECO 2 on the 150 MHz part) was reviewed by a reviewer
who had only the requirements, the plan, the change's specification and the
table of spare groups, and who worked the cases from the cells' Liberty views.
The reviewer found the gate equations right in every request case of the
specification, and the "old bit is 0, so an exclusive OR passes the new bit"
argument sound for every word. The runs named in the last column are those of
the run record of ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - Random register states hit the write strobe of ``IRQ_STATUS`` in about
       one pattern of 4,096, so the finder can miss it, and then any net that
       stays 0 matches. A decode that is wrong at one alias word can pass too.
     - high
     - The finder runs through every value of the port's word and state
       registers four times, with other random values elsewhere each time,
       and stops on a function that is constant on the patterns. The
       equivalence checks then prove the patched netlist.
     - Sign-off equiv and rtl, ``make eco2-nets-selftest``
   * - M2
     - The branch that feeds the leaf buffers of the neighbouring bits may
       already drive eight loads, and the new leaf would make nine. The taps
       also delay the other leaves of the branch.
     - high
     - The patch takes a branch only below eight loads (both branches taken
       carried seven). The delay of the other leaves is measured by the
       sign-off hold check, which the grade's hold goal must still pass.
     - Sign-off electrical and slack, hold goal
   * - M3
     - Both flops pick the same chain end, and applied to the start netlist
       both inverter pairs would drive the way out.
     - medium
     - The chain end is found again after each flop, so the second flop goes
       behind the first. The patch stops on a net with two drivers.
     - Scan shift on the ECO layout, ``make eco2-patch-selftest``
   * - M4
     - The project's own checks require every spare flop to stay off the
       chains and the clock tree, which ECO 2 breaks.
     - medium
     - The checks take the list of spares that the patch used and hold those
       to the rules of ordinary cells, and the other spares to the old rules.
     - ``make eco2-checks`` with its self-tests
   * - M5
     - The set term adds about 0.5 ns to the longest path from ``iso_en`` into
       the ECC log, which could leave less than the guard band.
     - medium
     - No change. The routed layout and the sign-off time these paths, and the
       worst setup slack in ``func`` stays that of the grade.
     - Sign-off slack, setup goals
   * - M6
     - No bench case covers ``ecc_overrun`` or ``ID`` 0x02.
     - medium
     - The bench patch of ECO 2 adds the cases of the specification, on the
       patched RTL and on the ECO netlist.
     - Sign-off bench and gatesim, faults
   * - M7
     - The finder and the patch's stop conditions are never seen to fail.
     - low
     - Each has a self-test with a planted fault.
     - ``make eco2-nets-selftest eco2-patch-selftest``

12-bank part
------------

The plan of the 12-bank part (Plan, 12-bank part) was reviewed by a reviewer
who had only the requirements and the plan, and who worked the cases below from
the plan's sizes and widths. The reviewer found the core, die, boundary and row
areas, the pin pitches, the tap positions, the strap drops and the broadcast's
timing consistent with the stated inputs. The runs named in the last column are
those of the run record of the 12-bank part.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R12-1
     - The always-on rows were given as 63.2%, a figure with fewer spare groups
       than the chosen reach needs. Without the clamp strip the margin to 65%
       is under 300 um2.
     - medium
     - The plan gives both figures of the final placement, 64.5% with the strip
       and 65.0% without it, with 32 always-on groups. The floorplan check holds
       the limit on the placement.
     - Region utilization and the floorplan check on the placement of the
       final layout
   * - R12-2
     - The 49% starting utilization misses the 52% target, and the always-on
       rows reach 65% only at 49.6% or less. The reviewer did not have the
       specification's limits, where the 2.6 mm2 die stands.
     - medium
     - The lower starting utilization and the die over 2.6 mm2 are listed open
       with their figures and cause.
     - The list of open items
   * - R12-3
     - About 796 wires must pass the channel west of column A at the height of
       the top pair, against about 685 vertical tracks in the channel and the
       strip beside it, fewer after the grid and pin access. The markers there
       would then be a lack of capacity that the router cannot clear.
     - high
     - No change to the floorplan. Metal4 over the macros is partly free in the
       macro's abstract and the global route counts it, and the turned columns
       send three collars' wires through the channel instead of four. Global
       route of the final layout ended with 564 markers, 246 in that channel, and
       detailed routing ended with no violation.
     - Global route and detailed route of the final layout
   * - R12-4
     - The plan said that the turned columns shorten the climb. Counted from the
       stack, the street's collars pass two macros and the half street's one
       passes four, eight macro heights as in the 14-bank arrangement.
     - medium
     - The plan now says what changed: the top collar stands in the band, three
       collars instead of four send their wires through the channel, and the
       band is 50 um taller. It gives the heights of the stack.
     - The face trial at global route
   * - R12-5
     - The plan put the channel beside the TAP and fuse pins, which stand above
       the band's lower edge. A supply strap of the switched grid could reach
       0.12 um over the fence edge.
     - low
     - The text is corrected. The grid script places each domain's straps
       inside its own region, and the sign-off's checks of the grid and LVS
       judge the straps as drawn.
     - Sign-off of the 12-bank part
   * - R12-6
     - The two macros fewer are switched, so ``VDD`` carries the current of the
       14-bank part and the stated reason for the drop does not hold for it.
     - low
     - The plan gives the drop of each strap, 2.2, 1.7 and 3.0 mV, under the
       4.8 mV share.
     - IR drop of the sign-off
   * - R12-7
     - The die is about 4% smaller, not 5%, and the latest sink is in column
       C's half street, about 2.65 mm of wire from the ``hclk`` pin. The switched
       clock gate stands at the centre of its sinks, not at the boundary.
     - low
     - The plan's estimate is 2.6 to 2.7 ns, with the path and the gate's place.
     - Routed insertion delay of the final layout
   * - R12-8
     - Each turned column needs the broadcast at three heights, about 188
       vertical wires in each switched gap on top of the climbing collars, and
       the plan does not say where the ``bist_pipe`` stages stand.
     - medium
     - The stages are placed by the placer near their collars. The switched
       side of the final global route had 44 markers.
     - Global route of the final layout
   * - R12-9
     - A row of the clamp strip beside a macro can be 178 to 211 um from the
       nearest spare group along x plus y, over the reach of 180 um.
     - medium
     - The strip holds only clamps, and the placement of the final layout ended
       with every logic cell within 200 um of a group of its domain (the
       farthest at 193 um).
     - Spare reach report of the final layout
   * - R12-10
     - The plan gave no group count, and a set cover would need fewer groups
       than the farthest-point placement.
     - low
     - The plan gives the counts (32 always-on, 58 switched) and their cost.
       The placement of the groups is that of the 150 MHz part.
     - Spare report of the final layout
   * - R12-11
     - A Metal2 blockage only over the spares' input pins would cost about
       38 um2 a group, far less than the plan says, and the crowded always-on
       rows may make a change route more covering nets than ECO 2's 44.
     - low
     - Not done in this release. It stays listed as a weakness of the spare
       plan.
     - None

The first layout of the part grew its core to 49% on R12's 65%, after its 52%
floorplans had been judged at global route alone and before the turned columns
had been tried at 52%. R12's fix had let a planning estimate outrank the
specification's starting utilization. The plan now treats 65% as an estimate
of routing difficulty, and the die grows only after three different floorplans
at 52%, each routed to the end, miss a clean route or the guard bands. The
covering run is the 12-bank layout at 52%, routed in full, with its row figure
and congestion map in the run record of the 12-bank part.

12-bank part at 52%
-------------------

The revised 12-bank section of the plan (Plan, 12-bank part) was reviewed by a
reviewer who had only the requirements and the plan. The reviewer reproduced the
core, die, boundary, column positions, channel widths, row areas, pin pitches,
tap crossings and strap drops from the stated inputs, and worked the wire counts
from the plan's units at their smallest widths. The runs named are those of the
run record of the 12-bank part.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R52-1
     - The three lower collars of column A and the broadcast, write codewords
       and addresses of its streets need about 674 wires past the top macros,
       against about 558 vertical tracks in the 134 um channel.
     - high
     - No RTL change in this release, so no wire is cut. The placer keeps the
       bank selects, the column's broadcast stage and the return registers
       beside the collars, so fewer wires climb than the count assumes. The
       router routes the channel, and its global-route markers stay listed.
     - Final layout: global route 2,644 markers (1,082 in the channel), detailed route with no violation and no antenna, setup +0.541 ns at sign-off
   * - R52-2
     - The plan starts detailed routing at 2,000 markers, while the layout's
       global route ends with 2,644. The tree and repair add cells after
       placement, which raises the rows further.
     - medium
     - The part sets its own limit of 3,000 markers, with the reason in its
       settings: the router cleared routes of 2,041, 2,611 and 2,644 markers on
       this floorplan to no violation. The rows after the clock tree are
       reported.
     - Detailed route of the final layout from 2,644 markers to no violation; always-on rows 69.5% at placement, 73.2% after the clock tree and 75.7% on the final layout
   * - R52-3
     - Clamps below the band must send their outputs west along column A's
       middle street and up the channel, which adds wires and length to C3.
     - medium
     - The strip stays where the crossings arrive. On the final layout 93 of the 125 clamps stand beside the band and 32 at the height of column A's middle street, where crossings from column B's street arrive, and setup holds with +0.541 ns.
     - Clamp positions and setup of the final layout at the slow corner
   * - R52-4
     - The half street's west end is 60 um tall and must carry about 288
       wires against about 252 horizontal tracks.
     - medium
     - None to the stack. The half street carries one collar's wires, and the
       broadcast and port buses reach it from the band by the channel.
     - Global route of the final layout: no marker below or above column A's macros, the half street included
   * - R52-5
     - The 8 um ``VSS`` strap at x = 760.16 um on the die crosses the fence edge
       at 763.20 um and leaves a 0.96 um piece inside the fence.
     - medium
     - The grid leaves that strap out of both domains, so there is no piece, and
       the ``VSS`` straps stand 120 um apart at the boundary. The drop is judged
       by the sign-off.
     - Sign-off DRC and IR of the final layout: DRC clean, ``VSS`` drop 0.55%
   * - R52-6
     - The plan gives the block the whole 2% drop, while the requirements share
       it between the levels.
     - medium
     - None in the block. The block's limit of 1.6% at the workload's power is
       the specification's locked figure, and the integration notes give the
       block's drop for the chip's budget.
     - Sign-off IR of the final layout
   * - R52-7
     - The cover guarantees 180 um only at the sample points. A row point can
       lie up to about 213 um from a group.
     - medium
     - The plan now says so. Placement holds every logic cell to 200 um of a
       group of its domain along x plus y, and stops otherwise.
     - Spare reach report of the final layout: every logic cell within 200 um, the farthest at 196 um in both domains
   * - R52-8
     - Routing the tie nets first and then blocking each input pin but the tie's
       via would keep other nets off the spares' pins.
     - low
     - Not done in this release, and listed as a weakness of the spare plan.
     - None
   * - R52-9
     - Three figures do not reproduce: the row share with the clamp strip, the
       groups of the regions' shares, and the one row between pairs, where the
       back halos leave 2.18 um.
     - low
     - The plan counts the clamp strip's cells with its rows, gives the shares
       from the floorplan's instances (20 always-on, 10 switched), and says
       that the pairs' back halos meet with 2.18 um between them.
     - None

Clock-gated 12-bank part
------------------------

Rows P1 to P7 come from the review of the plan's section on power recovery,
held before the gating RTL was written, and rows G1 to G7 from a second
reviewer who had only the requirements, the plan with its new section
(Plan, Clock-gated 12-bank part) and the Interface specification. The gating
bench is ``tests/gating_tb.sv``, run by ``make gated12-gating-tests`` on the
part's RTL and on its final netlist. The gating mutants are those of
``tests/cases/gating_mutant.py``, each of which drops one term of an enable,
except one that holds a switched column's broadcast field gate open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A port gated on "no transfer in flight" leaves a posted write in its
       buffer once the CPU goes idle, so a DMA read of that word and the
       standby drain wait for ever, and a NONSEQ in the first cycle after idle
       is never captured.
     - high
     - The address phase registers stay on the ungated clock. Pipeline and
       buffer registers are gated by their valid bits, and a buffered write
       keeps its stage enabled until it retires.
     - Gating bench cases posted_write_other_read, first_cycle_after_idle and
       standby_with_buffered_write. Mutants of the buffer and address phase
       terms
   * - P2
     - Engine, analyzer and broadcast gated outside BIST leave the last two
       reads uncompared and the broadcast frozen with a read and compare
       enable set.
     - high
     - These units stay enabled from the start command until their busy bits
       fall, after the last compare. The broadcast's valid and enable bits are
       not gated and write their idle values themselves.
     - Gating bench case bist_stop_then_reads. Mutants of the engine's run and
       start terms
   * - P3
     - A TAP or register write to the element store while the engine is gated
       completes its handshake and never reaches the register.
     - medium
     - A decoded write or command enables its unit's gates in the strobe cycle.
     - Gating bench case tap_element_store
   * - P4
     - A unit gate near the root stacked on local gates adds about 0.5 ns and
       takes an east-column sink past 3.0 ns.
     - high
     - One gate at most between the root and a flop besides the domain gate.
     - Routed insertion delay of the part, 2.257 ns at the latest sink
   * - P5
     - Gates inferred by synthesis leave their test enable to the tool, and a
       tied-low one drops its flops out of the chains in shift.
     - low
     - Only ``clock_gate`` wrappers, each with ``scan_en`` as test enable.
     - Scan shift check on the part's final netlist, all eight chains
   * - P6
     - Targets without a count of idle sinks behind them.
     - medium
     - Targets from the power script's baseline on release 1.7's layout, which
       reproduces the sign-off's March within 2%.
     - Run record Power baseline of the 12-bank part
   * - P7
     - The gated netlist starts below 52% in release 1.7's outline, which the
       floorplan check would call a miss.
     - low
     - The part keeps the outline, and the floorplan check reports the figure
       against it.
     - Floorplan check of the part, 52.0% in the outline at the routed stage
   * - G1
     - The plan said a buffered write keeps "the buffer" enabled until it
       retires. Read as the buffer's address and data registers, a transfer
       to another word in the next cycle would overwrite the waiting write.
     - high
     - The RTL loads the buffer's address, lanes and data only when a write is
       allocated, and only its state stays enabled until the retire. The plan
       now says so.
     - Bench runs traffic and ordering (back-to-back writes to one bank), gating
       bench case posted_write_other_read. Mutant buffer_fields
   * - G2
     - ``hrdata`` is also loaded by a read served from the port's own buffer or
       read-modify-write word, which passes no pipeline stage, so a gate on the
       stage valids alone would return the last read's data.
     - medium
     - The read register keeps the gate of release 1.7, whose enable covers
       every source of ``hrdata``. The new stage gates do not feed it.
     - Bench runs traffic and ordering (reads of the port's own buffered and
       locked words), mutants stage2_early_read and stage2_rmw_read
   * - G3
     - The rule as written keeps the analyzer enabled through the whole March,
       which would leave its 822 flops clocking and the March over 92 mW.
     - medium
     - The analyzer's map and word gates open at its own start (the March's
       end) and for the rows of their bank, so they are idle in the March. The
       plan now says so.
     - Sign-off power of the part, and the power script's March table
   * - G4
     - A stop of the transparent test at the restore could drop the judge of
       the last word if busy fell before it.
     - low
     - None needed. The test's busy bit falls only after its last read-back is
       compared, and the judge registers are behind the test's gate.
     - Bench run transparent. No bench case stops the test at a failing word,
       which stays open
   * - G5
     - The plan said the switched broadcast stages were gated "as in the
       12-bank part", where none of their flops were gated, and their launch
       into the SRAM inputs moves.
     - low
     - The plan is corrected. Their paths into the macros are timed by the
       sign-off at both corners.
     - Sign-off setup and hold of the part in every mode
   * - G6
     - The area model of 18.1 um2 a flop predicts 35,275 um2 of saving, the
       synthesis gave 12,236 um2, so groups under about 7 flops cost area.
     - low
     - The plan now takes the saving from the two netlists and keeps the group
       size of 3 on power, which is the target.
     - Synthesis area of both netlists
   * - G7
     - The table of gated flops by unit left out 71 flops.
     - low
     - The table now has the register port and reset control rows.
     - Gating coverage table of the power script on the final netlist

Resets and power inputs, release 1.9
------------------------------------

The plan's new reset scheme (Plan, Clocks, resets and modes, with the Interface
specification's Resets and Standby) was reviewed by a reviewer who had only the
requirements, the plan, the Interface specification and the Integration notes,
and who worked the cases cycle by cycle from the documents alone. The review ran
on the plan with an asynchronous front-end reset asserted from the counter, and
H5 led to the synchronous clear that the part now has. The drain and pulse bench
is ``tests/reset_pulse_tb.sv``, run by ``make gated12-reset-tests``, and the
reset-domain check is ``make gated12-reset-domains``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - H1
     - A dip on ``pwr_good_sw`` with ``close_sw`` at 0 closes, resets and
       reopens the switched banks by itself. About a third of the lost words
       then read as OKAY with wrong data, and software sees only
       ``STATUS.sw_open`` low for 7 cycles.
     - high
     - Open. A sticky status bit or an automatic ``close_sw`` would be a new
       function, outside this release. The Integration notes require the
       power controller to drive both inputs from registers and to follow the
       handshake.
     - None, listed in the Integration notes
   * - H2
     - The front-end clear at the second edge could drop a read-modify-write
       that waits on the test's lock, if its lock wait were front-end state.
     - high
     - None needed. The buffer, its read-modify-write and lock wait and the
       read pipeline are on the drain reset, and the plan now names the
       front-end registers.
     - Bench cases drain_chain and drain_claim
   * - H3
     - The analyzer reads the switched fail maps through the clamps after the
       March. A close during the analysis turns a failing switched bank into
       tested and passed.
     - high
     - Open. It does not come from this change's resets or power inputs, and
       the fix (a live bit on the fail-map readout, ``sw_idle`` low while the
       analysis runs) changes the analyzer.
     - None, listed in the Integration notes
   * - H4
     - The registers clear during the drain, so a transparent test could
       restore its word in the bank that ``BIST_CFG`` names after the clear.
     - medium
     - None needed. The engine takes the bank at the start of the test.
     - Bench case drain_chain, on bank 1
   * - H5
     - The first stage of the counter drives an asynchronous front-end reset,
       so its clear reaches the bank side through clear-to-Q arcs that the
       timer does not follow, and ``sw_open_q`` samples a signal that clears
       at any time.
     - medium
     - The front-ends, registers and TAP ``hclk`` side now clear
       synchronously, and ``front_reset`` masks their requests and commands
       in the cycle before. The report of the old scheme gave up to -2.922 ns
       at the macros. ``STATUS.sw_open`` is given with its one-edge
       uncertainty.
     - Sign-off setup and hold; make gated12-reset-assertion-timing; the
       reset-domain check
   * - H6
     - A pulse shorter than the clear pins' minimum width closes the clamps
       without clearing ``sw_open``, so a torn word can pass with its live bit.
     - medium
     - The Integration notes require a pulse of 1 ns at least.
     - None, a rule of integration
   * - H7
     - With ``tck`` slow or stopped, a ``tck`` side cleared only through its
       synchronizer would keep its toggle and replay a command.
     - medium
     - None needed. The ``tck`` side clears at once, and only its release
       waits for ``tck``. The plan now says so.
     - Locked bench, test tap (resets at every cycle of a crossing)
   * - H8
     - A March or apply accepted just before ``hresetn`` runs through the
       drain and overwrites words of every bank.
     - low
     - Open. A March destroys the contents by design, and the behaviour is
       that of every release. A command written at the first edge of the
       reset is masked now.
     - None, listed
   * - H9
     - A fuse bank already out of reset can hand over its header while
       ``hresetn`` is low, and the load then ends with a bad header.
     - low
     - The Integration notes now require ``fuse_valid`` low while ``hresetn``
       is low.
     - Locked bench, test fuse
   * - H10
     - The outcome of a reset shorter than 18 cycles was wrong in the
       specification.
     - low
     - Corrected in the Interface specification (Resets).
     - None
   * - H11
     - ``test_mode`` falling soon after ``hresetn`` releases the drain reset
       until the 18th edge.
     - low
     - Open. The rule that ``hresetn`` stays low 22 cycles after
       ``test_mode`` falls gives a full reset before release.
     - None, listed
   * - H12
     - Two outcomes were open: a switched write that retires at the edge where
       ``sw_open`` falls, and a read served from the port's own buffer when
       its bank closes.
     - low
     - The first is now specified (it retires). The second stays open.
     - Bench cases pulse_one_edge and pulse_between_edges
   * - H13
     - Four sentences contradicted the new scheme (registers reset "at once",
       TAP toggles "at once", "18 cycles after" against "the 18th edge", and
       the reason for 22 cycles).
     - low
     - Corrected in the plan and the Interface specification.
     - None

Alive check, release 1.10
-------------------------

Release 1.10 takes the region's alive flag into one register per port at E4 and
decides everything about a switched word from it in C5 (Plan, Power and
isolation). The change was reviewed by a reviewer who had only the requirements,
the plan, the Interface specification and the Integration notes. Worked through
the documents, the ordinary cases held together: the merged word against the
same-port read that takes it, the front-end against its bus copies at every
``hresetn`` edge, and the late drop against the drop by ``sw_open_q``, which set
``write_lost`` once. The findings follow. A zero-delay simulation closes every
clamp at once, so the bench cases ``torn_word`` and ``torn_merge`` force the
clamp outputs to model the skew.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1
     - A word torn in C3 that decodes as uncorrectable, with its live bit at 1,
       is refused at E4 for its syndrome. The plan cancelled the ECC event only
       behind a word that E4 accepted, so the torn word would be logged and
       held as an uncorrectable error.
     - medium
     - None needed in the design, which drops the event of every switched word
       whose sample is 0, whatever its syndrome. The plan's sentence was wrong
       and is corrected, and Standby in the Interface specification says so.
     - Bench cases torn_word and late_close_ecc
   * - A2
     - ``iso_en`` rising 1 ns before E4 reaches the alive sample too late, so
       the read answers OKAY where the specification said ERROR.
     - low
     - Standby now gives the window (about 2 ns, 1.65 ns in the 1.10 layout),
       in which the read may answer OKAY, always with the correct word.
     - ``make gated12-isolation-paths``. Not simulated with delays
   * - A3
     - An armed error injection is spent on a merged write that is refused
       late and dropped.
     - low
     - Specified. The arm clears at the encode, also for a word that is
       dropped afterwards, as for any buffered write dropped after its encode.
     - None
   * - A4
     - Standby, the plan and the Integration notes said that every read in
       flight at an early ``iso_en`` answers ERROR, against the Responses
       table's OKAY for a close between E4 and E5.
     - low
     - Corrected: ERROR, or OKAY with the correct word. The outcome of a read
       served from the port's own buffer when its bank closes stays open (H12).
     - Bench cases late_close_read and late_close_read_own_write
   * - A5
     - Sentences that the change made untrue: outputs "straight from
       registers", the registers that ``hresetn`` clears at once, the revision
       table without 1.10, the 564 port registers, the standby run's list.
     - low
     - Corrected in the plan and the Interface specification.
     - None
   * - A6
     - The alive sample is a single flop. Its slowest path, to
       ``cpu_hreadyout``, leaves it 1.28 ns to settle at the slow corner, and
       no document gives a failure rate.
     - low
     - Open. The kit gives no resolution constant for its flops. The standby
       handshake keeps switched reads away from a rising ``iso_en`` in normal
       operation, and the plan states the figure.
     - ``make gated12-isolation-paths``

The reviewer also proposed a case with ``hresetn`` falling in C4 and C5 of a
read that is refused late. It is the bench case late_refusal_reset.

