010 Whole sign-off of revision B
================================

The whole sign-off of ``signoff/ranging_detector_revb.toml`` (commit 4754ed8) ran on the ECO's layout of run 008, made by ``make eco`` from revision A's routed database of run 006, with the patched RTL of ``eco/revb.patch`` and the revision B cases. It took 31 minutes and was run with ``--record``, which wrote its figures to ``runs/signoff.csv``.

Summary line::

    SIGNOFF PASS ranging_detector_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the ECO's layout with revision A's routed DEF: ports, clock tree, placement, pins, pin order and outline unchanged, with the one new flop as the only new clock sink and the 14 removed cells as the only placement changes, both listed under ``except``. The goal on the ECO's size passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 009)
     - Revision B
   * - setup slack, ss_100C_1v60
     - 1.181 ns
     - 1.183 ns
   * - hold slack, ff_n40C_1v95
     - 0.107 ns
     - 0.107 ns
   * - port skew
     - 0.404 ns
     - 0.405 ns
   * - cells added, removed, resized, moved
     - 
     - 219, 14, 0, 0 (sign-off's count, which leaves out 3 antenna diodes that the ECO's own count of 222 includes)
   * - nets rerouted
     - 
     - 467
   * - placed cells, cell area
     - 38,480, 371,635 um2
     - 38,688, 373,188 um2
   * - power, IR drop
     - 119.9 mW, 0.13%
     - 120.0 mW, 0.13%
   * - coverage, lines; mutants over all modules
     - 98.5%; 27 of 30
     - 98.5%; 26 of 30

``make signoff`` does not yet rebuild and sign off revision B; this run was started by hand on the database in the build folder. SRAM paths, SRAM power and IR drop are estimates, as for revision A.
