ECO 1: the held ECC log
=======================

``ECC_LOG`` of release 1.2 kept the last event, so a corrected error that came
after an uncorrectable one overwrote the address that the chip's error handler
needs. ECO 1 makes the log hold an uncorrectable event until a clearing write,
with a new overrun bit (Interface specification, ECC log). It was built as a late
change on the routed layout of release 1.2 (``b438419``): the RTL, bench and
model changes are patches in ``eco/eco1/``, which ``make eco1-sources`` applies
to a copy under ``build/eco1/src``, and the layout change is the scripted stage
``flow/eco1/patch.tcl`` on ``build/route/final.odb``, followed by the ECO rounds
and the fill stage of the release (``make eco1``).

Patch
-----

No tool computes a functional patch, and the fan-in cone of ``ECC_LOG`` in the
resynthesized netlist reaches back through both ports' syndrome decoders. We
therefore wrote the smallest gate patch that gives the patched RTL's next state,
on the nets that the release already has: today's entry at each D pin, the log's
own outputs, the clock gate's enable (the two ports' events), and the register
port's state and word flops for the clearing write. With ``C`` the clearing write,
``E`` an event, ``M = E | ~C`` and ``K = ecc_log[31] & ecc_log[22] & ~C``, the
clock gate takes ``E | C``, bits 23 to 2 take ``K ? Q : entry & M``, bits 1 and 0
``K & Q``, bit 31 ``M`` and bit 30 ``K & (Q | entry[22] & E)``. Bits 29 to 24
keep their ties. No flop is added, since ``ecc_log[30]`` was already a scan flop
on its chain. The sign-off's ``equiv`` check proves the patched layout equal to
the patched RTL synthesized again with the release's script, and ``frozen``
proves that no register outside ``ECC_LOG`` changed its logic.

.. list-table:: Cells of the patch (``flow/eco1/patch.tcl``, ``patch.log``)
   :header-rows: 1

   * - Part
     - Cells
   * - Decode of the clearing write, beside the register port's flops
     - 2 ``nor4_1``, ``and4_1``, ``and3_1``, and an ``inv_4`` that carries its
       complement to the log
   * - Clock gate enable
     - ``nand2b_1``
   * - ``M`` and ``K``, one copy for each group of up to 8 loads
     - 3 ``or2_2``, 4 ``and3_2``
   * - Bits 23 to 2, beside each flop
     - 22 ``and2_1`` and 22 ``mux2_1``
   * - Bits 1 and 0
     - 2 ``and2_1``
   * - Bit 30 and its event
     - ``or2_1``, ``and2_1``, ``and2_2``
   * - Removed
     - the tie cells of bits 0, 1 and 31

The new cells were placed into free sites beside their loads with every start
cell held (the script stops if a start cell moves), and only their nets lost their
wires before the incremental global and detailed route. The fill of the start was
set aside and put back under its own names, except for 105 cells where the patch
now stands. The 66 fill cells that close the gaps are named ``eco1_fill_``.

The first build placed a weak decode at the log's end of the die, and its
150 um nets left 14 slew misses. The ECO round that repaired them also ran hold
repair, which added 702 buffers, nearly twice the patch's limit of 395 cells. With
the decode beside the register port, an ``inv_4`` to carry it and the shared
gates copied for each group of eight loads, the ECO rounds found nothing to
repair (round 0 met in both modes) and the patch stayed at 62 cells.

Results
-------

``signoff run signoff/sram_subsystem_eco1.toml --record`` on the ECO layout of
``571d41c`` (48 min 46 s, beside other runs)::

    PASS  frozen       8 of 8 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  faults       14 of 14 items passed, 665 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS sram_subsystem_eco1: 32 passed; not applicable: levels, record

