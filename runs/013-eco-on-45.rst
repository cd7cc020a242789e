013 The revision B ECO on the 45% layout, inside make signoff
=============================================================

The ECO's count of run 008 (222 of 250 cells) was taken on run 006's database, so it was rehearsed again on the routed 45% layout with the designed clock structure (``build/flow/final`` of commit a6fcb48), before revision A's release run. The ECO now runs inside ``make signoff`` (commit 76a043e): after revision A's whole sign-off, ``signoff-revb`` applies ``eco/revb.patch`` to a copy of the RTL, runs ``eco/revb.tcl`` on a copy of revision A's routed database, proves the result against the patched RTL, writes the frozen table's exceptions from the ECO's record, compares the clock reports before and after, runs the scan flush, the reset check and the routed floorplan check on the ECO's layout, and then the whole sign-off of ``ranging_detector_revb``.

Counts
------

``scripts/eco_counts.py`` against revision A's DEF::

    cells_added 220
    cells_removed 15
    cells_resized 0
    cells_moved 0
    added_or_moved 220 (limit 250)
    clock_nets 635 before, 635 after
    clock_cells_added 0
    clock_sinks_added 1
    clock_sink_added clknet_leaf_3_s_axi_aclk u_axi.ctrl_wrap$_DFFE_PP_/CLK

The patch copies 160 cells and removes 15 (the two tie cells that held the wrap registers at 0 and the old read-back of ``CTRL`` bit 1 with two buffers); repair on the patch's nets brings the added cells to 216, and 4 antenna diodes make 220. On the stock tree's layout of the same outline the count was 214. The new flop ``u_axi.ctrl_wrap`` hangs on ``clknet_leaf_3_s_axi_aclk``, a leaf of revision A, and sits in chain 4 between ``u_axi.map_noise_log2[1]`` and ``u_axi.map_noise_log2[0]``, which now holds 280 flops.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - proof of the ECO's netlist against the patched RTL
     - equivalent (exit 0), ``scan_en`` held at 0
   * - frozen exceptions, written by ``scripts/frozen_except.py`` from the ECO's record
     - 1 new flop and 15 removed cells; on a record short of one removed cell it fails with ``removed in the layouts, not in the record: front_wrap$_DFF_P__8557``
   * - clock reports before and after (``scripts/clock_compare.py``)
     - at each corner the same clk sinks and one more s_axi_aclk sink, every figure within 10 ps; with one setup skew changed it fails: ``FAIL  ss_100C_1v60 clk: setup skew 3.026 to 9.999 ns``
   * - scan flush, reset check and routed floorplan check on the ECO's layout
     - pass (chains of 1,179, 1,180, 1,180, 1,180 and 280), and each fails on its bad input
   * - the ECO's own timing at ss, extracted
     - setup +0.425 ns on the worst path through the patch (hold +1.339 ns), tracker loop 1.589 ns, no routing or antenna violation, 383 nets rerouted

The clock comparison allows 10 ps per figure, because the new flop's load on its leaf and the rerouted wires near the tracker move the clock report's arrivals by up to 6 ps, with no clock cell added, removed or resized.

The whole sign-off of both revisions follows in run 014.
