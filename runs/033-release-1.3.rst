033 Release 1.3: the five configurations from one clean run
============================================================

``make release`` was run once on a fresh clone of commit b17d894, with an empty build folder, a home folder of its own and the sign-off command at version 1.6d. The clone stood from the start where sign-off finds the locked limits, so the lock item ran in every configuration's sign-off. The run rebuilt revision A from synthesis to GDS, made revision B's ECO and revision C's metal-only change, laid out the compact derivative and the faster grade, ran each configuration's own checks and its whole sign-off with the release bars, one after the other, and then built every configuration's views and read them back. It started at 00:24 and ended at 03:07 (162 minutes), of which about 30 minutes went to each sign-off and 3 minutes to the views of all five.

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ranging_detector_fast (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

Revisions A, B and C and the compact derivative pass with the release bars, with the figures of release 1.2 (run 029) to the last digit. The faster grade failed two checks. The mutant check caught 25 of 30 mutants against a bar of 85%. This miss is in the pending list, because the testbench is locked for the grade, and the release bars allow nothing pending. The record check found no row for the grade in ``runs/signoff.csv``, because the grade's first run with ``--record`` (on this layout, after run 032) was cut off before it ended and no row was committed. Every other check of the grade passed, its RTL reading included.

Excerpt of the faster grade's sign-off::

    signoff 1.6d: ranging_detector_fast (block, sky130hd)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  placement    4 of 4 items passed, 187 s
    FAIL  mutants      1 of 2 items passed, 251 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 724 s
    PASS  lvs          235 of 235 items passed, 1551 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ranging_detector_fast: run once with --record, and commit it

The lock, slack, IR, RTL, LVS, DRC, goal and record lines of the other four were all PASS, for example revision A's ``PASS lock 3 of 3``, ``PASS lvs 216 of 216`` and ``PASS record 16 of 16``, and revision C's ``PASS frozen 12 of 12``.

After the release run, the grade was signed off once more on the same clone and build with ``--record`` and without the release bars, to write its row. That run and a second run with the release bars are listed below under Record run.

Views
-----

``make views views-check``, inside ``make release``, wrote the views of all five configurations from the run's own databases and read them back. Every check printed ``all checks passed`` (abstract, timing models at three corners, constraints of both modes, and the routing check at eight pin offsets). The largest difference between a model and the flat layout, over every port arc and corner, was 9.5 ps for revision A, 9.6 ps for B and C, 8.9 ps for the compact derivative and 8.5 ps for the faster grade, against the 25 ps bound.

Faster grade against revision C
-------------------------------

The grade's final layout is the one of run 032's fixes (the compact derivative's placement settings). Sign-off's figures, with the flow's own for the loop and the clock report for the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (12.207 ns)
     - Faster grade (9.765 ns)
   * - setup at ss, worst of both modes
     - +0.722 ns
     - +0.355 ns
   * - hold, worst of both modes and three corners
     - +0.080 ns
     - +0.075 ns
   * - port skew; clock skew
     - 0.278; 0.597 ns
     - 0.148; 0.574 ns
   * - tracker loop slack at ss (flow)
     - 1.714 ns
     - 1.708 ns
   * - ``clk`` insertion at ss, mean and spread
     - 5.01 ns, 0.683 ns (4,771 sinks)
     - 4.80 ns, 0.587 ns (6,821 sinks)
   * - IR drop at ss; power
     - 0.158%; 114.9 mW
     - 0.217%; 148.5 mW
   * - cells placed; registers
     - 39,589; 5,004
     - 42,543; 7,051
   * - cell area; utilization placed (starting)
     - 371,573 um²; 47.6% (44.92%)
     - 467,590 um²; 49.2% (46.22%)
   * - report latency
     - 6,522 cycles
     - 6,438 cycles

The grade's current at each feed side, from this run's IR analysis by ``make fast-feed-current``, is 50.47 mA (VDD) and 51.19 mA (VSS) on the west edge and 42.36 and 41.65 mA on the east edge.

Record run
----------

The grade was signed off again on the release clone and build, with ``--record`` and without the release bars, from 03:10 to 03:41. Its figures equal the release run's, and the run wrote the grade's row of ``runs/signoff.csv``, committed as 0875fa9::

    OPEN  mutants      1 of 2 items passed, 237 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  lvs          235 of 235 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 1609 s
    SIGNOFF OPEN ranging_detector_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The clone was then brought to 0875fa9, whose changes from b17d894 are the unit benches, their make rules and the row, and ``make signoff-fast SIGNOFF_FLAGS=--release`` was run on the same build. Every stage's inputs were unchanged, so nothing was rebuilt.

It ran from 03:42 to 04:15, and the grade then failed the mutant check alone, its pending item, which the release bars do not allow::

    FAIL  mutants      1 of 2 items passed, 228 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  lvs          235 of 235 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ranging_detector_fast (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

This run is not part of the clean release run, whose verdict for the grade stays as listed under Verdicts.

Not run or open
---------------

- The faster grade is not signed off: its mutant check stays in the pending list, since the testbench is locked for it. The unit benches of ``make fast-units`` (added after this commit) catch survivors 16, 17, 27 and 96, each seen failing on its mutant, and the probe rules of ``make fast-sim`` catch survivors 8 and 18, which was tried by hand on two mutated copies of the grade's RTL (``engine 0's clock gate is open in cycle 3, where no transform runs`` and ``profile banks 0 and 2 are read with no power pass or estimator running``). Sign-off's bench loads neither, so its figure stays at 25 of 30.
- The SRAM figures are estimates from typical-only views.
