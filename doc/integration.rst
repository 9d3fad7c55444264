Integration notes
=================

The SRAM subsystem is delivered as one flat hard block, with its supply taps,
clock tree and constraints. It holds 14 banks, 14 KB in all. Each data port
decodes a 16 KB window, of which bytes ``0x0000`` to ``0x37FF`` are populated and
the rest answers ERROR. Banks 0 to 3 are always on, and banks 4 to 13 lie on
``VDD_SW``. The chip must drive its power control, resets and fuse link in the
orders below. Ports and registers are given in the Interface specification.

Standby
-------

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

``hclk`` must run through both sequences. ``pwr_good_sw`` must be low whenever
``VDD_SW`` can be below 1.08 V, the macro's lowest operating supply, because the
block closes the clamps on ``pwr_good_sw`` and not on the supply itself. An early
``iso_en`` is safe, but it turns reads in flight into ERROR and drops buffered
writes to the switched banks (``IRQ_STATUS.write_lost``). ``sw_idle`` is a
register and rises one cycle after the switched banks are quiet. A March keeps it
low, because the March uses every bank. ``hresetn`` clears ``CTRL.close_sw``, so
after a reset software sets it again before the next standby entry.

Resets
------

``hresetn`` may be asserted at any time. It must be released in step with ``hclk``,
meeting the recovery and removal in the block's SDC, and it must stay low for at
least 16 ``hclk`` cycles with ``hclk`` running. The block needs 12 of them to finish
the writes it has acknowledged and 4 more to reset. Memory contents are kept, and a
port takes a transfer in the first cycle after release and completes it when the
fuse load ends. The power inputs are synchronized again after each reset, so banks
4 to 13 open at the seventh edge after release, and software should wait for
``STATUS.sw_open`` before it uses them. With a short fuse stream the load can end
earlier, and a transfer to those banks then answers ERROR.

``trstn`` must stay low for 2 ``tck`` cycles, or for any length with ``tck``
stopped. No TAP command is ever replayed. One in flight at ``hresetn`` is dropped
without a report, because ``hresetn`` clears ``IRQ_STATUS``. One that reaches
``hclk`` during ``trstn`` or just after it is dropped and sets
``IRQ_STATUS.cmd_dropped``.

Fuse bank
---------

After each ``hresetn`` the fuse bank starts its stream again at its first word.
The stream is a header (``0xA5`` in bits 15:8 and the number of bank words in bits
7:0), followed by one repair word per bank in bank order, in the format given in
the Interface specification (Repair word). Words move on ``hclk`` at each edge
where ``fuse_valid`` and ``fuse_ready`` are both high. The block allows 3.75 ns of
outside delay on each of these signals, since the fuse bank is across the die.

The header count must not exceed 14. The data ports hold ``hreadyout`` low until
the load ends. A full stream is 15 words, so a load takes at least 17 cycles from
the release of ``hresetn``. The loader waits up to 256 cycles for each word, so the
longest load is about 15 x 256 = 3,840 cycles (28.8 us). A missing fuse bank ends
the load by time-out with no repair. ``fuse_ready`` stays high in the cycle after
the last word is taken, and a word that the fuse bank hands over in that cycle is
dropped.

Supplies
--------

The block's supplies enter from the chip's TopMetal2 straps through taps on the
block's TopMetal1 pins. There are 5 taps for ``VDD`` over the always-on west third,
4 for ``VDD_SW`` over the switched east two thirds, and 5 for ``VSS`` across the die.
The LEF gives their positions. The switched supply comes from the board switch,
and the block holds no switch cells.

The block's static drop stays within 2% at 1.25 times the peak power of the
parallel March, measured from its taps. Drops add, so the chip's grid down to the
taps must fit in a separate share.

Clocks
------

``hclk`` enters on the north edge. Its insertion delay to the block's flops and
macro clock pins is budgeted at about 2.2 ns at the slow corner and is capped at
3.0 ns. The figure measured after the clock tree stands in the README, and the chip
balances the CPU and the bus matrix to it. ``tck`` clocks only the TAP, and
``tdo`` changes on its falling edge.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed layout with the macros merged
   * - LEF
     - Size, signal pins, TopMetal1 supply pins and obstructions
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners
   * - Netlist
     - Final Verilog netlist with the scan chains
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - Constraints for the modes ``func``, ``standby`` and ``shift``
   * - UPF
     - Domains ``PD_AON`` and ``PD_SW``, the supplies and the existing clamps
   * - Repair-word format
     - Interface specification (Repair word, Fuse link)

The TAP's ``IDCODE`` is a parameter of the RTL that chip integration sets. Its
``REPAIR`` data register is 224 bits long (16 bits for each of the 14 banks), which
a test program reading the repair words over the chip's scan path must allow for.
In functional use ``test_mode`` and ``scan_en`` are tied to 0, and the SRAMs are
disabled while ``scan_en`` is high.
