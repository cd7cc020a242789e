039 Release 1.4: the low-power derivative
=========================================

Release 1.4 adds the low-power derivative, ``ranging_detector_low_power``, as a sixth configuration (runs 037 and 038). Between 05ee45f (release 1.3.2) and 33b61cd the derivative's RTL (``lowpower/``), design file, configuration, settings and make rules were added, with the power measurement, the trace comparison and their checks. Shared flow scripts changed too: the clock tree script gained the derivative's SRAM gate handling and a root delay target, global placement the placement of the SRAM gate groups, the spare cell script and the floorplan check the admitted registers, and ``flow/common.tcl`` the procedure that places the gate groups. Each of these acts only under settings that the derivative alone sets.

``make release`` was run once on a fresh clone of commit 33b61cd, with an empty build folder, a new empty home folder and the sign-off command at version 1.6d. The clone stood from the start where sign-off finds the locked limits. The run rebuilt revision A from synthesis to GDS, made revision B's ECO and revision C's metal-only change, laid out the compact derivative, the faster grade and the low-power derivative, ran each configuration's own checks and its whole sign-off with the release bars, one after the other, and then built every configuration's views and read them back. It started at 13:55 and ended at 16:46 (171 minutes), and exited 0. For 16 minutes of it, CI (``.ci/run`` on a clone of 4941cd3, whose test command is 33b61cd's with the gate check added) ran beside it on seven cores and passed in 975 s.

Verdicts
--------

::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the low-power derivative's sign-off::

    signoff 1.6d: ranging_detector_low_power (block, sky130hd)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  crossings    3 of 3 items passed, 48 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  clocks       16 of 16 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 165 s
    PASS  power        4 of 4 items passed, 226 s
    PASS  ir           2 of 2 items passed, 364 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  lvs          232 of 232 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=88.714 period_ns=12.207 setup_slack_ns=0.64053 hold_slack_ns=0.066099 ... liberty_power_mw=37.714

The derivative's figures equal run 038's, whose layout was made from the same files: its synthesized netlist and final DEF are byte for byte those of run 038's build, and its mutant check kept the same survivors (8, 11, 17 and 20, and 100 in control logic, with 91 and 99 set aside).

The five earlier configurations
-------------------------------

Release 1.3.2's build (run 036) was kept, so this run's netlists and final DEFs were compared with it byte for byte (sha256):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - Synthesized netlist
     - Final DEF
   * - revision A (``build/flow``)
     - equal
     - equal
   * - revision B (``build/eco``)
     - equal
     - equal
   * - revision C (``build/eco/revc``)
     - equal
     - equal
   * - compact derivative
     - equal
     - equal
   * - faster grade
     - equal
     - equal

Their setup, hold, power, port skew, clock skew, IR drop, mutant and placed cell figures in sign-off's reports equal run 036's, and each record check passed. The GDS files differ from run 036's in their bytes, as the stream writes its time into them. The largest difference between a view's timing model and the flat layout is 9.5 ps for revision A, 9.6 ps for B and C, 8.9 ps for the compact derivative, 8.5 ps for the faster grade and 9.2 ps for the low-power derivative, against the 25 ps bound.

Not done in this run
--------------------

The layout pictures were not drawn in the release run. ``doc/layout_low_power.png`` comes from run 038's build, whose final DEF this run reproduced. ``make low-power-feed-current`` was run on run 038's build.
