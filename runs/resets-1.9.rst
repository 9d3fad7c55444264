Resets and power inputs, release 1.9
====================================

Release 1.9 is the clock-gated 12-bank part with its resets and power inputs
mended (``resets/rtl.patch``, applied after ``gating/rtl.patch``). Five defects
were found in release 1.8 by reading the logic against the Interface
specification: an acknowledged byte write lost when ``hresetn`` cut a chain of
read-modify-writes behind the transparent test, switched banks reopened by a
short pulse on ``pwr_good_sw`` or ``iso_en`` without a switched reset, bank
requests changed in mid-cycle by the asynchronous clear of the port
front-ends, a dropped switched write without ``write_lost``, and a drain reset
whose release the timer did not follow. Each now has a test or check that
fails on release 1.8 and passes on 1.9.

Tests before and after
----------------------

The drain and pulse bench (``make gated12-reset-tests``) and the reset-domain
check (``make gated12-reset-domains``) were first run on release 1.8's sources
and synthesis netlist:

.. code-block:: text

   FAIL drain_chain: X after hresetn, both acknowledged writes in their order: CPU read of 0414 gave e30aa16f, ... OKAY e31ea16f due
   FAIL drain_time: fuse_ready still high after the 17th edge after the fall of hresetn (0, first low after edge 12)
   FAIL pulse_one_edge: pwr_good_sw pulse seen by one edge, ...: CPU word write of 1c04, address phase ended at N+3: OKAY after 1 cycles, ERROR with its first cycle in C1 due
   FAIL pulse_between_edges: ... switched reset asserted, held and released at edge N+6 (levels after edges N-1 on: 111111111)
   reset domains: FAIL (3922 elements, 8 reset groups, rule 1: 2172 crossings, rule 2: 1691 releases, ...)

