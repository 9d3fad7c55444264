Alive check, release 1.10
=========================

Release 1.10 is the clock-gated 12-bank part with the ports' check of a
switched word mended (``isolation/rtl.patch``, applied after the reset
patches, and ``isolation/tb.patch`` for the part's bench). In release 1.9 a port
judged a switched word at E4 from the region's alive flag ``sw_alive`` straight
from its clamp, which falls at any time when ``iso_en`` rises. The front-end's
state, ``ready`` and ``resp`` with their bus copies, the write buffer's drop,
``IRQ_STATUS.write_lost`` with its clock gate and the ECC log and counters all
sampled it at that edge. An ``iso_en`` a few hundred picoseconds before E4 could
therefore drop a merged write without ``write_lost``, or leave a port in IDLE
with ``hreadyout`` low until ``hresetn``.

In 1.10 E4 decides from the word and live bit taken at E3 alone, and one
register per port, ``alive_sample``, takes ``sw_alive`` at every edge. A word
that E4 accepted with a low sample is refused in C5 from that register: the
read's ``hreadyout`` and ``hresp``, which now pass one gate after their
registers, show the first ERROR cycle in C5, a merged write is dropped at E5
with ``write_lost``, and the word's ECC event is not logged. Every ECC event
leaves the port one edge later than before (E5 without contention), so the
part's bench expects its ECC cases one edge later.

Checks before and after
-----------------------

A zero-delay simulation cannot show a race between registers, so the check
that fails on 1.9 is structural. The reset-domain check
(``make gated12-reset-domains``) now treats every clamp output as an
asynchronous source of its own (rule 3, clamped returns), and its accepted list
lets ``sw_alive`` reach only the two alive samples. On 1.9's synthesis netlist:

.. code-block:: text

   clamp group sw_alive: 1 clamp (g_clamp[121].u_clamp.u_cell), reaching 129 pins of 129 elements in u_control_registers, u_cpu_port, u_dma_port
   Rule 3: 129 endpoint pins reached from clamp outputs, not accepted
   reset domains: FAIL (3936 elements (0 spares held in reset left out), 8 reset groups, 7 clamp groups, rule 1: 0 crossings, rule 2: 0 releases, rule 3: 129 clamped returns, 3 unmatched entries, 2 s)

The sign-off's crossings check, given the narrowed ``iso_en`` entry of the
part's configuration, failed on 1.9's routed layout:

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 17 s
       fail unlisted/func: 127 crossings with no [[crossing]] entry: iso_en (asynchronous) to u_dma_port.u_read_gate.u_cell.GATE (hclk).

.. list-table::
   :header-rows: 1

   * - Test or check
     - Release 1.9
     - Release 1.10
   * - Reset-domain check, rule 3, synthesis netlist
     - FAIL, 129 pins take ``sw_alive`` (front-end, bus outputs,
       ``hrdata``, buffer, ``s3_valid``, ``s4_valid``, ``return_alive``, two
       port gates, 24 bits of ``ECC_LOG``, 5 of ``IRQ_STATUS`` and four gates
       of the registers)
     - PASS, ``sw_alive`` reaches the two alive samples only
   * - Sign-off crossings with the narrowed ``iso_en`` entry
     - FAIL, 127 unlisted
     - PASS, 13 of 13
   * - Bench cases ``late_close_*`` (``iso_en`` at three points of every cycle
       of a read, byte write, byte write with a read of its word and corrected
       read, both ports)
     - PASS
     - PASS
   * - Bench cases ``torn_word``, ``torn_merge``, ``alive_skew`` (clamp
       outputs forced ahead of ``iso_en``)
     - PASS
     - PASS
   * - Port mutants of ``tests/cases/late_close_mutant.py``
     - not planted (written for 1.10)
     - 13 of 13 caught
   * - The part's bench, test ecc, with ``isolation/tb.patch``
     - FAIL, 12 errors, each one edge early
     - PASS

Both sets of bench cases pass on 1.9 as well. With zero delay every register
sees the close at the same edge, and the forced cases close the alive clamp
for all of 1.9's registers at once, so 1.9 refuses at E4 what 1.10 refuses in
C5. The first version of the ``late_close`` cases failed on 1.9 and 1.10 where
the address phase ends at the edge where ``STATUS.sw_open`` falls. The Interface
specification had said such a transfer answers ERROR in C1, and the part takes
it as open, as Standby now says. Two of the port mutants, the late drop without
``write_lost`` and no late drop at all, survived the ``late_close`` cases,
because with zero delay ``sw_open_q`` drops the same write one edge later. The
clamp skew cases catch both, the second only by the ``IRQ_STATUS`` read at E5.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Global-route markers
     - Setup / hold after the flow
     - Result
   * - ``c25f386``, alive samples
     - 2,718
     - +0.657 / +0.11 ns routed
     - sign-off failed port skew in func and standby at the slow corner (0.567
       and 0.644 ns against 0.5)
   * - ``1e49d9d``, late gates lifted
     - 2,740
     - +0.568 / +0.111 ns routed
     - sign-off clocks 24 of 24; record run below

The port skew check of the first layout named 72 registers of the March
engine's transparent test, all behind ``u_march_engine.u_test_gate``. Their
placement spreads them over 885 um of height, near the always-on macros whose
words they save and restore, so the tree behind the gate had six levels and
brought them 0.54 ns after the mean of the port registers. Release 1.9's layout
had them at 0.46 ns in standby already. The tree step now hangs every gate
whose port registers come out more than the 0.15 ns window after the mean, by
a ``sg13g2_buf_16`` at the driver, on an earlier net of the ungated tree:

.. code-block:: text

   cts: u_march_engine.u_test_gate.u_cell, 72 port registers 0.541 ns late, on clknet_1_1_0_clock_trunk_aon_113802, 587 um away, missed by 0.120 ns

Four more gates moved with it (the sequence gate, the broadcast's field gate
and two of the analyzer's). A first try, which moved a gate only to a net within
300 um, left the test gate where it was, and was stopped before routing.

The first hand-off of the new layout failed its model read-back by 18 fs:

.. code-block:: text

   readback: model func slow_1p08V_125C FAIL scan_in[4] setup rise at limit/sg13g2_buf_1, load sdc: model 2.603196, reference 2.603178

A model may now read better than the netlist by 0.1 ps at most, against
10 fs before, since that difference is the rounding between the model's tables
and the timer's interpolation of them.

Record run
----------

The layout of ``1e49d9d`` (DEF ``56405182...``, GDS ``84131915...``) routed
with no violation after one ECO round, and its sign-off with ``--record`` on
the working tree of ``2fd7fdc`` passed:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 70 s
   PASS  slack        63 of 63 items passed, 179 s
   PASS  bench        16 of 16 items passed, 509 s
   PASS  clocks       24 of 24 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  faults       32 of 32 items passed, 625 s
   SIGNOFF PASS sram_subsystem_12bank_gated: 31 passed; not applicable: frozen, levels, record

``make gated12-checks`` on the same layout passed, with every self-test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.10
   * - Setup, slow corner, func / standby / shift
     - +0.564 / +0.564 / +1.327 ns
     - +0.569 / +0.569 / +3.020 ns
   * - Hold, fast corner, func / standby / shift
     - +0.066 / +0.068 / +0.066 ns
     - +0.111 / +0.090 / +0.111 ns
   * - Port skew, worst
     - 0.458 ns (standby, slow)
     - 0.445 ns
   * - Worst data transition, slow corner
     - 0.732 ns
     - 0.748 ns
   * - Least recovery and removal of ``hresetn``
     - +1.031 / +0.108 ns
     - +1.329 / +0.273 ns
   * - Power in the parallel March, typical corner
     - 82.1 mW
     - 81.9 mW
   * - Power script, traffic / idle standby always-on
     - 8.65 / 3.52 mW
     - 9.10 / 3.95 mW
   * - Synthesized cells (sign-off's count), standard-cell area
     - 22,221, 546,202 um2
     - 22,090, 552,779 um2
   * - Flops, behind a local gate
     - 3,802, 3,510
     - 3,854, 3,552
   * - Routed insertion delay, latest sink
     - 2.315 ns
     - 2.230 ns
   * - Global-route markers
     - 3,258
     - 2,740
   * - IR drop ``VDD`` / ``VDD_SW`` / ``VSS``
     - 0.25 / 0.27 / 0.46%
     - 0.25 / 0.30 / 0.40%

The idle standby power rose by 0.43 mW, mostly in the always-on clock network:
the five lifted gates hang on buffers that toggle every cycle and drive up to
587 um of wire. It stays under half of its limit.

The sign-off's mutant check passed with 26 of 30 caught (86.7%, at least 85
needed) and named five survivors. Three are those of 1.9: the counter's first
stage stuck at 1 in ``front_rstn``, which fails the reset-domain check, the power
synchronizer's first stage stuck at 1, proved equivalent (run record Mutant
proofs), and the start window's register held clear, the listed miss. Two are
new. ``bus_answer`` without its reset is now caught by the reset bench's case
``late_refusal_reset``, which asserts ``hresetn`` in C4 and C5 of a read that
is refused late, and the field gate of one broadcast stage held open, which
costs only power, by a count of the stages' field clocks in the gating case
``bist_stop_then_reads`` (zero edges while no March runs). Both are planted by
the project's mutant scripts and caught there.

Not run or still open
---------------------

* No simulation shows the spread of the clamp enable. The plan's margin rests
  on static timing of the paths from ``iso_en`` (``make gated12-isolation-paths``).
* The alive sample is one flop. Its slowest path leaves it 1.28 ns to settle
  at the slow corner, and no failure rate is given (Design review, A6).
* The fail rows reach the analyzer through the clamps with no alive check
  (Design review, H3), which the reset-domain check accepts as an open
  weakness.
