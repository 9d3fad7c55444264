Interface specification
=======================

The SRAM subsystem (``sram_subsystem``) is the 12 KB ECC-protected data RAM of the
microcontroller. It answers two AHB-Lite data ports (CPU and DMA) and one AHB-Lite
register port, all on ``hclk``. Each of the ``NUM_BANKS`` banks (12, range 10 to 14)
holds 256 words of 32 data bits, a 7-bit check code and two spare columns. Banks 0
to 3 are always on. Banks 4 and up sit on the switched supply ``VDD_SW``. This page
gives everything that can be seen at the ports and registers. A test that follows
it needs no other document.

Ports
-----

All inputs are sampled on the rising edge of their clock. All outputs of the
AHB-Lite ports, the fuse link and ``reg_irq`` come from registers.

.. list-table:: Clocks, resets and power control
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hclk``
     - in
     - 1
     - Main clock, 133 MHz (7.5 ns)
   * - ``hresetn``
     - in
     - 1
     - Main reset, low active. Asserted at any time, released in step with ``hclk``
   * - ``tck``
     - in
     - 1
     - Test clock, 20 MHz, asynchronous to ``hclk``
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
     - High when nothing of the switched banks is in flight and the close bit is set (standby handshake)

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
     - Bus ready; an address phase is taken when ``P_hsel``, ``P_hready`` and ``P_htrans[1]`` are high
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
     - Interrupt, high while any enabled bit of ``IRQ_STATUS`` is set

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
     - Test data out, changed on the falling edge of ``tck``, and its enable
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use. 1 during scan test
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain ends. ``scan_out`` reads 0 in the RTL; chains are stitched in the layout

Data ports
----------

Address map
~~~~~~~~~~~

Each data port decodes ``haddr[13:0]``. Bank ``b`` occupies bytes ``b * 1024`` to
``b * 1024 + 1023``, so ``haddr[13:10]`` is the bank and ``haddr[9:2]`` the word.
Banks ``NUM_BANKS`` to 15 are not populated. Both ports see the same memory.

Transfers
~~~~~~~~~

.. list-table:: Responses
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY with no wait state
   * - Word read
     - OKAY with the corrected word. The address phase ends at edge E0, and the
       master samples the data with ``hreadyout`` high at E5 (four wait states)
       when there is no contention
   * - Byte or halfword read
     - As a word read. The whole word is returned; the master picks its lanes
   * - Word write
     - OKAY with no wait state when the port's write buffer is free, else wait
       states until it is free. The write is posted
   * - Byte or halfword write
     - As a word write. The port reads, corrects, merges and writes back the word
       in the background (read-modify-write)
   * - Unpopulated bank, ``hsize`` above 2, or an address not aligned to ``hsize``
     - ERROR, two cycles, the first in C1
   * - A closed bank (see Standby and BIST)
     - ERROR, two cycles, the first in C1
   * - A read whose word is uncorrectable, or whose bank was not open for the
       whole access
     - ERROR, two cycles, the first in C5, done at E6
   * - Any transfer while the fuse load runs
     - The address phase is taken, ``hreadyout`` stays low until the load ends,
       and the transfer then runs as above

The read latency limit of 5 cycles holds for reads returned with OKAY and no
contention. Contention, as defined below, adds at most 12 cycles to any access.

ECC
~~~

Each word is stored as a (39,32) Hsiao SEC-DED codeword. The 7 check bits are
stored inverted in the pattern ``7'b0001111`` (check bits 0 to 3 inverted), so a
word of all zeros, as the clamps return from an unpowered bank, decodes as
uncorrectable. A single-bit error is corrected, the read answers OKAY, the
port's correctable counter counts, the error log takes the address and syndrome,
and ``IRQ_STATUS.ecc_corrected`` is set. A double-bit error answers ERROR, is
logged, and sets ``IRQ_STATUS.ecc_uncorrectable``. A read-modify-write that finds
the old word uncorrectable writes the merged word back with check bits that keep
it uncorrectable, logs the address and sets ``IRQ_STATUS.rmw_poisoned``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CPU and DMA on one bank in one cycle
     - The CPU goes first. The DMA port never loses more than two arbitration
       cycles in a row, then it goes first once
   * - CPU and DMA on one word
     - As on one bank. Between the ports, acknowledged writes take effect in the
       order of their acknowledgement
   * - A port reads a word held in its own write buffer
     - The read returns the buffered data in 5 cycles
   * - A port accesses a word held in the other port's write buffer
     - The access waits until that write has retired. The retire goes ahead of
       every other requester of the bank
   * - A port reads the word of its own read-modify-write
     - The read returns the merged word in 5 cycles
   * - A port accesses the word of the other port's read-modify-write
     - The access waits until the write-back is done
   * - Transparent test against a port on the tested word
     - The test takes the word only when no buffered write or read-modify-write
       covers it. From the test's inversion to its restore, the word is locked and
       a port waits at most 6 cycles. A port that waits on a lock does not hold
       off other requesters
   * - Transparent test against a port on another word
     - Ports go first. The test takes free cycles only
   * - Two writes of the same port back to back
     - The second waits in its data phase until the first has left the buffer

