028 Compact derivative: checks, views and sign-off
==================================================

The compact derivative's third arrangement (run 027) was routed by ``make compact-route`` at commit b7e20e8 and checked, and its whole sign-off was run with ``--record`` on that build, without the release bars, in 42 minutes at eight cores. The layout's picture is ``doc/layout_compact.png``.

::

    PASS  slack        36 of 36 items passed, 177 s
    PASS  drc          3 of 3 items passed, 2362 s
    PASS  lvs          234 of 234 items passed, 2419 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ranging_detector_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two goals are the locked ``die_area_um2`` (5,153,364 um² against at most 5,200,000) and ``bench_report_latency`` (6,522 cycles against 7,200). The record check has nothing to compare in a first run, so its figures now stand in ``runs/signoff.csv`` for the next one.

The project's own checks passed on the same build: the floorplan and scan check at legal placement and on the routed DEF (starting utilization 55.00%, keep-out empty of cells and wires, signals on met1 to met4, every chain whole, 40 spare clusters by region with every register within 277.5 um of one), each failing on its bad inputs (a west bank turned, a tap in the keep-out, the channel clusters removed, a netlist short of 3,000 cells, a wire in the keep-out and one on met5); the scan flush through all five chains; the four-state reset check at both phases; and the proof of the placed netlist against revision C's RTL. ``make views-check`` reads every view of the derivative back within its bounds, with the largest timing model difference 8.9 ps at ss (``mac_data[25]``) and the abstract routed from the scratch top without violation or open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Revision C (run 026)
     - Compact derivative
   * - die
     - 2,305.98 x 2,728.16 um, 6,291,082 um²
     - 2,131.18 x 2,418.08 um, 5,153,364 um²
   * - starting utilization; placed
     - 44.92%; 47.6%
     - 55.00%; 57.8%
   * - setup slack, func, ss
     - +0.722 ns
     - +1.417 ns
   * - hold slack, worst (ff)
     - +0.080 ns
     - +0.084 ns
   * - port skew, clock skew
     - 0.278 ns, 0.597 ns
     - 0.137 ns, 0.371 ns
   * - tracker loop (flow's extracted timing at ss)
     - 1.714 ns
     - 1.752 ns
   * - clk insertion at ss, mean and spread (clock report)
     - 5.01 ns, 0.68 ns
     - 4.29 ns, 0.39 ns
   * - power at ss †; IR drop
     - 114.94 mW; 0.158% (2.52 mV)
     - 113.79 mW; 0.195% (3.11 mV)
   * - cells: synthesized; placed with spares
     - 28,587; 39,589 with 680 spares
     - 28,703; 38,393 with 680 spares
   * - cell area, wire length
     - 371,573 um², 2,792,257 um
     - 371,357 um², 2,535,057 um
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

† The SRAMs' power comes from their typical-only views and the specification's 6 mW and 3 mW on top, so power and IR drop are estimates, as for the revisions.

The derivative's wires are shorter and its clock tree smaller, and it has more setup slack and less skew than revision C. Its IR drop is larger: the grid is fed only at the met5 pins of the west and east edges, and the lower die has fewer of them for nearly the same power. Neither cause was isolated by a run of its own.

Not done
--------

- The run was made on the session's build, not from a clean checkout, and without the release bars, so the derivative is not yet part of a release.
- The views and their read-back were made on the same build.
