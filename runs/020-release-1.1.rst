020 Release 1.1: the clean run of all three revisions
=====================================================

``make release`` was run on a fresh clone of commit 87a36df, on a machine of the same kind that had no earlier build, with an empty build folder and the sign-off command at version 1.6d. It rebuilt revision A from synthesis to GDS, made revision B's ECO on revision A's routed database and revision C's metal-only change on revision B's, ran each revision's own checks, and ran each whole sign-off with the release bars, one after the other. It took 166 minutes, most of it in sign-off's DRC and LVS (about 45 minutes for each revision).

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL ranging_detector_revc (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Revision C's one failed item is the tool item of ``signoff/pending``. The release bars allow no open item, so the verdict that a run without them gives as OPEN becomes FAIL::

    FAIL  frozen       10 of 11 items passed, 447 s
            fail layer/li1: 59 changes: _1027_ (L1M1_PR new at 788.45 406.87), arrival_type (L1M1_PR new at
            1041.67 83.81), collided_delay_next (L1M1_PR new at 877.45 202.47), ... and 54 more

The same item was run again on its own on the build of this session before the release run, with the same 59 changes. In the same run the project's mask comparison found revision C's li1 mask equal to revision B's, and it failed on a copy with one li1 rectangle added::

    PASS  li1   held, unchanged: 0 differing polygons, 0.000 um2 (1712353 merged polygons before, 258 s)
    masks changed: mcon met1 via met2 via2 met3

Figures
-------

Every figure equals the one that runs 017 and 018 recorded on the build of commit 728ccf3, to the last digit that sign-off prints, and sign-off's record check passed for each revision. The layout is therefore reproduced exactly from the committed files on another machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Revision C
   * - setup slack, func, ss
     - +0.83244 ns
     - +0.72400 ns
     - +0.72229 ns
   * - hold slack, worst (ff)
     - +0.079987 ns
     - +0.080481 ns
     - +0.080481 ns
   * - port skew, clock skew
     - 0.278, 0.599 ns
     - 0.278, 0.598 ns
     - 0.278, 0.597 ns
   * - cells
     - 28,796 synthesized; 38,705 placed and 680 spares
     - 216 added, 15 removed, 0 resized, 0 moved
     - 33 spares used; none added, removed, resized or moved
   * - cell area, wire length
     - 370,059 um², 2,761,634 um
     - 371,573 um², 2,788,216 um
     - 371,573 um², 2,792,257 um
   * - power, IR drop at ss
     - 114.92 mW, 0.158%
     - 114.93 mW, 0.158%
     - 114.94 mW, 0.158%
   * - mutants caught by sign-off's bench, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The clock comparison held every insertion figure of revision B within 10 ps of revision A's, and revision C's within 10 ps of revision B's, at all three corners. The scan flush, the four-state reset check and the routed floorplan check passed on each revision's netlist and DEF, each with its bad-input copy failing as planned. The equivalence checker proved revisions B and C equivalent to their patched RTL.

What the run found
------------------

- Revisions B and C keep a mutant survivor that revision A does not have: the wrap term of tracker list entry 2 stuck at 0 (``collision_window.sv``, ``hit = near | across``). No revision B case put a hit across the wrap on any list entry but the first. It gets a better test after this run (testbench notes, Revision B), so the figures above are those of the released cases.
- On the new machine, ``make views-check`` from an empty build folder stopped before its first check because the abstract check's folder did not exist. Commit 87a36df makes it, and the views of all three revisions then read back within their bounds (largest timing model difference 9.6 ps at the ss corner, against 25 ps).

Not run
-------

The views are not part of ``make release`` and were built and checked on the session's own build of the same layout-making files, not on the release run's build.
