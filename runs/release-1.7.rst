Release 1.7
===========

Release 1.7 lays the 12-bank part out again at the specification's 52% starting
utilization (run record 12-bank part, At 52%) and signs off all five parts in
one release run. Its 12-bank figures were first written by ``signoff run
signoff/sram_subsystem_12bank.toml --record`` with every check that reads the
layout, on the layout of ``51c385e`` in a working build folder. The rows of the
other four configurations in ``runs/signoff.csv`` were kept, since their
layouts did not change.

The release run was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ``3ce1910``, started with an empty build folder and run through as it
stands, with no halves, no rerun of a part and no moved checkout. It took
2 h 16 min 56 s and ended with exit 0. Every content stamp is now written under a
lock of its own (``flock``), because in the release run of 1.6 ECO 1's and ECO
2's hand-offs wrote the stamp of ECO 1's sources at the same time. Four makes
that wrote one stamp at once failed in 120 of 160 trials with the old rule and
in none with the lock, and the release run wrote every stamp without a fault.

The rebuilt layouts carry the bytes of the releases: release 1.2's DEF and GDS
passed ``sha256sum --check eco/eco1/start.sha256`` and the 150 MHz part's
``eco/eco2/start.sha256`` (``make eco1-start`` and ``make eco2-start``), ECO 1
gave release 1.3's DEF (``458dc370...``), ECO 2 gave release 1.5's DEF and GDS
(``a718bcf6...``, ``a3eb3f74...``), and the 12-bank part gave the DEF and GDS of
its record run (``45605e51...``, ``c79adc0b...``). The 14-bank layouts went
through every stage again, because the floorplan, spare, placement and routing
scripts gained the part's options, and came out with their exact bytes.

The five sign-offs ran side by side
(``signoff/reports/release-1.7-run-excerpt.txt``)::

    SIGNOFF PASS sram_subsystem: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sram_subsystem_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_150: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sram_subsystem_150_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS sram_subsystem_12bank: 32 passed; not applicable: frozen, levels

In all five, ``lock`` passed, and ``record`` and ``rebuilt`` matched 19 of 19.
The 12-bank part passed its goals (10 of 10, the die at 2.616 mm2 against
2.625 mm2) and its 32 faults, and is signed off for the first time. ECO 1's 14
and ECO 2's 17 faults were caught, and their ``frozen`` checks passed.

.. list-table:: Sign-off figures of this run
   :header-rows: 1

   * - Part
     - Setup at slow, func (ns)
     - Hold at fast, func (ns)
     - Power (mW)
     - Die (mm2)
     - Routed ``hclk`` insertion delay (ns)
   * - 1.2
     - +0.772
     - +0.069
     - 106.0
     - 2.994
     - 2.557
   * - 1.3, ECO 1
     - +0.770
     - +0.069
     - 105.6
     - 2.994
     - 2.556
   * - 1.4, 150 MHz
     - +0.383
     - +0.114
     - 119.0
     - 2.994
     - 2.404
   * - 1.5, ECO 2
     - +0.377
     - +0.114
     - 119.0
     - 2.994
     - 2.404
   * - 12-bank part at 52%
     - +0.541
     - +0.070
     - 95.1
     - 2.616
     - 2.569

Every own check then passed on the five layouts with its self-test: the
hand-off views against the sign-off's figures and GDS, routed insertion delay,
scan shift, the four isolation runs, both reset runs (``ID`` 0x4D420C02 on the
12-bank part), the repair proof at three seeds, the floorplan rules, the supply
taps of the 12-bank part, the patch guards and net finder of ECO 2, its wiring
comparison, the GDS XOR, and the early-read mutant's proof and bench case.

The global route of every part still ends with markers, which the router clears
(669 for 1.2 and 1.3, 791 for 1.4 and 1.5, 2,644 for the 12-bank part), and
each stays listed in ``tb/pending``.

Disk
----

A sampler read the used space of the disk, the build folder and ``/var/tmp``
once a minute during the run. The disk held 44.5 GB before the run and
74.3 GB at its fullest, so the run took up to 29.7 GB. The build folder grew to
19.4 GB, and the sign-off's copies of the project for its faults held up to
10.0 GB in ``/var/tmp`` while the faults of three configurations ran at once. A
release run therefore needs about 30 GB of free disk, and 40 GB leaves room.

CI
--

CI (``.ci/run`` with an empty ``HOME``) passed on ``e7fae7c``, the commit after
the release commit that adds ``util-linux`` to the packages CI installs, in 17
min 34 s, while the release run built its layouts.
