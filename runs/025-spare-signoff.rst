025 Sign-off of the spare rehearsal's layout
=============================================

The spare rehearsal puts the unused delay cell ``spare_axi_0_delay_0`` in series with the data input of ``u_axi.map_search_length[13]$_DFFE_PP_`` and joins the unused diode ``spare_cover_10_diode_0`` to ``net8963`` on revision C's routed database, as the run records Spare delay cell and spare diode in a metal-only change and Checks of the spare rehearsal describe. Its layout is not a revision. ``make spare-rehearsal-final`` reads the rehearsal's spliced DEF into a database and netlist with revision C's database script, streams the GDS with revision C's rule and compares every mask with revision C's GDS, all in ``build/spare_rehearsal/final``. The layout was then signed off as ``ranging_detector_spare`` by ``signoff/ranging_detector_spare.toml``, which is revision C's configuration with the locked limits, the rehearsal's DEF and GDS, and a frozen table against revision C's routed DEF with revision C's keep list and held layers.

The make rule was run with the files of commit 75e81ae and sign-off at commit 428d345, on the session's copy of a finished build whose spare rehearsal made the choices and splice report of the run records above, with at most 8 threads. The make rule took 549 s (the database 4 s, the GDS 43 s, the mask comparison on 4 processes the rest). Sign-off ran with ``--record -j 8`` and took 2,914 s, most of it in the DRC check (2,905 s) and LVS (2,577 s), which ran side by side.

Verdict
-------

::

    FAIL  frozen       10 of 11 items passed, 449 s
            fail layer/li1: 4 changes: net8963 (L1M1_PR new at 888.49 2143.87), spare_axi_0_delay_0_out (L1M1_PR
            new at 747.27 121.89), spare_axi_0_low (L1M1_PR new at 738.12 126.31), u_axi._0514_ (L1M1_PR new at
            744.51 121.21)
    PASS  lvs          216 of 216 items passed, 2577 s
    PASS  drc          3 of 3 items passed, 2905 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ranging_detector_spare (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The one failed item is the one that revision C fails. The frozen check counts each new mcon via (L1M1_PR) as a li1 change, because the via carries a li1 pad, and the rehearsal adds one on each of its four changed nets. The mask comparison found the li1 mask equal to revision C's over the whole die::

    PASS  li1   held, unchanged: 0 differing polygons, 0.000 um2 (1712353 merged polygons before, 368 s)
    info  mcon  free, changed: 8 differing polygons, 0.180 um2 within (738.01, 121.12) to (1099.26, 2143.95)
    PASS  via3  held, unchanged
    PASS  met4  held, unchanged
    PASS  via4  held, unchanged
    PASS  met5  held, unchanged
    masks changed: mcon met1 via met2 via2 met3

The item now stands in ``signoff/pending`` as a tool item in the words of revision C's row, with this comparison as the check that stands in. The row was written eleven minutes after the whole run had started, and that run still counted the item as failed, so its verdict is FAIL. The frozen check run alone afterwards (``--only frozen``, with its own output folder) read the item as open::

    OPEN  frozen       10 of 11 items passed, 125 s
    SIGNOFF PARTIAL ranging_detector_spare (not signed off): 0 passed; open: frozen; not run: lock, design, ...

A second whole run, at commit 5b91b6a with the row in place and without ``--record``, took about 55 minutes with ``-j 8`` and gave SIGNOFF OPEN. Its record check compared the 16 recorded figures and passed::

    OPEN  frozen       10 of 11 items passed, 448 s
    PASS  lvs          216 of 216 items passed, 2671 s
    PASS  drc          3 of 3 items passed, 3110 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ranging_detector_spare (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults

None of these verdicts is a sign-off.

Figures
-------

Revision C's figures are those of release 1.1's clean run (run 020).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (run 020)
     - Spare rehearsal
   * - setup slack, func, ss
     - +0.72229 ns
     - +0.72229 ns
   * - hold slack, worst (ff)
     - +0.080481 ns
     - +0.080481 ns
   * - DRC markers
     - 0
     - 0 (236 rules)
   * - LVS
     - clean
     - clean: 327,373 instances, 41,521 nets and 231 ports compared
   * - antenna violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 against revision B
     - 0, 0, 0, 0 against revision C (4 nets rerouted)
   * - wire length, power
     - 2,792,257 um, 114.94 mW
     - 2,792,271 um, 114.94 mW

Every check but frozen passed, among them equiv and rtl against revision C's synthesis and patched RTL, and slack in both modes at all three corners. At tt the worst setup slack is +3.2479 ns and the worst hold slack +0.16277 ns, and at ss the worst hold slack is +0.34253 ns. The worst paths at every corner lie away from the change. The 14 um of extra wire matches the rehearsal's own wire lengths, where the four changed nets grew from 1,102.67 to 1,116.74 um.

Not checked
-----------

- Sign-off reports the worst path of each corner. The register's own setup and hold slack at ss and tt were not reported.
- Revision C's own checks outside sign-off (the clock comparison, the scan flush, the reset check and the routed floorplan check) were not run on the rehearsal's layout, and no hand-off views were made from it.
- The release bars were not applied, and the layout is not signed off: its best verdict is SIGNOFF OPEN on the li1 tool item.
