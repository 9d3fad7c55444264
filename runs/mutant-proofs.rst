Equivalence proofs of the surviving gating and reset mutants
============================================================

After the reset mend, two gating mutants pass every gating case and one reset
mutant passes its pulse cases. We proved each of them equal to the clock-gated
part's RTL at the outputs of the module it changes, so the gating and reset
mutant targets now count them as equivalent instead of failing on them.

Proof
-----

``scripts/mutant_proof.py`` copies the part's RTL (``build/gated12/src/rtl``)
twice and plants the mutant in one copy with the project's own mutant script,
so the proof runs on exactly what the mutant list plants. Both copies are read
with yosys's slang front end at the part's ``NUM_BANKS`` of 12, and yosys
builds a miter of every output of the module. A harness in ``tests/cases``
holds the reset until it has taken effect and then asserts that no output
differs. SymbiYosys proves this with ``abc pdr``, which is an unbounded proof.

The clock gates stay gates. The kit's model of the gate cell is a UDP, so the
proof takes its own latch-and-AND model (``tests/cases/proof_gate_cell.sv``),
and the miter runs in multiclock mode. Every input is free at every step of the
proof's global clock, including ``clk`` and the resets, so pulses between
edges are covered. Both copies start from one arbitrary power-up state, because
flops that no reset reaches (the read return, the buffer data) would otherwise
differ from the start, which no single part can do. ``scan_en`` and
``test_mode`` are held at 0, so the proofs cover the functional mode only, as
the sign-off's equivalence check also compares.

.. list-table:: Reset phase of each harness
   :header-rows: 1

   * - Module
     - Held until
     - Compared from
   * - ``ahb_port``
     - ``front_clear`` high, ``bus_rstn`` and ``drain_rstn`` low up to the first
       rising edge of ``clk``
     - the step after that edge
   * - ``control_registers``
     - ``front_clear`` high and ``bus_rstn`` low up to the first rising edge
     - the step after that edge
   * - ``reset_control``
     - ``hresetn`` low until ``drain_rstn`` falls (the 18th edge)
     - the step after

Results
-------

``make gated12-mutant-proofs gated12-mutant-proofs-selftest`` on ``4847139``
took 2 min 10 s:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Result
     - Time
   * - ``front_end_second_error``
     - ``ahb_port``, ``PORT_ID`` 0 and 1
     - equivalent
     - 66 s
   * - ``element_reset``
     - ``control_registers``
     - equivalent
     - 35 s
   * - ``power_good_meta_high``
     - ``reset_control``
     - equivalent
     - 1 s
   * - ``buffer_fields`` (self-test)
     - ``ahb_port``, ``PORT_ID`` 0
     - fails, ``buffer_bank``, ``buffer_word`` and three more differ
     - 7 s
   * - ``element_write`` (self-test)
     - ``control_registers``
     - fails, ``elements`` differs
     - 18 s
   * - ``front_rstn_raw`` (self-test)
     - ``reset_control``
     - fails, ``front_rstn`` differs
     - 1 s

The front end of ``front_end_second_error`` is gated off only in IDLE without
an address phase. There the RTL would clear ``resp`` after the second ERROR
cycle and keep ``hit_wait`` at 0, but neither reaches an output. ``hresp`` and
``hreadyout`` are loaded from ``resp_next`` and ``ready_next``, which do not
read ``resp`` while ``ready`` is high, and ``hit_wait`` is read only in
READ_HIT, which is entered through READ_REQUEST with the gate open. In
``element_reset`` a drain cycle without a write only holds the element, and
the clear still reaches it through the gate's test enable. In
``power_good_meta_high`` both power synchronizers share their clear and take a
1 whenever it is released, so the mutant's early ``power_good`` is only ever
read together with ``iso_released``, which rises one edge later in both
copies.

With ``test_mode`` left free, the ``reset_control`` miter fails at step 12,
because the synchronizers then clear on ``hresetn`` alone. That mutant is
equivalent in the functional mode only.

The proof times vary by about a third from run to run. The mutant targets on
``cecb3a5``, with ``GATESIM_THREADS=2 GATESIM_BUILD_THREADS=2 NUM_CORES=4``,
printed::

    gating mutant front_end_second_error not caught, equivalent (proof at the outputs of ahb_port (NUM_BANKS=12,PORT_ID=0; NUM_BANKS=12,PORT_ID=1) in 66 s, ...)
    gating mutant element_reset not caught, equivalent (proof at the outputs of control_registers (NUM_BANKS=12) in 30 s, ...)
    reset mutant power_good_meta_high not caught: pulse_one_edge/four:pass ... long_pulse/two:pass, equivalent (proof at the outputs of reset_control (no parameters) in 1 s, ...)
    reset mutant start_window_open NOT caught: start_window/four:pass start_window/two:pass (copy build/gated12/reset_mutants/start_window_open), no proof

``make gated12-gating-mutants`` passed in 7 min, with the other 33 mutants
caught. ``make gated12-reset-mutants`` took 29 s and still fails on
``start_window_open``, while ``front_rstn_raw`` is caught by the reset-domain
check.

Not done
--------

- ``start_window_open`` has no proof. Whether it shows depends on the busy
  flags of the engine and the analyzer, so it stays a listed miss.
- Scan shift and capture (``scan_en`` high) and ``test_mode`` high are not
  proved.
- The gate cell is the proof's own model, not the kit's.
