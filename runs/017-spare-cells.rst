017 Spare cells in revision A's layout, and revisions A and B again
===================================================================

Revision A's layout now holds forty spare clusters (specification, Spare cells), inserted by the new ``spares`` stage between the first global placement and the scan stitching. The RTL did not change. Revision A was rebuilt from its frozen RTL, the revision B ECO was run and counted again on the new routed database, and both configurations were signed off with ``--record`` on the same build (commit of this record's change, with the flow changes of runs 016 and this one).

Placement of the clusters
-------------------------

The stage finds its regions by query on the placed netlist and logs each choice. Three things came out of the first runs:

- The plan's ten channel clusters assume that every face where a bank's read data leaves holds its read registers. On this placement nine channels hold registers; P1's read registers sit at the top of the centre, about 600 um from P1's channel. That face's cluster goes among P1's read registers instead, and the check accepts either.
- The twelve remaining clusters were first placed farthest-first over the engines, the correlator and the input; 412 registers stayed over 300 um from any cluster, mostly in the engines' long strips. Greedy cover (each cluster at the register that brings the most uncovered registers within 280 um) reaches every register within 278 um after routing. Its clusters fall over the correlator, both engines, the estimator and the power pass.
- Clusters inside the engine and tracker placement regions were pushed 100 to 150 um out to the regions' edges by the legaliser, so a cluster inside a region now joins that region's group (8 in the tracker's, 5 in engine 0's, 3 in engine 1's).

A spare flop was upsized to sdfxtp_2 by timing repair after the clock tree (its Q drives the scan chain), so spare flops are held once the tree has taken them as sinks; held earlier, they would stop the tree builder.

Two more flow changes came in with this rebuild. The port buffers of run 016 (three inputs). And after the last hold repair, a clkbuf_1 drove an address pin of P2 from 255 um away, which the estimates passed and sign-off read at 1.265 ns against the 1.0 ns limit: each SRAM input driven by a delay cell or a cell of the smallest drive from over 100 um now gets a buf_2 beside the pin (nine pins). A third pass of slew repair, tried first, left one global-route edge at its capacity and was dropped.

Before and after
----------------

Release 1.0 is run 014 (commit a2b8922); after is this rebuild's sign-off of both revisions (SIGNOFF PASS for each, with ``--record``). Slack, skew and power are sign-off's; the tracker loop and the clock insertion are the flow's own extracted timing and clock report at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A before
     - Revision A after
     - Revision B before
     - Revision B after
   * - setup slack, func, ss
     - +0.880 ns
     - +0.832 ns
     - +0.828 ns
     - +0.724 ns
   * - hold slack, worst (ff)
     - +0.049 ns
     - +0.080 ns
     - +0.049 ns
     - +0.080 ns
   * - port skew, clock skew
     - 0.391, 0.973 ns
     - 0.278, 0.599 ns
     - 0.392, 0.973 ns
     - 0.278, 0.598 ns
   * - tracker loop slack at ss
     - 1.837 ns
     - 1.739 ns
     - 1.589 ns
     - 1.715 ns
   * - clk insertion at ss: mean, spread
     - 4.75, 0.89 ns
     - 5.01, 0.68 ns
     - within 10 ps of A
     - within 10 ps of A
   * - ECO cells added, moved (limit 250)
     - 
     - 
     - 216 (220 with diodes), 0
     - 216 (219 with diodes), 0
   * - synthesized cells
     - 28,796
     - 28,796
     - 28,833
     - 28,833
   * - placed cells: without spares, spares
     - 38,246, none
     - 38,705, 680
     - 38,451, none
     - 38,909, 680
   * - cell area
     - 365,780 um²
     - 370,059 um²
     - 367,297 um²
     - 371,573 um²
   * - power, IR drop at ss
     - 114.9 mW, 0.158%
     - 114.9 mW, 0.158%
     - 114.9 mW, 0.158%
     - 114.9 mW, 0.158%

The starting utilization is unchanged at 44.92%, since it comes from the synthesized cells; with the spares' 680 cells (about 4,700 um²) the placed cells cover 0.08 points more of the core. The chains are 1,188, 1,188, 1,188 and 1,189 flops on ``clk`` and 285 on ``s_axi_aclk`` (six spare flops); the scan flush and the four-state reset check pass on both layouts, and each fails on its bad input.

The floorplan check holds the clusters by region on the placed and the routed layout::

    PASS  spare clusters: 40 clusters of 40, 680 cells, 0 not of the 17 planned cells []
    PASS  spare clusters by tracker: 11 within 150 um of u_back.u_tracker., 8 planned, flops on clk
    PASS  spare clusters by axi: 9 within 150 um of u_axi., 6 planned, flops on s_axi_aclk
    PASS  spare clusters in face channels: 10 read faces, each with a cluster, by the read registers of ['u_prof_bank1']
    PASS  registers near a spare cluster: farthest 278.1 um (u_engine0.u_product.high_re_by_re\[18\]$_DFF_P_), limit 300 um
    PASS  spare cells in use: 0 wired in, 0 expected []

and fails on the placed layout with the ten channel clusters taken out (``none in`` eight faces; the other two are reached by other clusters).

The ECO's clock comparison failed once on this database: the setup skew of ``clk`` at ss moved 13 ps (3.892 to 3.905 ns) while every arrival figure moved 2 ps at most. That column is set by a clock gate's enable check (run 012), so the comparison now holds insertion and spread and shows setup skew.

Not done: the spare diodes and delay cells were not exercised by revision C (run 018), and no cluster's placement was tried against a second, different change.
