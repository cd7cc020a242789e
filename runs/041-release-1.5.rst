041 Release 1.5: the low-power derivative's insertion, and the collided rule released
====================================================================================

Release 1.5 holds run 040's design, with the tracker's collided rule judged against the reported arrival, and one layout change: the low-power derivative's root delay target.

The derivative's insertion delay
--------------------------------

The derivative is a drop-in for revision A, so its mean insertion at ss and ff must stay within 0.3 ns of revision A's. Its root delay target of 3.45 ns had been set against release 1.4's revision A, whose trees reached the registers 0.485 ns (``clk``) and 0.326 ns (``s_axi_aclk``) later than the layouts of run 040, which have no engine strips. In run 040 the derivative's ``s_axi_aclk`` arrived 0.438 ns after revision A's at ss.

At the tree, the latest group's mean arrival is 3.145 ns without delay cells ahead of the root. In run 040 the routed means lay 1.345 ns (``clk``) and 1.699 ns (``s_axi_aclk``) above the target of 3.45 ns. A target of 3.10 ns centres both on revision A's, and the tree step now adds no delay cell ahead of the root::

    clock balance: 0 delay cells ahead of the root, latest group mean 3.145 ns against a target of 3.100 ns

Mean insertion from the project's clock report on the routed layouts (revision A's is unchanged):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Revision A
     - Derivative, run 040
     - Derivative, run 041
     - Difference now
   * - ``clk``, ss_100C_1v60
     - 4.523 ns
     - 4.795 ns
     - 4.407 ns
     - -0.116 ns
   * - ``s_axi_aclk``, ss_100C_1v60
     - 4.711 ns
     - 5.149 ns
     - 4.774 ns
     - +0.063 ns
   * - ``clk``, ff_n40C_1v95
     - 1.629 ns
     - 1.720 ns
     - 1.582 ns
     - -0.047 ns
   * - ``s_axi_aclk``, ff_n40C_1v95
     - 1.684 ns
     - 1.836 ns
     - 1.706 ns
     - +0.022 ns

The derivative's whole sign-off then ran once with ``--record`` on the layout of commit 1e418cd (SIGNOFF PASS, 29 passed). Its setup slack at ss rose from +0.378 to +1.113 ns, and the worst path is now ``mac_ready``'s input to the report link. Run 040's timing reports were not kept, so the path that set +0.378 ns there is not known. Hold is +0.091 ns, and Liberty power 38.10 mW against run 040's 38.32 mW. The tracker loop keeps 1.589 ns in the flow's timing (1.274 ns in run 040). The record row was renewed in commit 20bd62f.

Run 040's README gave the derivative 37,361 placed cells. This run's derivative has 38,868, of which 35,959 (without fill, taps and decaps) stand at legal placement, which the target does not reach. Run 040's build was not kept, so that figure could not be traced.

Tracker forms' bounded proof
----------------------------

The proof that both tracker forms keep the same list for ten cycles from reset (``tests/unit/run_back_end.sh``) had not finished within 30 minutes in run 040. Run alone on one core here, the SMT engine with yices took 754 s, and ABC's ``bmc3`` took 54 to 60 s on the same harness, RTL and depth. ABC's log shows frames 0 to 9 checked. The script now uses ``bmc3`` and runs in ``make test`` as ``make back-end-units`` (63 s in all). On a copy of the base tracker with ``>=`` made ``>`` in its power compare, the proof fails in 3.4 s at step 4 on the bins and collided assertions, and with ``>`` on the rival reference at step 5.

The release
-----------

``make release`` ran once on a fresh clone of commit 20bd62f, with an empty build folder, a new empty home folder and the sign-off command at version 1.6d, in a folder where sign-off finds the locked limits. It rebuilt revision A from synthesis to GDS, made revision B's ECO, laid out revision C, the compact derivative, the faster grade and the low-power derivative from their RTL, ran each configuration's own checks and its whole sign-off with the release bars, one after the other, and then built every configuration's views and read them back. It started at 08:45 and ended at 11:17 (152 minutes), and exited 0. CI (``.ci/run`` on a clone of ada7840) ran beside it on seven cores and passed in 16.6 minutes.

Verdicts::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the low-power derivative's sign-off::

    signoff 1.6d: ranging_detector_low_power (block, sky130hd)
    PASS  slack        36 of 36 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 186 s
    PASS  power        4 of 4 items passed, 261 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  rtl          7 of 7 items passed, 860 s
    PASS  lvs          237 of 237 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=89.099 period_ns=12.207 setup_slack_ns=1.1129 hold_slack_ns=0.090701 ... liberty_power_mw=38.099

Every record check passed against the committed rows. Revisions A, B and C, the compact derivative and the faster grade give the setup, hold, port skew, clock skew, placed cell, IR drop and mutant figures that run 040 gave, at the README's precision, and revision A's synthesized netlist and final DEF are byte for byte those of a working build of commit 1e418cd made before the release. The low-power derivative's synthesized netlist and final DEF equal those of the build on which its ``--record`` sign-off ran, and its figures equal that sign-off's. Revision B's ECO added 196 cells (one of them an antenna diode) and removed 19, and moved none.

The largest difference between a view's timing model and the flat layout is 8.3 ps for revisions A and B, 8.1 ps for C, 9.6 ps for the compact derivative, 8.5 ps for the faster grade and 8.6 ps for the low-power derivative, against the 25 ps bound. Each view is written in a session with one corner loaded.

On the release build, ``make power-units`` gives revision C 61.99 mW of Liberty power and the derivative 38.10 mW (SRAM ports 13.72, registers 8.25, logic 9.23, clock network 6.90 mW), and ``make low-power-feed-current`` and the same script on revision A's drop analysis give the feed currents in the integration notes.

Sign-off's rtl check, a proof of the RTL against the routed netlist, left compare points on its 20,000 random cycles in every configuration: 433 of 15,751 in revision A, 429 of 15,760 in B, 440 of 15,775 in C, 434 of 15,775 in the compact derivative, 580 of 15,877 in the low-power derivative (each engine 1's product bits), and 33 of 22,081 in the faster grade (each engine's write data). ``make revc-equiv``, added after the release commit, then proved revision C's placed netlist equal to its RTL on the release build (EQUIVALENT, 13 s), as ``make equiv``, ``make compact-equiv``, ``make fast-equiv``, ``make low-power-equiv`` and revision B's ECO proof do for the others.

Not done in this run
--------------------

The layout pictures other than the low-power derivative's were not drawn again; their layouts are run 040's, which this run reproduced (see above). ``make eco-revc``, ``make eco-revc-checks`` and ``make spare-rehearsal`` are outside the release and were not run; they run at commit 2e39385.
