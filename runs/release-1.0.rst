Release 1.0
===========

Release 1.0 is commit ``5549c6f``. We cloned it into an empty
folder with an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release``,
which builds the layout from the RTL to GDS with its ECO rounds, writes the
hand-off views and runs the sign-off under the release bars, under which no item
may be open, and then the project's own checks and proofs. The run took 15
minutes 48 seconds with 10 cores for the sign-off. The verdict was SIGNOFF PASS
with ``release`` set in the report, 31 checks passed and frozen, levels and faults
not applicable. Every own check and all 14 self-tests passed.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    insertion delay: PASS, 3866 sinks, latest 2.476 ns, limit 3.000 ns
    SCAN SHIFT PASS
    ISOLATION PASS (early entry, isolation_first exit)
    REPAIR PROOF PASS

The ``record`` check compared the run with ``runs/signoff.csv``, which the clean
run of ``8e88c8e`` wrote, and all 19 figures were within their bands. The
layout is the same, and the final DEF of both runs has the sha256 beginning
e0c8dce61aaaa5ab. The commits between the two change the pipeline model, the
bench's wait bounds of the banks without the test, and documents, none of which
the flow reads. So the figures of the record Whole sign-off from a clean checkout
of 8e88c8e hold for the release (setup +0.056 ns, hold +0.068 ns, IR drop at most
0.43%, insertion delay 2.476 ns, die 2,429.76 x 1,232.28 um).

The bench of the release holds reads and writes of banks without the test to 18
and 17 cycles, as the interface specification now states, and passed. ``make
model`` passed at the same commit, outside this run, with its longest case in
177 s on 4 threads. CI (``make ci``) passed on the same commit in 4 minutes 22
seconds with an empty home folder.

What the release does not cover is listed in the integration notes (Open
items): the global route keeps 1,288 markers that the router clears, and the
timing models are written without the 5% derates and the clock uncertainty.
