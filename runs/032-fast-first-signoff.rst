032 Faster grade: first sign-off and the fixes that followed
============================================================

The first layout of run 031, built at commit c5372ba, was checked by ``make fast-checks`` and signed off with ``--record``, without the release bars, in 52 minutes at eight cores. Timing, DRC, LVS, antennas, IR drop and the goals passed, and three checks failed:

::

    FAIL  mutants      1 of 2 items passed, 336 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  placement    3 of 4 items passed, 355 s
            fail legal: check_placement: region placement (41): hold17812, hold17906 and 39 more
    FAIL  rtl          5 of 6 items passed, 1199 s
            fail registers: 64 of 7201 registers' next states differ from the RTL: g_engine1.u_engine1.write_data0[0], ...
    PASS  lvs          228 of 228 items passed, 2841 s
    PASS  drc          3 of 3 items passed, 3094 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL ranging_detector_fast (not signed off): 26 passed; failed: mutants, rtl, placement

Its figures were setup +0.362 ns and hold +0.086 ns (ff), port skew 0.278 ns, clock skew 0.681 ns, IR drop 0.203% at 150.8 mW and report latency 6,438 cycles. They were not kept in ``runs/signoff.csv``, because the layout was replaced.

Placement
---------

The legaliser left 41 cells of the tracker's region outside it: tracker registers, two hold buffers and two slew buffers. The tracker's square of low density is sized from its cells at 25% fill, and the grade's tracker, at 35,971 um² against revision A's 23,619, gets a square of 379 um instead of 307. Set at the place where the first global placement left the tracker, it reached 12 um into engine 0's strip, and the legaliser cannot hold the cells of two overlapping regions. A square cut or moved to clear the strip left the global route a track over at 3 to 8 gcells at the strip's south-east corner, and narrower strips moved the overflow into engine 0's packed datapath. The compact derivative had met the same overflow in datapaths packed against its strips' edges (run 027), so the grade takes its placement settings: no engine strips, a density target of 0.45, a site of padding either side of each cell, and the swelling aimed at 80% of the tracks. The global route then has no overflow (tightest gcell 97%), and placement gives -0.007 ns of setup on one estimator endpoint, within 5% of the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Layout with the compact derivative's placement
   * - setup at placement, ss
     - -0.985 ns (TNS -1.43)
     - -0.007 ns (TNS -0.007)
   * - setup after global route, ss
     - +0.085 ns
     - +0.462 ns
   * - global route, tightest gcell
     - 103%
     - 97%
   * - setup routed (flow's extraction), hold at ss
     - +0.318, +0.340 ns
     - +0.213, +0.245 ns
   * - tracker loop routed
     - +1.426 ns
     - +1.708 ns
   * - ``clk`` insertion and spread at ss
     - 5.10 ns, 0.773 ns
     - 4.80 ns, 0.587 ns
   * - register farthest from a spare cluster
     - 287.4 um
     - 290.8 um

Without strips the engines' registers gather beside their banks instead of along a 2 mm column, so their leaf trees are shorter and the spread of ``clk`` at ss falls below revision A's 0.68 ns.

RTL check
---------

Sign-off's check of the final netlist against the RTL found no RTL register for bit 1 of each engine's last high product block (``u_product.high_blocks[1][4][1]``), which synthesis keeps by name, and so left the 64 write data registers that it feeds unmatched. The project's proof of the placed netlist against the same RTL (``make fast-equiv``) is complete, and sign-off's own equivalence check of the final netlist against the synthesized one passed. The two blocks are listed under ``[[retimed]]`` in the grade's configuration, so that what they feed rests on sign-off's random runs.

Mutants
-------

Sign-off's mutant check draws its 30 mutants from the grade's RTL, which differs from revision C's in six units, and caught 25 against a bar of 85% (26). The testbench is locked for this job, so the survivors are listed here and in the pending list rather than answered by a better test:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - #
     - Survivor
   * - 8
     - the estimator's read request held high in ``prof_rd_en`` (a survivor of revisions A to C too, caught only by the probe rules that sign-off's bench does not load)
   * - 16
     - the tail window's wrap hit with ``~reach[4]`` held high (entries 4 to 7)
   * - 17
     - the near-below term of the first window held low (entries 0 to 3), which only a bin below a listed bin in the same block can need
   * - 18
     - engine 0's clock gate enable held high (as in revisions A to C)
   * - 27
     - one bit of engine 1's carry-select block sum held low in the top block
   * - 96
     - the threshold multiply's addend select inverted (control draw)

Mutants 16, 17, 27 and 96 are new to the grade's units. Whether each can change a report was not worked out.
