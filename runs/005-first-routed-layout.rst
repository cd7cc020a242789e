005 First routed layout and sign-off
====================================

The flow now goes on from legal placement through clock tree, global route, repair on global routes, detailed route, antenna check, fill and the final database, and streams the GDS. Each stage saves its database and DEF, and runs again only when the content of its inputs changes. Placement keeps each engine in a strip 360 um wide beside its column of banks, and holds the tracker in a square region of four times its cell area, which a 35% density cap keeps sparse during global placement. The first whole sign-off ran on the layout of this stage (RTL with 28,521 synthesized cells).

Global route
------------

The first global routes overflowed the adjusted capacity, never the real one: the router's overflow warning said that every such edge still had free tracks. The hot spots were the mouth of the channel between S0 and S1 at the west column, and the estimator's multiplier in the middle of the die.

.. list-table::
   :header-rows: 1

   * - Setting
     - Tracks over the adjusted capacity
   * - adjustments 0.45, 0.35, 0.1, 0.1 on met1 to met4
     - 70 on 61 gcell edges
   * - 0.3, 0.25, 0.1, 0.1
     - 6
   * - engine strips 360 um instead of 420 um
     - 8
   * - 0.2, 0.2, 0.1, 0.1
     - 1
   * - and routability-driven global placement
     - 0

The global route stage now stops on any overflow warning, and the repair stage routes the whole design again after its incremental session, which had left two tracks over.

Clock trees
-----------

``clk`` has 4,737 sinks, the nine SRAMs' clock pins among them, and its tree is 3.5 to 4.3 ns deep at the slow corner, because the die is 2.7 mm high and the engines' clock gates add their own branches. ``s_axi_aclk`` has 281 sinks and a tree of about 1.1 ns. The two clocks are timed together, so buffers are added at the root of ``s_axi_aclk`` until the mean arrivals differ least over the slow and fast corners::

    clock balance: 19 buffers at the root of s_axi_aclk, mean arrivals ss_100C_1v60 4.186 / 4.152, ff_n40C_1v95 1.642 / 1.532

Without them, hold repair had to cover up to 2 ns between the trees (``u_seq.front_collision_shift[2]``, hold WNS -2.036 ns before repair).

First whole sign-off
--------------------

Summary line and the failing items of report.json::

    SIGNOFF FAIL ranging_detector (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, crossings, electrical, record
    fail slew/func/ss_100C_1v60: 447 pins over; worst u_sum_bank2.read_data[21]$_DFF_P_/SCE 1.293 ns (at most 1)
    fail port_buffers: 98 ports meet logic with no buffer or pad between: dm_first, irq, mac_ready, rst_n, s_axi_araddr[10] and 93 more
    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], ...
    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset.first_stage (clk), ...
    error run: the RTL uses signed_square, which is not defined with those ports (mutants, rtl)
    fail run/case=late_drop: BENCH FAIL cycle 33794: report 17 of 22 differs (bench, coverage, gatesim)
    fail synth/case=kinds: fails from ones: ... port 0 writes word 511 while port 1 reads it (gatesim, 22 of 24 runs)
    error run: runs/signoff.csv has no row for ranging_detector: run once with --record, and commit it

Slack, clocks, placement, routing, antenna, grid, power, IR drop, DRC and LVS passed: setup slack 1.063 ns and hold slack 0.077 ns over both modes and three corners, 0 router violations, 0 DRC markers, IR drop 0.13% (2.3 mV) with the grid fed only at its 182 and 183 met5 pins on the west and east edges, 120 mW. The DRC deck took 44 minutes of the run. The failures of bench, coverage, mutants, gatesim and rtl came from the RTL, the testbench and ``design.json``, which lacked ``rtl/signed_square.sv``; the next record takes up the rest.
