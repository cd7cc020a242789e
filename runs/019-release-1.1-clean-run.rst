019 Release 1.1: the clean run, revision A
==========================================

``make release`` was started on a fresh clone of commit 6b8d4cf, with an empty build folder and a home folder of its own, at the same time as a CI run of the same commit. It rebuilt revision A from synthesis to GDS, ran the scan flush, the four-state reset check and the routed floorplan check, and ran revision A's whole sign-off with the release bars, in 30 minutes::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed: the clean build gave the figures recorded in run 017 to the last digit (setup slack 0.83244 ns, hold slack 0.079987 ns, cell area 370,059 um², wire 2,761,634 um), so the layout is reproduced exactly from the committed files.

The run then went on to revision B's ECO and revisions B and C. It had not finished when this record was written, and the session's stop ends it, so release 1.1 has no clean result for revisions B and C and is not named. Their figures stand from runs 017 and 018, on the build of commit 728ccf3, whose layout-making files equal those of 6b8d4cf.
