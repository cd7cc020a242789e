036 Release 1.3.2: the faster grade signed off
===============================================

Release 1.3.1 (run 034) left the faster grade with one failing check, its pending mutant check. Run 035 gave the grade a case folder of its own, which answers three of its survivors, and removed the pending row. It also put the true cause into the grade's retimed entry. Between 206f4d2 and 05ee45f the model, the case generator, the grade's cases and design file, the make rules, the grade's retimed reason and the documents changed. No RTL, constraint, flow script or layout setting did, and revisions A, B and C and the compact derivative read the same cases as before.

``make release`` was run once on a fresh clone of commit 05ee45f, with an empty build folder, a new empty home folder and the sign-off command at version 1.6d. The clone stood from the start where sign-off finds the locked limits. The run rebuilt revision A from synthesis to GDS, made revision B's ECO and revision C's metal-only change, laid out the compact derivative and the faster grade, ran each configuration's own checks and its whole sign-off with the release bars, one after the other, and then built every configuration's views and read them back. It started at 08:54 and ended at 11:26 (152 minutes), and exited 0. For the first 13 minutes, CI (``.ci/run`` on a clone of 05ee45f, green in 12.5 minutes) ran beside it on seven other cores.

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

All five configurations pass with the release bars. Excerpt of the faster grade's sign-off::

    signoff 1.6d: ranging_detector_fast (block, sky130hd)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 238 s
            note: survivor 8 (all): .../back_end.sv:196: u_back.estimator_rd_en stuck at 1 in 'pass_rd_en | estimator_rd_en'
            note: survivor 17 (all): .../collision_window.sv:33: 'same_block[i] & ~offset_below[i][4]' stuck at 0 ...
            note: survivor 18 (all): .../clock_gate.sv:8: u_engine0_gate.enable stuck at 1 at pin GATE of u_engine0_gate.u_cell
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 727 s
            note: not a full proof: 34 of 21931 compare points rest on 20000 random cycles (u_back.u_estimator.y[35],
            u_banks.back_bank, u_engine0.write_data0[0] and 31 more)
    PASS  lvs          235 of 235 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The mutant check caught 27 of 30 (90%) and 20 of 20 in control logic, the figure of run 035. The survivors are 8, 17 and 18, whose reasons run 035 gives. The rtl check rests 34 compare points on its random runs, as in run 033: engine 0's 32 write data registers that the retimed entry covers, and two points that it left undecided there as well (``u_back.u_estimator.y[35]`` and ``u_banks.back_bank``).

Against release 1.3.1
---------------------

Run 034's build was not kept, so its final DEFs and report files could not be compared byte for byte. Every figure of the five configurations in ``runs/signoff.csv``, 71 in all, equals this run's to the six digits that the file holds, and the record check passed in each configuration. The setup, hold, skew, latency, IR drop, power and cell figures of the README's table are those of run 034. The largest difference between a view's timing model and the flat layout is 9.5 ps for revision A, 9.6 ps for B and C, 8.9 ps for the compact derivative and 8.5 ps for the faster grade, as in run 034, against the 25 ps bound. ``make fast-feed-current``, run on this build after the release run, gives the grade's feed currents of runs 033 and 034: 50.47 mA (VDD) and 51.19 mA (VSS) on the west edge, 42.36 and 41.65 mA on the east edge. The layout pictures were not drawn again.

.. list-table::
   :header-rows: 1

   * - Figure of the faster grade
     - Run 034
     - Run 036
   * - verdict with the release bars
     - FAIL (mutants, pending)
     - PASS
   * - mutants caught, all and control
     - 25 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - setup at ss, hold
     - +0.355 ns, +0.075 ns
     - +0.355 ns, +0.075 ns
   * - port skew, clock skew
     - 0.148 ns, 0.574 ns
     - 0.148 ns, 0.574 ns
   * - IR drop at ss, power
     - 0.217%, 148.5 mW
     - 0.217%, 148.5 mW
   * - report latency
     - 6,438 cycles
     - 6,438 cycles
   * - RTL simulation time of the twelve runs
     - not kept
     - 7.2 s

Views
-----

``make views views-check``, inside ``make release``, wrote the views of all five configurations from the run's own databases and read them back. Every check passed (abstract, timing models at three corners, constraints of both modes, and the routing check at eight pin offsets), and each check's bad inputs failed as they must.

Not run or open
---------------

- Sign-off's mutant check leaves three survivors in every configuration; the faster grade's are listed with their reasons in run 035.
- The grade's rtl check rests the write data registers that the retimed entry covers on its random runs (run 035).
- The SRAM figures are estimates from typical-only views.
