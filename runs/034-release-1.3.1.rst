034 Release 1.3.1: the five configurations again from one clean run
==================================================================

Release 1.3's run (run 033) was made before the faster grade's row of ``runs/signoff.csv`` was committed, so the grade failed two checks in it, and the row came from a later run on the same build. This run repeats ``make release`` on commit 206f4d2, which holds that row, so that one clean run gives every configuration's verdict. Between b17d894 and 206f4d2 only the grade's unit benches and their make rules, the row and the documents changed; no RTL, constraint, flow script or setting did.

``make release`` was run once on a fresh clone of commit 206f4d2, with an empty build folder, a new empty home folder and the sign-off command at version 1.6d. The clone stood from the start where sign-off finds the locked limits. The run rebuilt revision A from synthesis to GDS, made revision B's ECO and revision C's metal-only change, laid out the compact derivative and the faster grade, ran each configuration's own checks and its whole sign-off with the release bars, one after the other, and then built every configuration's views and read them back. It started at 04:44 and ended at 07:17 (153 minutes). For about 15 minutes of it, CI (``.ci/run`` on a clone of 9053a09) ran beside it on seven other cores.

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ranging_detector_fast (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Revisions A, B and C and the compact derivative pass with the release bars. The faster grade failed one check, its pending item: the mutant check caught 25 of 30 mutants against a bar of 85%, with the testbench locked for the grade. The release bars allow nothing pending, so the verdict is FAIL. Every other check of the grade passed, its record check included.

Excerpt of the faster grade's sign-off::

    signoff 1.6d: ranging_detector_fast (block, sky130hd)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  ir           2 of 2 items passed, 591 s
    FAIL  mutants      1 of 2 items passed, 622 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: the testbench
            is locked for the faster grade: 25 of 30 of the grade's mutants are caught, under the 85% bar; ...]
    PASS  rtl          7 of 7 items passed, 740 s
    PASS  lvs          235 of 235 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The survivors are the same five as in runs 032 and 033 (8, 16, 17, 18 and 27, and 96 in the control draw). Their proof logs in sign-off's folder show why none was replaced: the proofs of 8 and 18 find an output that differs, those of 16, 17 and 96 stop at their conflict limit, and the proof of 27 writes nothing before its time limit.

Against release 1.3
-------------------

Each configuration's ``report.json`` was compared, figure by figure, with run 033's. All 86 to 92 figures of each configuration are equal, except the bench's simulation time in seconds. The final DEFs of all five configurations are byte-identical to run 033's, and so are the five views' read-back reports of the timing models (largest difference between a model and the flat layout 9.5 ps for revision A, 9.6 ps for B and C, 8.9 ps for the compact derivative and 8.5 ps for the faster grade, against the 25 ps bound). The figures of run 033's table, the faster grade against revision C, therefore stand for this run too, and the layout pictures are unchanged. ``make fast-feed-current``, run on this build after the release run, gives the grade's feed currents of run 033 to the last digit: 50.47 mA (VDD) and 51.19 mA (VSS) on the west edge, 42.36 and 41.65 mA on the east edge.

Views
-----

``make views views-check``, inside ``make release``, wrote the views of all five configurations from the run's own databases and read them back. Every check printed ``all checks passed`` (abstract, timing models at three corners, constraints of both modes, and the routing check at eight pin offsets), and each check's bad inputs failed as they must. ``make release`` ended with status 2, from the faster grade's sign-off verdict alone.

Not run or open
---------------

- The faster grade is not signed off: its mutant check stays in the pending list, since the testbench is locked for it. The project's unit benches (``make fast-units``) and the testbench's probe rules (``make fast-sim``) catch all five survivors outside sign-off, as run 033 lists. Sign-off takes extra benches only of the block's top and not with the release bars, so they cannot count towards this check.
- The SRAM figures are estimates from typical-only views.
