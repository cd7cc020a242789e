021 The wrap survivor of revisions B and C
==========================================

Run 020 left revisions B and C with a mutant survivor that revision A cannot have, since the wrap is revision B's: the term of tracker list entry 2 that finds a hit across bin 1,023 to bin 0 stuck at 0::

    note: survivor 19 (all): build/eco/rtl/collision_window.sv:48: u_back.u_tracker.u_window.u_wrap.hit[2]
    stuck at 0 in 'near | across', in the logic of u_back.u_tracker.u_window.hit (Yosys's $or, pin B, bit 2 of 8)

Revision B's cases put a hit across the wrap only on the first list entry. Dropping the wrap term of any of entries 1 to 7 in a copy of the RTL passed every run. The ``early`` case now has seven more zones in which an early modem at bin 1,022 collides across the wrap with a weaker one at bin 1, behind one to seven stronger arrivals, so that the hit falls on each entry in turn. Each of the eight changes now fails the ``early`` run, and no other run (testbench notes, Revision B). Revision A's cases are unchanged, and revision C's take the same zones.

Sign-off's bench, coverage, gate simulation and mutant checks were run again for revisions B and C on the session's build of commit e1eeeea, whose layout-making files equal release 1.1's. Both pass, and the survivor is gone::

    PASS  bench        16 of 16 items passed, 12 s
    PASS  gatesim      24 of 24 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 109 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B before (run 020)
     - Revision B after
     - Revision C before (run 020)
     - Revision C after
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 98.5%, 98.2%
     - 98.5%, 98.2%
     - 98.5%, 98.2%
     - 98.5%, 98.2%

The other checks of the two configurations were not run again, since nothing they read changed. The ``early`` run now takes about 100,000 cycles in place of 50,000, and revision B's twelve runs together about 5 s of simulation.

Revision C's ``collided`` case then gained placed register resets and two more placed core resets (testbench notes, Revision C). Its sign-off bench, coverage, gate simulation and mutant checks were run once more on the build of commit bc3638b: all four pass, with 27 of 30 mutants caught (19 of 20 in control) and 6.6 s of RTL simulation for the whole list::

    PASS  bench        16 of 16 items passed, 16 s
    PASS  mutants      2 of 2 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 153 s