Register port
-------------

The register port decodes ``reg_haddr[11:0]``. Only word transfers are accepted.
Reads take one wait state and writes none. Another size, or an address not in
the table, answers ERROR. A write to a read-only register is ignored with OKAY.
``IRQ_STATUS`` bits are cleared by writing 1.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4D42, [15:8] ``NUM_BANKS``, [7:0] 0x01
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``close_sw`` (standby close), [1] ``steer_en`` (repair steering during
       the March), reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``sw_idle``, [1] ``sw_open``, [2] ``fuse_done``, [3] ``bist_busy``,
       [4] ``bist_done``, [5] ``tbist_busy``, [6] ``tbist_done``,
       [7] ``ports_closed`` (all banks closed to the ports for a March)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - [0] ``ecc_corrected``, [1] ``ecc_uncorrectable``, [2] ``rmw_poisoned``,
       [3] ``fuse_error``, [4] ``bist_done``, [5] ``tbist_done``,
       [6] ``write_lost``, [7] ``cmd_refused``, [8] ``cmd_dropped``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``, reset 0
   * - 0x014
     - ``ECC_COUNT``
     - RO, write clears
     - [15:0] CPU correctable count, [31:16] DMA correctable count, saturating
   * - 0x018
     - ``ECC_LOG``
     - RO
     - Last logged event: [13:0] byte address, [14] port (1 DMA), [21:15]
       syndrome, [22] uncorrectable, [23] read-modify-write, [31] valid
   * - 0x01C
     - ``INJ_DATA``
     - RW
     - Mask XORed into data bits 31:0 of the next codeword written
   * - 0x020
     - ``INJ_CTRL``
     - RW
     - [6:0] mask XORed into the check bits, [8] arm for the CPU port, [9] arm for
       the DMA port. An armed bit clears after one write of that port
   * - 0x040
     - ``BIST_CMD``
     - WO
     - [0] start the parallel March, [1] start the transparent test, [2] apply
       the analyzer's repair words to the repair registers, [3] stop the
       transparent test
   * - 0x044
     - ``BIST_CFG``
     - RW
     - [1:0] data background (0 solid, 1 checkerboard, 2 column stripes, 3 row
       stripes), [7:4] transparent bank (0 to 3)
   * - 0x048
     - ``BIST_RESULT``
     - RO
     - [15:0] bank failed in the last March, [31:16] bank tested (open for the
       whole March)
   * - 0x04C
     - ``BIST_REPAIRABLE``
     - RO
     - [15:0] bank has at most two failing columns, [31:16] bank failed a spare
       column
   * - 0x050
     - ``TBIST_RESULT``
     - RO
     - [8:0] word address of the first failure, [12] failed, [13] done
   * - 0x060 + 4n
     - ``ELEMENT`` n (0 to 7)
     - RW
     - March element n, see below. Reset to March C-
   * - 0x080 + 8b
     - ``FAIL_LO`` b
     - RO
     - Failing columns 31:0 of bank b in the last March
   * - 0x084 + 8b
     - ``FAIL_HI`` b
     - RO
     - [8:0] failing columns 40:32 of bank b
   * - 0x100 + 4b
     - ``REPAIR`` b
     - RO
     - [15:0] repair word in use for bank b, [31:16] repair word from the analyzer
   * - 0x140
     - ``FUSE_STATUS``
     - RO
     - [0] done, [1] time-out, [2] bad header, [3] bad parity, [15:8] bank words
       loaded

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

The reset value is March C-: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0), which is 10 operations on each of the 256 words.

Parallel March
~~~~~~~~~~~~~~

``BIST_CMD[0]`` or the TAP starts a March of every open bank together. The
engine first closes all banks to the data ports: new transfers answer ERROR,
write buffers retire and read-modify-writes finish. The March then issues one
operation every cycle to all banks, with no gap between elements. It tests all
41 columns unless ``CTRL.steer_en`` is set, in which case it tests through the
repair steering and leaves out spare columns in use. The ports reopen when the
March ends. A March C- of all banks takes at most 2,600 cycles from the command
to ``bist_done``.

Each failing column of a bank sets its bit in ``FAIL_LO`` and ``FAIL_HI``. A
switched bank that was not open for the whole March reads as not tested in
``BIST_RESULT`` and never as passed.

