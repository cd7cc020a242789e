009 make signoff from a clean checkout
======================================

``make signoff`` ran on a fresh clone of commit 0f7fe00 with an empty build folder and a home folder of its own. It rebuilt synthesis, every layout stage to the GDS, the clock report, the scan flush, the reset check and the routed floorplan check, and then ran the whole sign-off. It took 45 min 14 s of wall time, and the largest process reached 12.7 GB of resident memory (``Maximum resident set size`` of the run). An earlier attempt at commit 911c2c9 stopped DRC and LVS because the target built the flow only to its final database, without the GDS; commit 0f7fe00 makes it build the GDS first.

Summary line::

    SIGNOFF PASS ranging_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv`` of run 006 and found them within 2%. The layout came out the same as in run 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss / tt / ff
     - 1.181 / 3.350 / 4.278 ns
   * - hold slack, func, ss / tt / ff
     - 0.475 / 0.203 / 0.107 ns
   * - setup slack, shift, ss
     - 17.230 ns
   * - port skew, clock slew at tt
     - 0.404 ns, 128 ps
   * - clk insertion at ss, sinks
     - 3.48 to 4.05 ns, 4,737 (SRAM clock pins included)
   * - s_axi_aclk insertion at ss, sinks
     - 3.49 to 3.95 ns, 281
   * - power, of which SRAMs
     - 119.9 mW, 89.7 mW (estimate: typical-only SRAM views)
   * - IR drop
     - 0.13% (2.3 mV), fed at the met5 pins on the west and east edges
   * - cells, synthesized and placed
     - 28,796 and 38,480; 371,635 um2 of cells, 46.3% utilization
   * - wire length
     - 2.77 m on met1 to met4, none on met5
   * - bench report latency
     - 6,522 cycles (7,200 allowed)

The project's own checks in the same run: the scan flush found all 4,998 scan flops on the five chains (1,179, 1,180, 1,180, 1,180 and 279) and flushed each end to end; the four-state reset check passed in both phases of the register clock; the routed floorplan check passed, with no cell and no signal wire in the keep-out and signal wires on met1 to met4 only. Each of them also failed on its bad input, as it must.
