Interface specification
=======================

The SRAM subsystem (``sram_subsystem``) is the ECC-protected data RAM of the
microcontroller. It answers two AHB-Lite data ports (CPU and DMA) and one AHB-Lite
register port, all on ``hclk``. The design has ``NUM_BANKS`` banks (the parameter
takes 10 to 14) and is built in two sizes: 14 banks (14 KB) in releases 1.0 to 1.5,
and 12 banks (12 KB) in the 12-bank parts of releases 1.6 to 1.10. Each bank is one
256 x 48 SRAM macro and holds 256 words of 32 data bits, a 7-bit check code and two
spare columns, so 41 of the 48 columns are in use. Banks 0 to 3 are always on, and
the banks from 4 up (4 to 13, or 4 to 11 in the 12-bank part) sit on the switched
supply ``VDD_SW``. Both sizes have the same ports, and where a value follows the
bank count this page gives it for both. This page gives everything that can be seen
at the ports and registers. A test that follows it needs no other document.

Ports
-----

All inputs are sampled on the rising edge of their clock. All outputs of the
AHB-Lite ports, the fuse link, ``sw_idle`` and ``reg_irq`` come from registers,
except ``hreadyout`` and ``hresp`` of the data ports, which pass one gate after
their registers so that a switched word refused by the port's last check at E4
answers ERROR from C5 (see Standby).

.. list-table:: Clocks, resets and power control
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hclk``
     - in
     - 1
     - Main clock, at most 133 MHz (7.5 ns)
   * - ``hresetn``
     - in
     - 1
     - Main reset, low active. Asserted at any time, released in step with ``hclk``
   * - ``tck``
     - in
     - 1
     - Test clock, at most 20 MHz, asynchronous to ``hclk`` and in any ratio to it
   * - ``trstn``
     - in
     - 1
     - TAP reset, low active, asynchronous
   * - ``iso_en``
     - in
     - 1
     - From the power controller. High clamps every signal out of the switched region. Asynchronous
   * - ``pwr_good_sw``
     - in
     - 1
     - From the power controller. High when ``VDD_SW`` is in range. Asynchronous
   * - ``sw_idle``
     - out
     - 1
     - Standby handshake, see Standby