The redundancy analyzer then gives each bank a repair word:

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

Logical columns 0 to 31 are the data bits and 32 to 38 the check bits. Spares
are physical columns 39 and 40. A failing spare is not used. A bank with more
than two failing logical columns, or more than there are working spares, is not
repairable; its word repairs the first ones. A word of all zeros means no repair.

Transparent test
~~~~~~~~~~~~~~~~

``BIST_CMD[1]`` tests the always-on bank in ``BIST_CFG[7:4]`` while the ports
run. For each word it reads the stored value, writes its complement, reads it
back, and restores the value. A read-back that differs from the complement is a
failure, recorded in ``TBIST_RESULT``. The test takes cycles that no port wants,
except for the read-back and restore (see Requests that meet).

Commands from both sides
~~~~~~~~~~~~~~~~~~~~~~~~

A start command, from the register port or the TAP, while a March or a
transparent test runs is refused and sets ``IRQ_STATUS.cmd_refused``. When both
start in one cycle, the register port's command runs and the TAP's is refused.

Fuse link
---------

After ``hresetn`` is released the loader raises ``fuse_ready`` and takes words
at every edge where ``fuse_valid`` and ``fuse_ready`` are high. The fuse bank
starts its stream at the first word after each ``hresetn``. The stream is:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Header: [15:8] signature 0xA5, [7:0] number of bank words that follow (at most ``NUM_BANKS``)
   * - 1 to n
     - Repair word of bank 0 to n - 1

Banks after the last word get no repair. The loader waits at most 256 cycles for
each word. A time-out, a bad header or a word with bad parity ends the load:
the banks not yet loaded get no repair, ``FUSE_STATUS`` tells why, and
``IRQ_STATUS.fuse_error`` is set. ``fuse_ready`` falls when the load ends.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects ``IDCODE``.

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
     - 4 bits, as ``BIST_CMD`` of the register port. Update-DR sends a non-zero value to ``hclk``
   * - 0x3
     - ``BIST_STATUS``
     - 32 bits: [0] ``bist_busy``, [1] ``bist_done``, [2] ``cmd_refused``,
       [3] ``cmd_dropped``, [4] ``fuse_done``, [31:16] ``BIST_RESULT[15:0]``
   * - 0x4
     - ``REPAIR``
     - 16 x ``NUM_BANKS`` bits, the analyzer's repair words, bank 0 nearest ``tdo``
   * - 0xF
     - ``BYPASS``
     - 1 bit

Other codes select ``BYPASS``. A command sent while another is still crossing to
``hclk`` is refused.

Standby
-------

Entry is a handshake. Software sets ``CTRL.close_sw``. From then on new transfers
to banks 4 and up answer ERROR, and the buffered writes and read-modify-writes of
those banks finish. ``sw_idle`` then rises. The power controller raises
``iso_en`` only after that, and may then drop ``pwr_good_sw``. While ``iso_en``
is high, or ``pwr_good_sw`` is low, banks 4 and up are closed, their contents are
lost, and their transfers answer ERROR.

Exit: the power controller raises ``pwr_good_sw``, then drops ``iso_en``. The
switched reset is released 4 cycles after both are seen, and the banks open
(``STATUS.sw_open``) a cycle later. Software then clears ``CTRL.close_sw`` and
writes every word before reading it.

If ``iso_en`` rises early, before ``sw_idle``, a read in flight to a switched bank
answers ERROR, never OKAY with wrong data. A buffered write to a switched bank
that cannot retire is dropped and sets ``IRQ_STATUS.write_lost``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``hresetn``
     - 16 ``hclk`` cycles with ``hclk`` running
     - New transfers stop at once and the ports hold ``hreadyout`` high with
       OKAY. Buffered writes retire, read-modify-writes and a transparent
       restore finish within 12 cycles. All ``hclk`` logic then resets, the
       switched reset asserts, the TAP side of a command crossing is cleared
       (the command is dropped), and the fuse load restarts at release. Memory
       contents are kept
   * - ``trstn``
     - 2 ``tck`` cycles, or any length with ``tck`` stopped
     - The TAP goes to Test-Logic-Reset with ``IDCODE``. A command in flight is
       dropped and sets ``IRQ_STATUS.cmd_dropped``. No March starts
   * - Switched reset (internal)
     - 4 ``hclk`` cycles
     - Held while ``hresetn`` is low, ``pwr_good_sw`` is low or ``iso_en`` is
       high. Resets the collars and return path of banks 4 and up

A port answers its first transfer in the first cycle after ``hresetn`` is
released. A reset that is shorter than its minimum leaves the contents of a word
that was being written undefined.
