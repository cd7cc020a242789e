029 Release 1.2: the four configurations from one clean run
===========================================================

``make release`` was run once on a fresh clone of commit e44f27c, with an empty build folder, a home folder of its own and the sign-off command at version 1.6d. It rebuilt revision A from synthesis to GDS, made revision B's ECO on revision A's routed database and revision C's metal-only change on revision B's, laid out the compact derivative from revision C's RTL, ran each configuration's own checks, and ran the four whole sign-offs with the release bars, one after the other. It started at 14:49 and ended at 18:22 (212 minutes), nearly all of it in sign-off (about 50 minutes for each configuration, most of that in DRC and LVS).

The views of each configuration were made and read back by ``make -f flow/views.mk`` on the same build, each as soon as its final database was written, while that configuration's or the next one's sign-off ran; no view step reads or writes sign-off's folders. After the release run, ``make views views-check`` on the same build found every view and check up to date and printed every check's verdict as passed.

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the run's log, the lock, timing, IR, antenna, DRC, LVS, goal and record lines of each configuration::

    signoff 1.6d: ranging_detector
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  lvs          216 of 216 items passed, 2724 s
    PASS  drc          3 of 3 items passed, 3035 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    signoff 1.6d: ranging_detector_revb
    PASS  slack        36 of 36 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 194 s
    PASS  frozen       7 of 7 items passed, 443 s
    PASS  ir           2 of 2 items passed, 567 s
    PASS  lvs          216 of 216 items passed, 2734 s
    PASS  drc          3 of 3 items passed, 2987 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    signoff 1.6d: ranging_detector_revc
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 200 s
    PASS  frozen       12 of 12 items passed, 442 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  lvs          216 of 216 items passed, 2635 s
    PASS  drc          3 of 3 items passed, 2904 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    signoff 1.6d: ranging_detector_compact
    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  lvs          234 of 234 items passed, 1923 s
    PASS  drc          3 of 3 items passed, 1932 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s


The clone stood in a folder beside which the locked files could not be found, so sign-off's lock item was not applicable in revision A's and revision B's runs. Before revision C's run started, a link to the locked files was made beside the clone (outside the repository), and the lock item passed in the runs of revision C and the compact derivative. The lock item of revisions A and B was then run alone on the same clone (``signoff run CONFIG --only lock`` with its own output folder): ``PASS lock 3 of 3 items passed`` and ``PASS lock 2 of 2 items passed``. Every other item ran in the release runs themselves.

The record check passed in every run: each figure that ``runs/signoff.csv`` holds was measured again and found within its bound.

Layouts
-------

Each final DEF of the clean run, and revision A's synthesized netlist, is byte-identical to the one in the earlier build on which runs 026 and 028 were made (and whose revision A and B layouts gave run 020's figures to the last digit):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - revision A, synthesized netlist
     - 6ba3038b818972a4
   * - revision A, final DEF
     - 81a3d4f34548e5ff
   * - revision B, final DEF
     - e54d49084d8e90b9
   * - revision C, final DEF
     - 478f1243ac5bb6d4
   * - compact derivative, final DEF
     - e6e78aff4e04fad0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Revision A
     - Revision B
     - Revision C
     - Compact derivative
   * - setup slack, func, ss †
     - +0.83244 ns
     - +0.72400 ns
     - +0.72229 ns
     - +1.41745 ns
   * - hold slack, worst (ff) †
     - +0.079987 ns
     - +0.080481 ns
     - +0.080481 ns
     - +0.084286 ns
   * - port skew, clock skew
     - 0.278, 0.599 ns
     - 0.278, 0.598 ns
     - 0.278, 0.597 ns
     - 0.137, 0.371 ns
   * - tracker loop slack at ss (flow's extracted timing)
     - 1.739 ns
     - 1.715 ns
     - 1.714 ns
     - 1.752 ns
   * - synthesized cells; changed cells
     - 28,796
     - 28,833; 216 changed
     - 28,587 (spares used, none added)
     - 28,703 (revision C's RTL synthesized anew)
   * - cell area, wire length
     - 370,059 um², 2,761,634 um
     - 371,573 um², 2,788,216 um
     - 371,573 um², 2,792,257 um
     - 371,357 um², 2,535,057 um
   * - die
     - 6,291,082 um²
     - 6,291,082 um²
     - 6,291,082 um²
     - 5,153,364 um² (at most 5,200,000)
   * - power at ss †, IR drop
     - 114.92 mW, 0.158%
     - 114.93 mW, 0.158%
     - 114.94 mW, 0.158%
     - 113.79 mW, 0.195%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - views: largest timing model difference at ss, tt, ff (limit 25 ps)
     - 9.5, 4.3, 2.2 ps
     - 9.6, 4.4, 2.2 ps
     - 9.6, 3.6, 2.2 ps
     - 8.9, 4.5, 2.1 ps

† The SRAMs' timing and power views are typical-corner only, so these figures are estimates.

Revision B's mutant count is 27 of 30, where release 1.1 had 26: the wrap-term survivor of run 020 got a better case in run 021.

Own checks and views
--------------------

In the same run the scan flush through every chain, the four-state reset check and the routed floorplan check passed on each configuration's netlist and DEF, each with its bad-input copy failing as planned. Revision B's ECO and revision C's change were proved equivalent to their patched RTL, revision C's mask comparison held li1 and every other held layer unchanged, and its frozen exception was written from the change's own net list. The derivative's own proof (``make compact-equiv``) is not part of ``make release``; sign-off's equivalence item passed in its run.

For each configuration the views (GDS, abstract, netlists, timing models and parasitics at three corners, constraints of both modes) were written and read back: the abstract against the DEF, a scratch top routed to every pin at eight offsets, each timing model against the flat layout port by port at each corner, and each mode's written constraints against the flow's slack at every endpoint. Every check passed, and each failed as planned on its bad inputs.

CI
--

During the release run, ``.ci/run`` (the test command, ``make test``) passed on another clean clone of commit e44f27c with an empty ``HOME`` in 9 min 45 s.

Not run
-------

- The lock item of revisions A and B ran apart from their whole sign-offs, as said above.
- The views are not part of ``make release``; they were made from the release run's own databases by a separate call of the views' makefile.