.. list-table::
   :header-rows: 1

   * - Test or check
     - Release 1.8
     - Release 1.9
   * - drain_chain (the defect's own case)
     - FAIL, 2 of 5 checks
     - PASS
   * - drain_time (``fuse_ready`` falls at the 18th edge)
     - FAIL, falls after the 12th
     - PASS
   * - drain_claim (writes acknowledged at one edge under the claim)
     - FAIL, 2 of 4 checks
     - PASS
   * - pulse_one_edge, on each input
     - FAIL, 10 of 76 checks
     - PASS
   * - pulse_between_edges, on each input
     - FAIL, 32 of 70 checks
     - PASS
   * - long_pulse (an ordinary exit, for the bench's own counting)
     - PASS
     - PASS
   * - Reset-domain check, rule 1 (crossings out of a reset that asserts at
       any time)
     - 2,172 endpoint pins
     - 0
   * - Reset-domain check, rule 2 (releases that the timer does not follow)
     - 1,691 reset pins
     - 0

Each bench case runs in four states and from a random two-state start. The
1.8 figures of the reset-domain check also list 25 entries of the new accepted
list that match nothing there.

How the mend was reached
------------------------

The first version (``4e1a2e9``) made the drain 18 cycles from a counter that
takes ``hresetn`` as data, reset the front-ends from the counter's first stage
through their asynchronous clear, released both resets from the counter, and
gave the clamps alone the raw ``sw_open``. The drain-time case failed on it:
the loader, released a cycle after ``hresetn``, raised ``fuse_ready`` at the
second edge after release instead of the first. ``8969b30`` released both
resets by ``hresetn`` itself.

The design review (Design review, Resets and power inputs, release 1.9) then
pointed out that an asynchronous clear asserted at an edge still reaches the
bank side through clear-to-Q arcs that the timer leaves out. The report of
``make gated12-reset-assertion-timing``, which turns those arcs on, gave on the
layout of ``8969b30`` at the slow corner:

.. code-block:: text

   reset assertion: front reset from u_reset_control.low_cycles[0]$_DFF_P_ through 347 flop outputs, slow corner, worst setup slack -2.922 ns
       -2.922  u_switched.g_bank[11].u_collar.u_sram.u_macro/A_WEN
       -2.901  g_bank[0].u_collar.u_sram.u_macro/A_WEN
       -2.812  u_switched.g_bank[8].u_collar.u_sram.u_macro/A_REN

So the requests could still change inside the macros' setup window, one edge
after the one that the counter took. ``852efea`` clears the front-ends, the
register port, the registers and the TAP's ``hclk`` side synchronously, and
masks their requests, allocation, injection and commands with the counter's
first stage in the cycle before. The drain's own paths in the same report end
in registers that the drain holds in reset or that no valid bit reads after
it, since no acknowledged work is left by then.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Netlist cells
     - Global-route markers
     - Setup / hold after the flow
     - Result
   * - ``8969b30``, front-ends cleared through their reset pins
     - 21,919
     - 1,642
     - +0.731 / +0.019 ns at global route
     - routed clean, kept only for the report above
   * - ``852efea``, synchronous front-end clear
     - 22,233
     - 3,203
     - +0.669 / +0.039 ns at global route
     - stopped by the 12-bank part's guard of 3,000 markers
   * - ``cb41f4a`` and later, the same netlist with a guard of 4,000
     - 22,233
     - 3,203
     - +0.51 / +0.13 ns routed
     - routed with no violation, DEF ``6c055f77...``

The guard of 3,000 markers is the 12-bank part's, set above its 2,644. The
synchronous clear left more markers at the same spots, mostly encoded write
words of the ports in street A0 and read words and clock in the channel west
of column A, and the router clears them, so the part's guard is 4,000. The
layout of ``cb41f4a`` failed two checks of its sign-off, which was stopped
before its faults and record checks:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
       fail unlisted/func: 4 crossings with no [[crossing]] entry: pwr_good_sw (asynchronous) to u_reset_control.u_power_good_sync.q (hclk).
   FAIL  electrical   19 of 28 items passed
       fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_aon_115155/X 9 (at most 8)

The power synchronizers are now cleared by the power inputs themselves, which
the crossing entries of the part now say (scheme reset), and the general
``iso_en`` entry names the registers behind the clamps that its reason covers.
The clock tree had given the tree under the always-on trunk's tap 9 first
branches: its leaves are limited to 8 sinks, its upper branches are not. The
tree step now puts the loads beyond the 8th of any tree net behind a buffer
(2 of the 9 on the next layout).

Final layout and sign-off
-------------------------

The layout of ``4d0dc62`` (DEF ``d5ec1a5c...``) routed with no violation after
one ECO round (setup from -0.268 ns at the route to +0.563 ns), and its
sign-off with ``--record`` passed:

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sram_subsystem_12bank_gated: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Setup, slow corner, func / standby / shift
     - +0.559 / +0.576 / +2.494 ns
     - +0.564 / +0.564 / +1.327 ns
   * - Hold, fast corner, func / standby / shift
     - +0.067 / +0.062 / +0.067 ns
     - +0.066 / +0.068 / +0.066 ns
   * - Least recovery and removal of ``hresetn``
     - not timed from the pin at the drain reset
     - +1.031 ns recovery at the drain reset, +0.108 ns removal
   * - Power in the parallel March, typical corner
     - 81.4 mW
     - 82.1 mW
   * - Synthesized cells (sign-off's count), standard-cell area
     - 21,865, 540,715 um2
     - 22,221, 546,202 um2
   * - Routed insertion delay, latest sink
     - 2.257 ns
     - 2.315 ns
   * - Global-route markers
     - 2,664
     - 3,258
   * - IR drop ``VDD`` / ``VDD_SW`` / ``VSS``
     - 0.26 / 0.28 / 0.44%
     - 0.25 / 0.27 / 0.46%

The sign-off's mutant check passed but named three survivors in the new reset
logic, and two clock-gating mutants of the project's own list survived the
gating bench on the new RTL. Three of the five are proved equivalent at their
module's outputs in the functional mode (run record Mutant proofs), one, the
raw ``front_rstn``, fails the reset-domain check, and one, the start window's
register held clear, stays a listed miss.

Not run or not checked
----------------------

``make model`` was not run again: the Murphi models hold the ordering of
requests and locks, which the mend does not change, and no model covers the
drain. The 18-edge chain under the claim has no bench case. The bench's
drain_claim case acknowledges both writes two edges after the first read and
shows their order, and drain_time holds the drain to the 18th edge at the
pins, but no case reaches the claimed first read at the edge of both
acknowledgements. The drain's own assertion reaches the bank side through
clear-to-Q arcs, which no sign-off check times; by then no acknowledged work is
left and the bank requests are idle (make gated12-reset-assertion-timing
reports those paths).
