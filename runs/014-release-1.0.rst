014 Release 1.0: both revisions from one clean run
==================================================

``make release`` ran once on a fresh clone of commit a2b8922, with an empty build folder and a home folder of its own. It rebuilt revision A from synthesis to GDS, ran the scan flush, the four-state reset check and the routed floorplan check, and ran revision A's whole sign-off with the release bars; it then patched a copy of the RTL, synthesized it, ran the ECO on revision A's routed database, proved the result against the patched RTL, wrote the frozen exceptions from the ECO's record, compared the clock reports before and after, ran the same three checks on the ECO's layout, and ran revision B's whole sign-off with the release bars. It took 52 min 24 s of wall time (2 h 51 min of CPU), and the largest process reached 12.4 GB of resident memory.

Summary lines::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ranging_detector_revb: 31 passed; not applicable: rebuilt, levels, faults

The record check of each run compared the main figures with ``runs/signoff.csv`` (recorded at commit a2b8922 from the same layouts) and found them within 2%; the layout of the clean run is the same as that of runs 012 and 013.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup slack, func, ss
     - +0.880 ns
     - +0.828 ns
   * - hold slack, worst corner (ff)
     - +0.049 ns
     - +0.049 ns
   * - port skew, clock skew
     - 0.391, 0.973 ns
     - 0.392, 0.973 ns
   * - tracker loop slack at ss (flow's extracted timing)
     - 1.837 ns
     - 1.589 ns
   * - power, IR drop at ss
     - 114.9 mW, 0.158% (2.53 mV)
     - 114.9 mW, 0.158% (2.53 mV)
   * - cells placed, cell area
     - 38,246, 365,780 um²
     - 38,451, 367,297 um²
   * - die
     - 6,291,082 um² (goal at most 6,300,000)
     - same
   * - DRC, LVS, antennas, router violations
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ECO cells added or moved
     -
     - 216 by sign-off's count (220 with 4 antenna diodes), none moved
   * - coverage, mutants
     - 98.5% lines, 98.2% branches; 27 of 30
     - 98.5% lines, 98.2% branches; 26 of 30

The project's checks in the same run:

- revision A's scan flush found all 4,998 scan flops on the five chains (1,179, 1,180, 1,180, 1,180 and 279) and flushed each end to end; revision B's found 4,999, with 280 on the s_axi_aclk chain;
- the four-state reset check and the routed floorplan check passed on both layouts;
- the ECO added 220 cells and moved none (limit 250), left every clock cell as it was, and put ``u_axi.ctrl_wrap`` on the existing leaf ``clknet_leaf_3_s_axi_aclk``; the proof of the ECO's netlist against the patched RTL ended ``EQUIVALENT (exit 0)``;
- the clock reports before and after the ECO agreed within 10 ps at each corner, with one more s_axi_aclk sink;
- each check also failed on its bad input, as it must.

Sign-off's notes, which are not failures, say what the run left out or estimated: every path through an SRAM and the SRAM power are estimates on typical-only views; the rtl check's comparison of the RTL with the netlist left 575 of 15,601 compare points on 20,000 random cycles rather than a proof (the equivalence checker's proof of the same netlist, in CI and in the ECO, is complete); the activity for power comes from a run without cell delays, so glitch power is left out; scan outputs are not compared in the proofs. The cycle match of the restructured tracker against the base, run with ``make cycle-match`` and ``make cycle-match-revb`` at commit 5e3df15, is equal on all ten cases in both revisions.
