024 Sign-off's function checks on the grown collided case
=========================================================

Revision C's ``collided`` case grew from 193,228 to 321,742 cycles (54 to 105 reports) with race writes that change other bits with bit 4, register resets placed between ``s_axi_aclk`` edges and at later clearing edges, and a last zone for the run under ``+scan_mode`` (testbench notes, Revision C). The design file's twelve runs are unchanged, so sign-off's bench, coverage, gate simulation and mutant checks read the grown case in their ``collided`` run.

The four checks were run for ``ranging_detector_revc`` at commit 7b71b3d, on the session's build of revision C, whose layout-making files equal release 1.1's. All four pass::

    PASS  bench        16 of 16 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 162 s
    PASS  gatesim      24 of 24 items passed, 192 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C before (run 021)
     - Revision C after
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 98.5%, 98.2%
     - 98.5%, 98.2%
   * - gate simulation, synthesized and routed netlists
     - every run from four start states
     - every run from four start states

The survivors are the same four as before: the estimator's read request stuck at 1, the compressor's constant for a zero power, engine 0's gate enable stuck at 1 and engine 1's busy term inverted. None of the thirty mutants drawn lies in the collision interrupt's logic, so the grown case could not change the figure; its own faults are in the testbench notes' table of faults in revision C.

The other checks were not run again, since nothing they read changed. The ``+case=collided +phase=1`` and ``+case=collided +scan_mode`` runs, which ``make sim-revc`` adds, are not in the design file's list and are not run by sign-off.