.. list-table:: AHB-Lite ports (``P`` is ``cpu``, ``dma`` or ``reg``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``P_hsel``
     - in
     - 1
     - Slave select
   * - ``P_haddr``
     - in
     - 14 (data ports), 12 (``reg``)
     - Byte address within the port's window
   * - ``P_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``P_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``P_hsize``
     - in
     - 3
     - 0 byte, 1 halfword, 2 word
   * - ``P_hready``
     - in
     - 1
     - Bus ready. An address phase is taken when ``P_hsel``, ``P_hready`` and ``P_htrans[1]`` are high
   * - ``P_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``P_hrdata``
     - out
     - 32
     - Read data
   * - ``P_hreadyout``
     - out
     - 1
     - Transfer done
   * - ``P_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``reg_irq``
     - out
     - 1
     - Interrupt, high from the cycle after any enabled bit of ``IRQ_STATUS`` is set

.. list-table:: Fuse link, TAP and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fuse_data``
     - in
     - 16
     - Fuse word, valid with ``fuse_valid``
   * - ``fuse_valid``
     - in
     - 1
     - Fuse bank offers a word
   * - ``fuse_ready``
     - out
     - 1
     - The loader takes the word at an edge where both are high
   * - ``tck``, ``tms``, ``tdi``, ``trstn``
     - in
     - 1
     - IEEE 1149.1 test access port
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - Test data out and its enable, both changed on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use. 1 during scan test
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. The SRAMs are disabled while it is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain ends. ``scan_out`` reads 0 in the RTL, and the chains are
       stitched in the layout. ``scan_out[6:4]`` come from the switched region
       through clamps

Data ports
----------

Address map
~~~~~~~~~~~

Each data port decodes ``haddr[13:0]``. Bank ``b`` occupies bytes ``b * 1024`` to
``b * 1024 + 1023``, so ``haddr[13:10]`` is the bank and ``haddr[9:2]`` the word.
The banks are not interleaved. Bank numbers from ``NUM_BANKS`` up are not
populated, which is banks 14 and 15 (``0x3800`` to ``0x3FFF``) in the 14-bank part
and banks 12 to 15 (``0x3000`` to ``0x3FFF``) in the 12-bank part. Both ports see
the same memory.

Transfers
~~~~~~~~~

Edge E0 ends the address phase, and En comes n cycles later. A read is done at the
edge where the master samples ``hreadyout`` high. A write is acknowledged at its
data-phase edge, where it enters the port's write buffer.

.. list-table:: Responses
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY with no wait state
   * - Word read
     - OKAY with the corrected word. Without contention the master samples the
       data with ``hreadyout`` high at E5 (four wait states)
   * - Byte or halfword read
     - As a word read. The whole word is returned, and the master picks its lanes
   * - Word write
     - OKAY with no wait state when the port's write buffer is free, or leaves,
       in the address phase. Otherwise the port inserts wait states and raises
       ``hreadyout`` in the cycle after the buffer leaves. The write is posted
   * - Byte or halfword write
     - As a word write. The port reads, corrects, merges and writes back the word
       in the background (read-modify-write). Without contention it reads the old
       word in C1, registers the merged word at E4 and writes it back at E6
   * - Unpopulated bank, ``hsize`` above 2, or an address not aligned to ``hsize``
     - ERROR, two cycles, the first in C1
   * - A closed bank (see Standby and Parallel March)
     - ERROR, two cycles, the first in C1
   * - A read whose word is uncorrectable, or whose bank closed before the
       port's sample at E4
     - ERROR, two cycles, the first in C5, done at E6
   * - A read whose bank closes between E4 and E5
     - OKAY with the correct word at E5. The word was taken with its live bit at
       1 at E3 and the port's alive sample at E4 was 1, so it is complete
   * - Any transfer while the fuse load runs
     - The address phase is taken and ``hreadyout`` stays low until the load
       ends. The transfer is judged at the edge after ``fuse_ready`` falls,
       against the bank state at that moment, and then runs as above. A
       transfer whose address phase ends at the edge where ``fuse_ready`` falls
       is held too

The 5-cycle read latency holds for reads returned with OKAY and no contention.
With contention the bounds below hold, in cycles from E0. A read that answers
ERROR takes one cycle more than the same read with OKAY. The longest read waits
arise when both ports have a byte or halfword write of the word that the read
waits on, and the derivation is given in Worst read wait. When at most one port
has a sub-word write of the word, a read of a bank not under transparent test is
done within 17 cycles.

.. list-table:: Bounds with contention
   :header-rows: 1

   * - Transfer
     - Other banks
     - Bank under transparent test
   * - Read done, OKAY
     - 18
     - 23
   * - Read done, ERROR
     - 19
     - 24
   * - Write acknowledged
     - 17
     - 37

ECC
~~~

Each word is stored as a (39,32) Hsiao SEC-DED codeword. Columns 0 to 31 hold the
data bits and columns 32 to 38 check bits 0 to 6. Check bit ``i`` is the XOR of the
data bits whose syndrome in the table below has bit ``i`` set, and check bits 0 to 3
are stored inverted (pattern ``7'b0001111``). For example, data ``0x00000000`` is
stored with check bits ``0x0F`` and data ``0xFFFFFFFF`` with ``0x0C``. A word of all
zeros, as the clamps return from an unpowered bank, has syndrome ``0x0F`` and
decodes as uncorrectable.

On a read the port recomputes the stored-form check bits from the data and XORs
them with the stored ones. This syndrome is 0 for a clean word, the value in the
table for a single error in a data bit and ``1 << i`` for an error in check bit
``i``.
Any other nonzero syndrome is uncorrectable.

.. list-table:: Syndrome of a single error in data bit ``j`` (hex, and binary
   from check bit 6 to check bit 0)
   :header-rows: 1

   * - ``j``
     - Syndrome
     - ``j``
     - Syndrome
     - ``j``
     - Syndrome
     - ``j``
     - Syndrome
   * - 0
     - ``0x13`` (0010011)
     - 8
     - ``0x29`` (0101001)
     - 16
     - ``0x46`` (1000110)
     - 24
     - ``0x2C`` (0101100)
   * - 1
     - ``0x23`` (0100011)
     - 9
     - ``0x49`` (1001001)
     - 17
     - ``0x1A`` (0011010)
     - 25
     - ``0x4C`` (1001100)
   * - 2
     - ``0x43`` (1000011)
     - 10
     - ``0x31`` (0110001)
     - 18
     - ``0x2A`` (0101010)
     - 26
     - ``0x34`` (0110100)
   * - 3
     - ``0x0D`` (0001101)
     - 11
     - ``0x51`` (1010001)
     - 19
     - ``0x4A`` (1001010)
     - 27
     - ``0x54`` (1010100)
   * - 4
     - ``0x15`` (0010101)
     - 12
     - ``0x61`` (1100001)
     - 20
     - ``0x32`` (0110010)
     - 28
     - ``0x64`` (1100100)
   * - 5
     - ``0x25`` (0100101)
     - 13
     - ``0x0E`` (0001110)
     - 21
     - ``0x52`` (1010010)
     - 29
     - ``0x38`` (0111000)
   * - 6
     - ``0x45`` (1000101)
     - 14
     - ``0x16`` (0010110)
     - 22
     - ``0x62`` (1100010)
     - 30
     - ``0x58`` (1011000)
   * - 7
     - ``0x19`` (0011001)
     - 15
     - ``0x26`` (0100110)
     - 23
     - ``0x1C`` (0011100)
     - 31
     - ``0x68`` (1101000)

A single-bit error is corrected and the read answers OKAY. The stored word is not
rewritten, so every later read corrects it again. A double-bit error answers ERROR.
The reading port's event is logged in ``ECC_LOG`` and a corrected one is counted in
``ECC_COUNT``. A read or read-modify-write whose word is refused because its live
bit or the region's alive flag is missing (see Standby) is neither logged nor
counted, and a refused read-modify-write shows only in ``IRQ_STATUS.write_lost``.

A read-modify-write also decodes its old word. A correctable old word is
corrected, counted, logged with ``ECC_LOG[23]`` set and sets
``IRQ_STATUS.ecc_corrected``. If the old word is uncorrectable, the merged word is
written back with its check bits XORed with ``7'b0000011``, so that later reads see
syndrome ``0x03`` and answer ERROR. The event is logged with ``ECC_LOG[22]`` and
``[23]`` set and the old word's syndrome, and sets ``IRQ_STATUS.rmw_poisoned``, not
``ecc_uncorrectable``. A read of that word by the same port while the word is still
in its buffer answers ERROR, and since it decodes nothing it is no ECC event of its
own. Note that a poisoned word that takes one more upset in check bit 0 or 1 reads
syndrome ``0x02`` or ``0x01`` and is then corrected, with wrong data.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CPU and DMA on one bank in one cycle
     - The CPU goes first. The DMA port never loses more than two arbitration
       cycles in a row to the CPU, then it goes first once. Urgent accesses (the
       transparent test's, and a buffered write that a read waits on) still go
       ahead of it
   * - Both ports write one word at the same edge
     - The CPU's write takes effect first, so the DMA's value remains
   * - Writes of both ports to one word at different edges
     - They take effect in the order of their acknowledgement
   * - A read whose address phase ends before the other port's write to the word
       is acknowledged
     - Returns the old or the new value. Ending at or after that edge, it
       returns the new value
   * - A port reads a word held in its own write buffer
     - The read returns the buffered data in 5 cycles, unless the other port's
       buffer holds the word too
   * - A port accesses a word held in the other port's write buffer
     - A read waits until that write has retired, even if its own buffer also
       holds the word. The retire is urgent from the cycle after the read starts
       to wait, and from then on it goes ahead of the owner's own reads, which
       can wait one or two cycles for it. When the reading port's own buffer
       holds an earlier write of the word, that write is urgent from the same
       cycle, because the other write retires after it. A write is acknowledged
       as usual and retires after that write
   * - A port reads the word of its own read-modify-write
     - The read returns the merged word in 5 cycles
   * - A port accesses the word of the other port's read-modify-write
     - As above: a read waits until the write-back is done, and a write retires
       after it
   * - A port writes a word on which the other port has a read waiting
     - The write is held in wait states until that read has been issued to the
       bank
   * - Two writes of the same port back to back
     - The second waits in its data phase until the first has left the buffer
   * - Transparent test against a port on the tested word
     - The test starts a word only when neither port's buffer holds a write or
       read-modify-write of the tested bank. From its first read to the cycle
       after the restore the word is locked, and a port's read of it waits at
       most 6 cycles. A port write to it is acknowledged as usual and retires
       after the restore. A port that waits on the lock does not hold off other
       requesters
   * - Transparent test against a port on another word of the tested bank
     - The test's inversion, read-back and restore take three cycles in a row
       ahead of both ports. Its first read takes only cycles that no port
       wants, and only while no buffered write of the bank is held, so a test
       word never starts while a read waits on a buffered word. A port access
       to the bank loses at most 6 cycles to the test. While the test claims
       the bank, a new write of the bank waits in its data phase (see
       Transparent test)
   * - Both ports log an ECC event in one cycle
     - See ECC log. With no uncorrectable event held, the log takes the
       uncorrectable one of the two, else the CPU's
   * - An ECC event while ``ECC_LOG`` holds an uncorrectable event
     - [31] and [23:0] stay. [30] is set if the new event is uncorrectable
   * - A write that clears ``ECC_LOG`` and an event logged at the edge that ends
       its data phase
     - The log holds the new event, with [30] at 0
   * - A write that clears ``ECC_LOG`` and an event logged at the edge that ends
       its address phase
     - The event is logged and then cleared with the log one edge later. Its
       ``IRQ_STATUS`` bit stays set
   * - A read of ``ECC_LOG`` and an event
     - An event logged at the edge that ends the read's address phase is in
       the data, and one logged at the next edge, which ends the wait state, is
       not (see Register port)
   * - ``IRQ_STATUS.ecc_overrun`` set at the edge where a write to
       ``IRQ_STATUS`` with bit 9 at 1 ends its data phase
     - The bit stays set
   * - A write that clears ``ECC_LOG`` and an uncorrectable event logged at the
       edge that ends its data phase, with an uncorrectable event held
     - The log holds the new event with [30] at 0, so ``ecc_overrun`` is not set
   * - Both ports find their words uncorrectable in one cycle, with no
       uncorrectable event held
     - The log takes the CPU's event with [30] at 0, and ``ecc_overrun`` is not
       set. Both events set their own ``IRQ_STATUS`` bits
   * - Both ports find their words uncorrectable in one cycle, with an
       uncorrectable event held
     - [30] and ``ecc_overrun`` are set at that edge if [30] was 0. If [30] was
       already 1, nothing changes but the ports' own ``IRQ_STATUS`` bits
   * - ``hresetn`` asserted while an overrun is being logged
     - ``reg_irq`` falls at once, and ``ECC_LOG``, ``IRQ_STATUS``
       (``ecc_overrun`` too) and ``IRQ_ENABLE`` are 0 from the edge after the
       first one at which ``hresetn`` is low. The read cut by the reset logs
       nothing, so
       after the release an overrun needs a new uncorrectable event to be held
       and a second one to arrive

Worst read wait
~~~~~~~~~~~~~~~

The longest wait comes from a chain of two read-modify-writes of one word. Each
takes the bank for its read in one cycle and for its write-back five cycles
later, and the second can read only after the first has written back. The
example below is a DMA read of word X on the bank under transparent test,
counted from its own E0. The test reads X first, and then both ports post a byte
write of X, the DMA's first, so the DMA read must wait for the CPU's write,
which waits for the DMA's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event at the bank
   * - E-2
     - The test's first read of X, while neither buffer holds a write of the
       bank. X is locked from here
   * - E-1
     - The DMA byte write of X is acknowledged. Its read-modify-write read
       waits for the lock
   * - E0
     - The CPU byte write of X is acknowledged and waits behind the DMA's. The
       DMA read's address phase ends, and the read waits on the CPU's buffer
   * - E1 to E3
     - The test's inversion, read-back and restore
   * - E4
     - The last cycle of the lock
   * - E5
     - The DMA read-modify-write reads X. It is urgent, because its own port's
       read waits on the CPU's later write
   * - E10
     - The DMA write-back, five cycles after its read
   * - E11
     - The CPU read-modify-write reads X. It is urgent, because the DMA read
       waits on it, so it goes ahead of a CPU read that wants the same cycle
   * - E16
     - The CPU write-back. The DMA read is free from the next cycle
   * - E17, E18
     - Two ordinary CPU requests, which the DMA may lose in a row
   * - E19
     - The DMA read is sampled by the SRAM, and it is done at E23

The wait is 4 cycles of the lock, 6 and 6 of the two read-modify-writes and 2
of CPU priority, which with the 5 cycles of the read itself gives 23. On a bank
without the test, nothing holds the DMA read-modify-write after E-1. The CPU
can be given ``hreadyout`` high for its write only if its buffer was free in
the address phase, so it has no request at E0, and the DMA reads X there. Every
later event comes five cycles earlier, and the read is done at E18. Since the
test starts no word while a buffer holds a write of its bank, it cannot place
its inversion, read-back and restore inside such a chain. Its claim of the bank
(see Transparent test) does not change that, because the claimed first read
still waits for both buffers and takes no cycle that a port read wants.

A port whose urgent buffer goes ahead of its own read cannot lengthen this
chain on another bank. The reading port's buffer holds its own write of X, so
it has no write of another bank that could be urgent.

Register port
-------------

The register port decodes ``reg_haddr[11:0]``. Only word transfers are accepted.
Reads take one wait state and writes none. A read returns the register as it
stands after the edge that ends its address phase. Another size, or an address not
in the table, answers ERROR. A write to a read-only register is ignored with OKAY.
Bits not listed read 0 and are ignored on write. ``IRQ_STATUS`` bits are cleared
by writing 1. Every read-only result register resets to 0.

The bank registers ``FAIL_LO``, ``FAIL_HI`` and ``REPAIR`` exist for banks 0 to
``NUM_BANKS`` - 1. In the 12-bank part they end at 0x0DC and 0x12C, and the
offsets of banks 12 and 13 (0x0E0 to 0x0EC, 0x130 and 0x134) answer ERROR like
any other address not in the table.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4D42, [15:8] ``NUM_BANKS`` (0x0E, or 0x0C in the 12-bank part),
       [7:0] revision, 0x01 or 0x02 (see Revisions)
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``close_sw`` (standby close), [1] ``steer_en`` (repair steering during
       the March), reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``sw_idle``, [1] ``sw_open``, [2] ``fuse_done``, [3] ``bist_busy``
       (March and analysis), [4] ``bist_done``, [5] ``tbist_busy``,
       [6] ``tbist_done``, [7] ``ports_closed`` (all banks closed to the ports
       for a March). ``bist_done`` clears when the next March is accepted, and
       ``tbist_done`` when the next transparent test is
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - Interrupt bits, see below
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``, reset 0
   * - 0x014
     - ``ECC_COUNT``
     - RO, a write clears both counts
     - [15:0] CPU correctable count, [31:16] DMA correctable count, saturating
       at 0xFFFF. A corrected event at the edge that ends the clearing write's
       data phase is not counted
   * - 0x018
     - ``ECC_LOG``
     - R, a word write clears it
     - Logged event, reset 0, see ECC log: [13:0] byte address of the word (bits 1:0
       are 0), [14] port (1 DMA), [21:15] syndrome, [22] uncorrectable,
       [23] read-modify-write, [30] overrun, [31] valid
   * - 0x01C
     - ``INJ_DATA``
     - RW
     - Mask XORed into data bits 31:0 of the armed port's next codeword,
       reset 0
   * - 0x020
     - ``INJ_CTRL``
     - RW
     - [6:0] mask XORed into the check bits, [8] arm the CPU port, [9] arm the
       DMA port, reset 0
   * - 0x040
     - ``BIST_CMD``
     - WO, reads 0
     - [0] start the parallel March, [1] start the transparent test, [2] apply
       the analyzer's repair words to the repair registers, [3] stop the
       transparent test
   * - 0x044
     - ``BIST_CFG``
     - RW
     - [1:0] data background (0 solid, 1 checkerboard, 2 column stripes, 3 row
       stripes), [5:4] transparent bank (0 to 3), reset 0
   * - 0x048
     - ``BIST_RESULT``
     - RO
     - [15:0] bank failed in the last March, [31:16] bank tested (open for the
       whole March). The bits of bank numbers from ``NUM_BANKS`` up read 0:
       [15:14] and [31:30] in the 14-bank part, [15:12] and [31:28] in the
       12-bank part
   * - 0x04C
     - ``BIST_REPAIRABLE``
     - RO
     - [15:0] bank repairable, [31:16] bank failed a spare column. Unpopulated
       banks read 0 as in ``BIST_RESULT``
   * - 0x050
     - ``TBIST_RESULT``
     - RO
     - [7:0] word address of the first failure, [12] failed, [13] done
   * - 0x060 + 4n
     - ``ELEMENT`` n (0 to 7)
     - RW
     - [11:0] March element n, see below. Reset to March C-
   * - 0x080 + 8b
     - ``FAIL_LO`` b (0 to 13, or 0 to 11)
     - RO
     - Failing columns 31:0 of bank b in the last March
   * - 0x084 + 8b
     - ``FAIL_HI`` b
     - RO
     - [8:0] failing columns 40:32 of bank b
   * - 0x100 + 4b
     - ``REPAIR`` b (0 to 13, or 0 to 11)
     - RO
     - [15:0] repair word in use for bank b, [31:16] repair word from the analyzer
   * - 0x140
     - ``FUSE_STATUS``
     - RO
     - [0] done, [1] time-out, [2] bad header, [3] bad parity, [15:8] bank words
       loaded

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``ecc_corrected``
     - A read or a read-modify-write corrected a single-bit error
   * - 1
     - ``ecc_uncorrectable``
     - A read found its word uncorrectable
   * - 2
     - ``rmw_poisoned``
     - A read-modify-write found its old word uncorrectable
   * - 3
     - ``fuse_error``
     - The fuse load ended by time-out, bad header or bad parity
   * - 4
     - ``bist_done``
     - The redundancy analysis after a March ended
   * - 5
     - ``tbist_done``
     - The transparent test finished its last word (not after a stop)
   * - 6
     - ``write_lost``
     - A buffered write to a switched bank was dropped (see Standby)
   * - 7
     - ``cmd_refused``
     - A BIST command was refused (see Commands from both sides)
   * - 8
     - ``cmd_dropped``
     - A TAP command was dropped at ``trstn`` (see Resets)
   * - 9
     - ``ecc_overrun``
     - ``ECC_LOG[30]`` changed from 0 to 1 (revision 0x02 only, see ECC log)

An event that sets a bit at the edge where a write to ``IRQ_STATUS`` clears it
leaves the bit set. Every bit reaches ``reg_irq`` in the same way, one edge after
it is set while enabled.

ECC log
~~~~~~~

``ECC_LOG`` holds one ECC event. An event is logged one edge after a read
registers its data for ``hrdata`` or a read-modify-write its merged word, which is
E5 without contention, because the word of a switched bank is accepted only at
that edge (see Standby). A new event replaces the log, unless the log holds an
uncorrectable event ([31] and [22] set, from a read or a read-modify-write). That
event is held until software clears the log, so that the address which the error
handler needs is never overwritten by a later corrected error. While it is held, an
event of either port leaves [31] and [23:0] as they are, and an uncorrectable one
sets [30] (overrun). Corrected events are still counted in ``ECC_COUNT``, and
every event raises its ``IRQ_STATUS`` bit as usual.

For example, a read that corrects a single error in the word at byte address
``0x0100`` and then a DMA read that finds the word at ``0x0204`` uncorrectable leave
``0x80404204`` with the DMA's syndrome added in [21:15]. A later corrected CPU read
leaves that value, and a later uncorrectable read sets [30] as well.

When both ports log an event in one cycle and no uncorrectable event is held,
``ECC_LOG`` takes the uncorrectable one of the two, and otherwise the CPU's.
Note that when both are uncorrectable the DMA's shows only in ``IRQ_STATUS``, as in
release 1.2, and [30] stays 0. With an uncorrectable event held, the pair sets [30] if either of them
is uncorrectable. Both ports' corrected events are counted.

A word write to ``ECC_LOG`` clears it to 0, whatever its data, at the edge that
ends its data phase. An event logged at that same edge goes into the cleared
register with [30] at 0, so the clear never drops an event that meets it. A
write of another size answers ERROR and changes nothing. ``hresetn`` clears the
log, and a transfer cut by the reset logs nothing.

An event that arrives between the handler's read of the log and its clearing
write is cleared unseen, although its ``IRQ_STATUS`` bit stays set. A handler
that must not lose an address therefore clears the ECC bits of ``IRQ_STATUS``,
reads ``ECC_LOG``, clears it, and then reads ``IRQ_STATUS`` and ``ECC_LOG`` again.
An ECC bit set again while the log reads 0 means that an event came after the
bits were cleared and was either in the first read of the log or cleared unseen.
A corrected event needs no clearing, since the next event replaces it.

In revision 0x02, ``IRQ_STATUS.ecc_overrun`` is set at the edge where ``ECC_LOG[30]``
changes from 0 to 1, which is the edge that logs an uncorrectable event (of either
port, or both) while an uncorrectable event is held with [30] at 0 and no clearing
write of ``ECC_LOG`` ends at that edge. The bit is cleared by writing 1 and reset
to 0 by ``hresetn``, and with ``IRQ_ENABLE[9]`` set it raises ``reg_irq`` one edge
later, as the other bits do. Further uncorrectable events while [30] is 1 do not
set it again, so a handler clears ``ECC_LOG`` as well as the bit to be told of the
next overrun. For example, with the uncorrectable event of ``0x0204`` held, a
second uncorrectable read sets [30] and ``ecc_overrun`` at the same edge, a
third sets neither again, and after a clearing write of ``ECC_LOG`` and of the bit
the next two uncorrectable reads set both once more.

Releases up to 1.2 keep the last event in every case and ignore a write to
``ECC_LOG``, so software written for them never clears the log and, after the
first uncorrectable error, reads that error's address until the next reset.

An armed port applies the injection masks when it encodes its next codeword, which
is the buffer's word for a word write and the merged word for a read-modify-write,
and its arm bit clears then, also for a word that is dropped afterwards (see
Standby). The masks also reach the spare copy of a repaired
column. A read that the port answers from its own buffer returns the clean data.

Revisions
~~~~~~~~~

Software tells the parts apart by ``ID``, whose bits [15:8] give the bank count
and bits [7:0] the revision. The 14-bank 133 MHz part has no spare cells, so of
the 14-bank parts only the 150 MHz part with ECO 2 has the overrun interrupt, which
is a change of its metal layers alone. The RTL of the 12-bank part carries ECO 1
and ECO 2, so it has the function of release 1.5, reads revision 0x02 and has the
interrupt. Where a revision lacks bit 9, it reads 0 in ``IRQ_STATUS`` and
``IRQ_ENABLE`` and is ignored on write.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - ``ID``
     - ``ECC_LOG``
     - ``IRQ_STATUS.ecc_overrun``
   * - 1.0 to 1.2
     - 133 MHz, 14 banks
     - 0x4D420E01
     - Keeps the last event, a write is ignored
     - No
   * - 1.3 (ECO 1)
     - 133 MHz, 14 banks
     - 0x4D420E01
     - Holds an uncorrectable event until a clearing write
     - No
   * - 1.4
     - 150 MHz, 14 banks
     - 0x4D420E01
     - As 1.3
     - No
   * - 1.5 (ECO 2)
     - 150 MHz, 14 banks
     - 0x4D420E02
     - As 1.3
     - Yes
   * - 1.6
     - 133 MHz, 12 banks
     - 0x4D420C02
     - As 1.3
     - Yes
   * - 1.7
     - 133 MHz, 12 banks
     - 0x4D420C02
     - As 1.3
     - Yes
   * - 1.8 (clock gating)
     - 133 MHz, 12 banks
     - 0x4D420C02
     - As 1.3
     - Yes
   * - 1.9 (resets)
     - 133 MHz, 12 banks
     - 0x4D420C02
     - As 1.3
     - Yes
   * - 1.10 (alive check)
     - 133 MHz, 12 banks
     - 0x4D420C02
     - As 1.3, each event one edge later
     - Yes

Release 1.10 keeps the ``ID`` of 1.6 to 1.9 and differs from 1.9 only in the
timing of the ECC events and in Standby. Up to release 1.9 an ECC event is logged
at E4 without contention, so ``ECC_LOG``, ``ECC_COUNT``, the event's
``IRQ_STATUS`` bit and ``reg_irq`` change one edge earlier than in 1.10, and
``hreadyout`` and ``hresp`` come straight from registers.

Release 1.9 keeps the ``ID`` of 1.6 to 1.8 and differs from them at the ports only
in Resets and Standby. Up to release 1.8 the minimum ``hresetn`` is 16 cycles, the
drain reset comes 12 cycles after ``hresetn`` falls, the front-ends and registers
reset at once, a pulse on a power input that no edge samples leaves the
switched reset released, and a transfer whose address phase ends at the edge
where ``sw_open`` falls answers ERROR in C1.

March test
----------

Elements
~~~~~~~~

A March is a list of up to eight elements, each an address order and up to four
operations on every word. ``ELEMENT`` n holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Valid. The March ends at the first element that is not valid
   * - [1]
     - Address order, 0 up (0 to 255), 1 down
   * - [3:2]
     - Number of operations minus 1
   * - [5:4], [7:6], [9:8], [11:10]
     - Operations 0 to 3. Bit 1 is 1 for a write and 0 for a read, bit 0 is the
       data: 0 for the background, 1 for its complement

The reset value is March C-: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down
(r1, w0), up (r0), which is 10 operations on each of the 256 words (``ELEMENT`` 0 to
7 read 0x021, 0x0C5, 0x095, 0x0C7, 0x097, 0x001, 0, 0) from reset on. The engine
loads element n + 1 from its register when it finishes element n, so a write during
a March changes the elements that it has not yet begun.

The background gives each physical column ``c`` (0 to 40) of word ``a`` a value,
and operations with data 1 use its complement:

.. list-table::
   :header-rows: 1

   * - ``BIST_CFG[1:0]``
     - Background bit
   * - 0, solid
     - 0
   * - 1, checkerboard
     - ``c[0] ^ a[0]``
   * - 2, column stripes
     - ``c[0]``
   * - 3, row stripes
     - ``a[0]``

Parallel March
~~~~~~~~~~~~~~

``BIST_CMD[0]`` or the TAP starts a March of every open bank together. From the
cycle after the start is accepted, ``STATUS.ports_closed`` and ``bist_busy`` are
set and all banks are closed to the data ports: new transfers answer ERROR,
buffered writes retire and read-modify-writes finish. The March then issues one
operation every cycle to all banks, with no gap between elements. It tests all 41
columns unless ``CTRL.steer_en`` is set. With steering, columns 0 to 38 are written
and judged through the repair words in use, so a spare in use takes the background
of the column that it repairs, and that column is judged in its spare. A spare in
use is left out, and a spare that is not in use is still tested and reported. The
ports reopen when the March ends, before the analysis.

A bank is tested if it is open when the March starts and in every cycle until the
March ends. A switched bank counts as open for the March while ``STATUS.sw_open``
is 1, whether ``CTRL.close_sw`` is set or not. A switched bank that was closed at
any point reads as not tested in ``BIST_RESULT`` and never as passed.

The redundancy analyzer then reads the fail map of one bank a cycle.
``FAIL_LO``, ``FAIL_HI``, ``BIST_RESULT[15:0]``, ``BIST_REPAIRABLE`` and
``REPAIR[31:16]`` are cleared when the March ends and filled over the next
``NUM_BANKS`` + 5 cycles (19 with 14 banks, 17 with 12). ``bist_busy`` covers the
March and the analysis, and ``bist_done`` (in ``STATUS`` and ``IRQ_STATUS``) is set
when the analysis ends, so every result is readable from then on. With idle ports,
a March C- takes 2,586 cycles from the ``BIST_CMD`` write to ``bist_done`` in the
14-bank part (the limit is 2,600). Only the analysis depends on the bank count, so
the 12-bank part takes two cycles fewer, 2,584, as counted from the RTL rather
than measured. Busy ports add the time that their transfers take to drain.

The analyzer gives each bank a repair word:

.. list-table:: Repair word (also the fuse word of a bank)
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - Spare 0 column, logical column 0 to 38
   * - [6]
     - Spare 0 valid
   * - [7]
     - Even parity of bits 6:0
   * - [13:8]
     - Spare 1 column
   * - [14]
     - Spare 1 valid
   * - [15]
     - Even parity of bits 14:8

Logical columns 0 to 31 are the data bits and 32 to 38 the check bits. Spares are
physical columns 39 and 40, and a valid spare field that names a column above 38
repairs nothing. The failing logical columns are assigned lowest first to the spares
that did not fail, spare 0 first. If only spare 1 works, the lowest failing column
goes to spare 1. An unused half of the word is 0x00, and a word of all zeros means
no repair. ``BIST_REPAIRABLE[b]`` is 1 when bank ``b`` has at most two failing
columns, spares included. An unrepairable bank's word repairs its lowest failing
columns.

The format is the same in both sizes. For example, a bank whose columns 13 and 34
fail gets ``0xE24D``, with column 13 in spare 0 (``0x4D``) and column 34 in spare 1
(``0xE2``).

``BIST_CMD[2]`` copies the analyzer's words of all banks into the repair
registers. A port write stores each repaired column in its spare and also in its
own place, and it writes 0 to a spare that is not in use. When a bank's repair
word changes, by an apply or a fuse load, its stored contents must be taken as
unknown and written before they are read.

Transparent test
~~~~~~~~~~~~~~~~

``BIST_CMD[1]`` tests the always-on bank in ``BIST_CFG[5:4]`` while the ports run.
Every pass starts at word 0 of the bank, also after a stop. For each word, from
address 0 up, it reads the stored value of all 41 columns,
writes its complement, reads it back and restores the value. A read-back that
differs from the complement is a failure. ``TBIST_RESULT`` keeps the address of
the first failing word. Its fields are cleared at the next start.

The first read of a word takes only cycles that no port wants, and only while
neither port's buffer holds a write of the bank. The inversion, read-back and
restore follow in three cycles ahead of both ports (see Requests that meet).
After each restore the test pauses for 13 cycles, so the urgent accesses of two
words start at least 19 cycles apart. Each word takes at least 19 cycles, and a
test of an idle bank takes about 4,860 cycles. Under dense traffic to the bank
a pass took 5,586 to 5,811 cycles, and the slowest read of the tested bank took
15 cycles. Under a stream of byte writes to the tested bank a pass took about
9,800 cycles, with the claim (bench run transparent in the whole sign-off of
``8e88c8e``).

A port that writes bytes to the tested bank every few cycles keeps its buffer
busy, so the test claims the bank when its first read has been refused in 16
cycles. From the next cycle on, neither port acknowledges a new write of the
bank. Such a write waits in its data phase with ``hreadyout`` low, as a second
write waits while the buffer is full, and a byte or halfword write of the bank
does not read its old word in its data phase. A write that was given
``hreadyout`` high before the claim is acknowledged as usual. Reads, and writes
of other banks, are not affected. The buffers drain, and the first read then
takes the next cycle that no port wants. The claim ends when the first read is
granted, when the test stops, or when ``hresetn`` starts the drain. The first
read of every word is therefore granted within 37 cycles of the test's first
request of it, which allows 16 refused cycles before the claim and 21 under it.

After the read-back of the last word has been judged, ``tbist_busy`` falls and
``tbist_done`` is set in ``STATUS``, ``TBIST_RESULT`` and ``IRQ_STATUS``.
``BIST_CMD[3]`` stops the test at the next word boundary, so no word is left
inverted. After a stop ``tbist_busy`` falls and ``tbist_done`` is not set. A stop
while no transparent test runs does nothing.

Commands from both sides
~~~~~~~~~~~~~~~~~~~~~~~~

Commands from the register port and the TAP are registered once and then judged
together:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A start while the March, the analysis or the transparent test is busy, or
       within two cycles of an accepted start
     - Refused
   * - ``BIST_CMD[0]`` and ``[1]`` set together
     - The March starts and the transparent start is refused
   * - ``BIST_CMD[1]`` and ``[3]`` set together
     - The transparent test starts, and the stop does nothing
   * - A TAP command in the same cycle as a ``BIST_CMD`` write
     - The register port's command is judged as usual, and the TAP's is refused
       as a whole
   * - Apply (``[2]``) or stop (``[3]``)
     - Always carried out
   * - A TAP command sent while the previous one is still crossing to ``hclk``
     - Refused in the TAP (see TAP)

Every refusal except the last sets ``IRQ_STATUS.cmd_refused``.

Fuse link
---------

After ``hresetn`` is released, the loader raises ``fuse_ready`` at the first edge
and keeps it high until the load ends. During ``hresetn`` the load goes on until
the drain reset, 18 cycles after ``hresetn`` falls, which drops ``fuse_ready``. It
takes a word at every edge where ``fuse_valid`` and ``fuse_ready`` are high. The
fuse bank starts its stream at the first word after each ``hresetn``. The stream
is:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Header: [15:8] signature 0xA5, [7:0] number n of bank words that follow, at
       most ``NUM_BANKS`` (14, or 12 in the 12-bank part). A header with n = 0 ends
       the load with no repair and no error
   * - 1 to n
     - Repair word of bank 0 to n - 1

Banks after the last word get no repair. A word is accepted at any of the 256 edges
after the previous word was taken (for the header, after ``fuse_ready`` rose). If
none comes, the load ends at the 256th by time-out. A time-out, a bad header
(another signature, or n above ``NUM_BANKS``) or a bank word with bad parity in
either byte ends the load: the banks not yet loaded get no repair,
``FUSE_STATUS`` tells why, and ``IRQ_STATUS.fuse_error`` is set. A word is checked
in the cycle after it is taken, and ``fuse_ready`` falls at the end of that cycle
when the load ends. A word that the fuse bank hands over in that cycle is dropped.

A full stream is 15 words in the 14-bank part (header ``0xA50E``) and 13 words in
the 12-bank part (header ``0xA50C``), and the bank words have the format of the
repair word in both. Note that a stream written for 14 banks with n = 13 or 14
ends the load of the 12-bank part with a bad header, so no bank gets repair.

An apply (``BIST_CMD[2]``) in the same cycle as a fuse word's write to the repair
registers wins for all banks.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0001``. The instruction changes on the rising edge of ``tck`` that leaves
Update-IR, and Test-Logic-Reset selects ``IDCODE``.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, the parameter ``IDCODE`` (default 0x15A12001, set by chip integration)
   * - 0x2
     - ``BIST_CMD``
     - 4 bits, as ``BIST_CMD`` of the register port. Capture-DR loads 0, and
       Update-DR sends a non-zero value to ``hclk`` on the falling edge of ``tck``
   * - 0x3
     - ``BIST_STATUS``
     - 32 bits: [0] ``bist_busy``, [1] ``bist_done``, [2] ``cmd_refused``,
       [3] ``cmd_dropped``, [4] ``fuse_done``, [31:16] ``BIST_RESULT[15:0]``
   * - 0x4
     - ``REPAIR``
     - 16 x ``NUM_BANKS`` bits, the analyzer's repair words: 224 bits in the
       14-bank part and 192 in the 12-bank part. Bit 0 of bank 0 comes out of
       ``tdo`` first, and bank ``b`` fills bits ``16b`` to ``16b + 15``.
       Capture-DR loads zeros during a March and its analysis, and until
       ``bist_done`` has passed a synchronizer into ``tck``
   * - 0xF
     - ``BYPASS``
     - 1 bit

Other codes select ``BYPASS``. The ``BIST_STATUS`` bits are the register port's
bits of the same names in ``STATUS``, ``IRQ_STATUS`` and ``BIST_RESULT``, taken
into ``tck`` through synchronizers. A command sent while the previous one is still
crossing to ``hclk`` is refused. That refusal is added to ``BIST_STATUS[2]`` at the
next Capture-DR of ``BIST_STATUS`` only, and it does not set ``IRQ_STATUS``.

Standby
-------

Entry is a handshake. Software sets ``CTRL.close_sw``. From then on new transfers to
the switched banks (4 to 13, or 4 to 11 in the 12-bank part) answer ERROR, and the
buffered writes and read-modify-writes of those banks finish. A transfer whose
address phase ends at the same edge as the data phase of that ``CTRL`` write is
judged by the old value of ``close_sw``, both when it is set and when it is cleared.
``sw_idle`` is high from the cycle after ``close_sw`` is set and no transfer,
buffered write or March that touches a switched bank is in flight, and it falls the
cycle after either stops being true. The power controller raises ``iso_en`` only
after that, and may then drop ``pwr_good_sw``. While ``iso_en`` is high, or
``pwr_good_sw`` is low, the switched banks are closed, their contents are lost,
and their transfers answer ERROR. ``STATUS.sw_open`` falls at the first ``hclk``
edge after ``iso_en`` rises or ``pwr_good_sw`` falls (one edge later if the input
changes just before an edge), and a transfer to a
switched bank whose address phase ends after that edge answers ERROR. One whose
address phase ends at that edge is still taken as open: a read answers ERROR at
E6, and a write is acknowledged and then dropped with ``IRQ_STATUS.write_lost``.
A pulse of at least 1 ns on either input closes the switched banks in the same
way, even one that no edge samples, and runs the whole exit sequence below again
from the end of the pulse.

Exit: the power controller raises ``pwr_good_sw``, then drops ``iso_en``. The
switched reset is released at the sixth ``hclk`` edge after the later of the two,
and ``STATUS.sw_open`` rises at the seventh (one edge later if a synchronizer
resolves late). Software then clears ``CTRL.close_sw`` and writes every word before
reading it.

If ``iso_en`` rises early, before ``sw_idle``, a read in flight to a switched bank
answers ERROR, or OKAY with the correct word, never OKAY with wrong data. The port
takes a switched word with its live bit at E3 and samples the region's alive flag
(``sw_alive``) once more at E4, in one register, and every decision on the word
follows from that sample. A word whose live bit is 0 is refused at E4. One that E4
accepts with the alive sample at 0 is refused in C5: a read answers ERROR with its
first cycle in C5, done at E6, as in the Responses table, and a read-modify-write
drops its merged write at E5. A read whose bank closes between E4 and E5 has passed
both samples, so it answers OKAY with the correct word. ``iso_en`` reaches the
sample within about 2 ns (1.65 ns at the slow corner in the layout of release 1.10),
so a read whose ``iso_en`` rises less than that before E4 may also answer OKAY,
again with the correct word. The ECC event of a switched word whose sample is 0 is
neither logged nor counted, whatever its syndrome. A buffered write to a switched
bank that has not retired at the edge where ``STATUS.sw_open`` falls is dropped and
sets ``IRQ_STATUS.write_lost``, and so is one whose read-modify-write gets its old
word back without the live bit or with the alive sample at 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``hresetn``
     - 22 ``hclk`` cycles with ``hclk`` running
     - At once, the three ports hold ``hreadyout`` high with OKAY and
       ``hrdata`` at 0, and ``reg_irq`` falls. At the first ``hclk`` edge at
       which ``hresetn`` is low new transfers stop. A transfer whose data phase
       ends at that edge is not completed: a data port drops the write, and a
       register write is undone at the next edge, from which the port
       front-ends and the registers hold their reset values. The command crossing from the TAP
       is cleared on both sides, so a command in flight is dropped without a
       report. Buffered writes retire and read-modify-writes finish. A
       transparent test word that has been read is restored, and no new word
       starts. At the 18th edge after ``hresetn`` falls, all other ``hclk`` logic
       resets and the switched reset asserts. At release the fuse load restarts.
       Memory contents are kept
   * - ``trstn``
     - 2 ``tck`` cycles, or any length with ``tck`` stopped
     - The TAP goes to Test-Logic-Reset with ``IDCODE``. The command crossing is
       not cleared. A command that reaches ``hclk`` while the synchronized
       ``trstn`` is low, or in the 3 ``hclk`` cycles after, is dropped and sets
       ``IRQ_STATUS.cmd_dropped``. A command that arrived earlier runs. No
       command runs twice
   * - Switched reset (internal)
     - 4 ``hclk`` cycles
     - Asserted 18 cycles after ``hresetn`` falls, and whenever ``pwr_good_sw``
       is low or ``iso_en`` is high, also for a pulse of at least 1 ns that no
       ``hclk`` edge samples. Released at the sixth edge after all three are good. Resets the
       collars and return path of the switched banks

A port takes an address phase in the first cycle after ``hresetn`` is released, and
completes the transfer when the fuse load ends. The power inputs are synchronized
again after each ``hresetn``, so the switched banks open at the seventh edge after
release, and a transfer to them judged earlier answers ERROR. A reset shorter
than 18 cycles clears only the front-ends and the registers, so the fuse load does
not restart and the power inputs are not synchronized again. One that is shorter
than its minimum leaves the contents of a word that was being written
undefined. With ``test_mode`` at 1 the drain and switched resets follow ``hresetn``
directly, so the drain is bypassed and a buffered write is lost on an ``hresetn``
in test mode. ``test_mode`` may fall only while ``hresetn`` is low, and ``hresetn``
must stay low for at least 22 cycles after ``test_mode`` has fallen.
