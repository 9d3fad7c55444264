Early-read mutant with the closed-bank factor at 1
==================================================

A byte or halfword write reads its old word in its data phase
(``early_candidate`` in ``ahb_port``). Of 16 single-term mutants of that
expression, the bench catches 15. The last one holds the closed-bank factor
``~(addr_switched & ~sw_open)`` at 1, and we had recorded it as changing nothing
at the ports, since the extra read reaches only a closed bank and the write is
dropped either way. We tried to prove that, and it does not hold.

Cause
-----

The mutant's early read still goes to the arbiter, which knows nothing of
closed banks. When a CPU byte write and a DMA read of the same switched bank are
admitted at one edge, and ``iso_en`` rises in the data phase, the CPU's early
read wins the bank (the CPU comes before the DMA), and the DMA read is granted
one cycle later. Its ERROR answer therefore comes one edge late. The arbiter
also counts that cycle as a DMA loss, which moves the DMA's next fairness turn.
The write is dropped in both designs, as recorded.

Proof
-----

Both the mutant and the design were synthesized from copies under
``build/early_read`` (``tests/cases/early_read_mutant.py`` plants the mutant)
and proved against the design's RTL from the reset, with ``hresetn`` and
``trstn`` low at the start, free registers, ``scan_en`` and ``test_mode`` held
at 0, the macros compared at their pins and glitches on clocks and resets not
checked (``make early-read-mutant-proof``). This is a sequential proof. The
register-by-register mode gave no answer even for the design's own netlist,
because the word registers of the reference do not pair with the netlist's
flops. The layout check's mode, in which the reference may power up in any
state, gave no answer for the mutant after 7 min 41 s.

.. list-table:: Proofs from the reset against the design's RTL (working checkout on ``d4bb394``)
   :header-rows: 1

   * - Netlist
     - Result
     - First difference
     - Time
   * - design
     - equivalent
     - none
     - 10 s
   * - closed-bank factor at 1
     - not equivalent
     - ``A_ADDR[7]`` of the macro of bank 13, 180 frames after the reset
     - 47 s
   * - data-phase factor at 1 (bad input)
     - not equivalent
     - ``A_MEN`` of the macro of bank 0, 24 frames after the reset
     - 36 s

The refutation is at a macro's pins, because the checker compares the macros
there and not at the ports. It shows that the mutant's early read reaches the
bank's collar. The trace is marked incomplete, so we did not replay it. The
mutant with the data-phase factor at 1 is caught by the bench (``traffic`` and
``ordering``), and it is the bad input on which the same proof is seen to fail.

Bench case
----------

``tests/early_read_tb.sv`` runs the DMA read of a switched word with
``iso_en`` rising 1.3 ns into its data phase, once alone and once beside a CPU
byte write of another word of that bank, and requires both reads to answer
ERROR after the same number of edges (``make early-read-mutant-bench``)::

    design:                DMA read at isolation: 6 edges alone, 6 beside the CPU byte write; responses 1 and 1
    closed-bank factor 1:  DMA read at isolation: 6 edges alone, 7 beside the CPU byte write; responses 1 and 1
                           ERROR the read took 7 edges beside the write and 6 alone

.. list-table:: Mutants of the early read
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Caught by the bench
     - 15 of 16
     - 15 of 16
   * - Caught by any check of the project
     - 15 of 16
     - 16 of 16
   * - Recorded as changing nothing at the ports
     - 1
     - 0

Open points
-----------

The new case runs on the RTL only, outside ``make ci`` and the sign-off, whose
bench still misses this mutant. The fairness count of the DMA was read from the
RTL and was not checked by a case of its own. Two other mutants, with the claim
factor and with the CPU-first factor held at 1, gave no answer from the reset
within the 1200 s budget (958 s and 1200 s), so a refutation by the proof is
only shown for mutants whose difference appears within a few dozen cycles of
the reset. Neither the layout nor any netlist of a release was involved.