.. list-table:: Sign-off figures, release 1.2 (run record Release 1.2) and ECO 1
   (the run above)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Setup at slow, ``func``, ``standby``, ``shift`` (ns)
     - +0.772, +0.882, +4.050
     - +0.770, +0.882, +4.050
   * - Hold at fast, ``func``, ``standby``, ``shift`` (ns)
     - +0.069, +0.071, +0.069
     - +0.069, +0.071, +0.069
   * - Cells added, removed, resized, moved
     - 
     - 62, 3, 0, 0
   * - Nets rerouted
     - 
     - 165 (the patch's 62 and neighbours that the router moved)
   * - Placed cells, cell area
     - 39,563, 594,163 um2
     - 39,622, 594,940 um2
   * - Power at the parallel March
     - 106.0 mW
     - 105.6 mW
   * - IR drop VDD, VDD_SW, VSS
     - 0.30%, 0.30%, 0.45%
     - 0.30%, 0.30%, 0.44%
   * - Latest hclk insertion delay (routed, extracted, slow)
     - 2.557 ns
     - 2.556 ns
   * - Worst data transition, slow (OpenROAD extraction)
     - 0.715 ns
     - 0.715 ns

Setup in ``func`` at the slow corner moved by 2 ps, and we did not look for the
path that moved. The power of the workload fell by 0.4 mW because the
patched bench clears the log in the loop that reads the words left by the March,
which changes the run's activity.

The own checks on the ECO layout (``make eco1-checks``) passed: scan shift through
all eight chains, the four-state isolation runs in both entries and exit orders,
the reset check from both power-up states, the repair proof at three seeds, and
the routed insertion delay. ``scripts/region_utilization.py`` reads 67.2% for the
always-on rows of the routed layout, against 67.1% for release 1.2's. The
floorplan check, which is written for the global placement, reports the same two
misses on both routed layouts (the always-on rows over 65%, a rule at placement,
and chain 4, whose ends it can't trace through the hold buffers), and its
comparison caught a mirrored macro planted in the ECO layout.

The bench patch adds the held-log cases to the ``ecc`` run and clears the log
where the release's checks read several events in turn. It passes on the patched
RTL (12 runs) and fails on release 1.2's RTL in the ``ecc`` run. The 14 mutants of
the patched lines (``tests/cases/eco1_mutant.py``) are sign-off faults, each
caught by the bench. The held test without [31] is left out, since every entry
sets [31] and only a scan shift could reach [22] without it.

GDS XOR
-------

``scripts/gds_xor.py`` compared release 1.2's GDS with the ECO's, layer by layer
(``make gds-xor``, 4 threads, 2 min 56 s), with the base layers held to the boxes
of the 128 new and 108 removed cells, patch and fill, plus 1 um
(``make gds-xor-boxes``). It ended with ``PASS, no base-layer difference outside
the allowed boxes``. Fourteen of 33 layers differ:

.. list-table:: Changed area by layer (um2) and difference polygons
   :header-rows: 1

   * - Layer
     - Area
     - Polygons
   * - Activ, GatPoly, Cont
     - 363.9, 299.3, 33.0
     - 168, 143, 1,291
   * - Metal1 (drawing, pin)
     - 254.8, 65.2
     - 547, 221
   * - Metal2, Metal3, Metal4, Metal5
     - 389.9, 771.9, 726.2, 1,170.4
     - 424, 379, 186, 71
   * - Via1, Via2, Via3, Via4
     - 10.2, 19.2, 9.0, 4.9
     - 315, 539, 249, 137

TopMetal1 and every other layer are equal. The 260 boxes that the script prints
(up to 20 a layer) lie between x 251.8 and 767.2 um and y 810.1 and 1,200.1 um,
the logic band beside the register port and the log.

Self-tests of the patch's checks
--------------------------------

The sign-off run above had no self-test for the patch script's guard against
moved start cells or for the fill restore, and neither check had been seen to
fail. Both now have one, run on release 1.2's routed layout rebuilt by
``make final`` with the sha256 of ``eco/eco1/start.sha256`` (``9a0de69``,
4 threads, 30 s for both).

``make eco1-patch-selftest`` runs the patch with the case
``tests/cases/eco1_moved_start_cell.tcl``, which shifts the flop of
``ECC_LOG`` bit 0 by one site after the new cells are legalized. The target
passes only when the stage stops with an error that names exactly that cell.
The case's line and the error's message were::

    case: u_control_registers.ecc_log\[0\]$_DFF_PN0_ moved by one site
    patch: start cells moved: u_control_registers.ecc_log\[0\]$_DFF_PN0_

``make eco1-fill-selftest`` saves the fill of the start, plants an
``inv_1`` on the last three sites of the first ``fill_8`` by name, restores the
fill, and compares every start fill cell with what is left
(``tests/cases/fill_restore_planted_cell.tcl``)::

    case: FILLER_0_1368 is under a planted cell
    fill restore: 89896 put back, 1 left out
    fill restore: left out FILLER_0_1368
    fill restore: 89896 of 89897 start fill cells back with their name, master, place, orientation, status and source

The inverter ends exactly where the next fill cell begins, so the test also
holds the restore to its boundary. A copy of the restore that took a cell
ending at a fill cell's first site for one standing on it failed the target,
with 19,520 cells left out.

The restore now reads the whole fill file before it places a cell, and it
refuses a line that does not hold a fill master, whole database units, one of
the eight orientations and a new name. ``tests/cases/fill_restore_bad_file.tcl``
spoils line 44,949 of the saved file in six ways, and the target passes only
when the restore stops with a message that names that line and no fill cell is
placed. The same cases on the restore of ``1fb11f4`` show that it stopped on
five of them, but only after placing about half of the fill, and with a message
that named neither file nor line:

.. list-table:: Restore of a spoiled fill file, before and after
   :header-rows: 1

   * - Fault on line 44,949
     - Before
     - After
   * - Orientation missing
     - stopped after 44,949 cells (``ValueError Unknown orientation``)
     - refused, no cell placed
   * - Logic master (``sg13g2_inv_1``)
     - accepted, the inverter placed under the fill cell's name
     - refused, no cell placed
   * - Half a database unit in x
     - stopped after 44,948 cells (``expected integer``)
     - refused, no cell placed
   * - DEF's ``N`` for ``R0``
     - stopped after 44,949 cells (``ValueError Unknown orientation``)
     - refused, no cell placed
   * - Name of line 1 again
     - stopped after 44,948 cells (``invalid command name "NULL"``)
     - refused, no cell placed
   * - Empty line
     - stopped after 44,948 cells (``invalid command name "NULL"``)
     - refused, no cell placed

The changes leave the ECO as it was. ``make eco1`` before and after them gave
the same ``build/eco1/route/final.def`` (sha256
``458dc370065464a492f083cc488608cfb37fe2c11c72df6ba14c081498d36d32``), GDS and
netlist, with 89,792 fill cells of the start put back and 105 left out. The
patch gave the same ``route.odb``, so the ECO rounds were not run again.

Not checked
-----------

The guard compares the start cells once, after the patch's legalization. The
antenna repair that follows it in the patch script, and the ECO rounds, are not
covered by it, and a start cell that the patch deletes by mistake is not
reported. The fill self-test calls the restore directly and does not run the
final stage, so the way that stage connects the restored fill to the supplies
is not part of the test. An empty fill file is still read as no fill. The floorplan rules
on a routed layout are compared with release 1.2's instead of being met.
