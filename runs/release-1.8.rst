Release 1.8
===========

Release 1.8 adds the clock-gated 12-bank part (run record Clock-gated 12-bank
part). Its figures were first written by ``signoff run
signoff/sram_subsystem_12bank_gated.toml --record`` with the checks that give
the main figures, on the final layout of ``c02ceb1`` in a working build folder.
The rows of the other five configurations in ``runs/signoff.csv`` were kept.

The release run was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ``812476f``, started with an empty build folder on 2026-12-25 and run
through as it stands. A first start on ``e057266`` was stopped after a minute,
because that commit lacked the part's record rows, without which the record
check fails. The run took 2 h 20 min and ended with exit 2.

Every layout was rebuilt with its bytes: release 1.2's and the 150 MHz part's
start files passed, ECO 1 and ECO 2 gave their releases' layouts, the 12-bank
part gave release 1.7's DEF and GDS (``45605e51...``, ``c79adc0b...``), and the
clock-gated part gave the DEF and GDS of its record run (``045fffe0...``,
``49f67b7a...``). Five of the six sign-offs passed
(``signoff/reports/release-1.8-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_150: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sram_subsystem_150_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_12bank: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS sram_subsystem_12bank_gated: 32 passed; not applicable: frozen, levels

ECO 1's sign-off stopped after its grid check, 13 minutes in, with no verdict:

.. code-block:: text

   Out of memory: Killed process 32407 (python3) total-vm:9363256kB, anon-rss:4564056kB

Six sign-offs ran side by side, each with its own DRC decks and timing
sessions, and together they took more than the machine's 47 GB. The kernel
stopped the largest process, which was ECO 1's. Its hand-off read-back, which
needs that report, failed with it. ``signoff run signoff/sram_subsystem_eco1.toml
--release -j 8`` on the same build then passed in 27.6 minutes (SIGNOFF PASS, 33
checks, faults 14 of 14, record 19 of 19). ``make signoff`` now runs at most
three sign-offs at a time (``SIGNOFF_PARALLEL``). That change has not been run
through, so release 1.8 is not signed off in one run, as its issue asks, and a
new release run is the next work.

The clock-gated part passed all 32 checks, its goals (power 81.4 mW against
92.0 mW) and its 32 faults. Every own check passed on the six layouts with its
self-test, the clock-gated part's included: scan shift through eight chains,
the four isolation runs, reset with ``ID`` 0x4D420C02, the repair proof, routed
insertion delay (2.257 ns), the floorplan rules, the supply taps, the power
script with its limits (8.606 mW in traffic, 3.388 mW always-on in idle
standby), the gating bench on the RTL and the final netlist, and all 35 gating
mutants caught. The 12-bank part's power script met its sign-off figure
(94.883 against 95.113 mW).

Disk
----

A sampler read the used space once a minute. The disk held 41.2 GB before the
run and 76.7 GB at its fullest, so the run took up to 35.5 GB: the build folder
grew to 24.8 GB and the faults' copies in ``/var/tmp`` to 14.3 GB. A release run
needs about 40 GB of free disk.

CI
--

CI (``.ci/run`` with an empty ``HOME``) passed on ``e057266`` in 9 min 42 s,
at the start of the release run, with the clock-gated part as a part of its own.

Models
------

``make model model-faults`` ran during the release run's sign-offs and passed:
the seven model runs explored their state spaces, and every planted fault of
both models was caught. A first try, at the full load of the release run's
layouts, cut ``bank_pipeline_word1`` at its five-minute limit.
