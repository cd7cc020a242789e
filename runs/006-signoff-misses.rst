006 Sign-off misses of the first routed layout
==============================================

The first whole sign-off, in the record of the first routed layout, failed electrical, structure and crossings on the layout itself, and bench, coverage, mutants, gatesim and rtl on the RTL side. The layout's misses were mended in the flow and in the sign-off configuration, each checked with ``--only slack,electrical,clocks`` on a separate build folder, and the whole sign-off then ran twice more.

Causes and fixes
----------------

Ports. 98 ports met logic with no buffer (``port_buffers``). Legal placement now puts a buffer on every input and output (96 and 108 of them), and on ``scan_in``, ``scan_en`` and ``scan_mode``, which the functional constraints hold by case analysis, by hand.

Slew. 447 pins were over the constraints' 1.0 ns at ss_100C_1v60 on extracted wires. 423 of them were ``SCE`` pins, whose leaf nets of the ``scan_en`` tree spanned up to 800 um from one buf_6 (1.293 ns). The rest were SRAM address pins behind hold buffers (a clkbuf_1 190 um from ``u_prof_bank0.u_macro/addr0[8]``, 1.24 ns) and one tie cell whose constant net ran from the east column to the south edge. Repair now aims at 0.75 ns with a 20% margin, lifts the case analysis on ``scan_en`` and ``scan_mode`` while it buffers, repairs slew again after hold repair on global routes, and every tie load gets its own tie cell. The constraints keep their 1.0 ns.

Clock trees. Those changes moved the tree, and the next check found a slew of 155 ps at the typical corner (limit 150 ps, 27 register pins) and then a port register 0.541 ns from the mean arrival (``u_input.input_i[1]``, limit 0.5 ns). The tree builder now aims at 0.25 ns at the register pins of the slow corner and clusters at most 20 sinks, which took the skew that it reports from 628 to 365 ps.

Hold. The second whole run passed hold by 12 ps (shift, ff_n40C_1v95). The flow's hold margin went from 0.1 to 0.15 ns.

Configuration. ``s_axi_bresp`` and ``s_axi_rresp`` are constant and eight AXI input bits are unread, as the interface page states, so both are listed under ``[[allow]]``. The two reset synchronizers are listed as ``[[crossing]]`` scheme reset, in functional mode.

Overflow. After repair the incremental global route left two tracks over the adjusted capacity. The repair stage now routes the whole design again, and both routing stages stop on any such overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 1
     - run 2
     - run 3
   * - synthesized cells
     - 28,521
     - 28,796
     - 28,796
   * - setup slack, ss_100C_1v60
     - 1.063 ns
     - 1.155 ns
     - 1.181 ns
   * - hold slack, worst corner and mode
     - 0.077 ns
     - 0.012 ns
     - 0.107 ns
   * - port skew, clock slew at tt
     - 0.279 ns, 139 ps
     - 0.489 ns, 125 ps
     - 0.404 ns, 128 ps
   * - pins over the slew limit
     - 447
     - 0
     - 0
   * - ports without a buffer
     - 98
     - 0
     - 0
   * - placed cells, cell area
     - 35,325, 358,521 um2
     - 38,409, 371,407 um2
     - 38,480, 371,635 um2
   * - power, IR drop
     - 120.0 mW, 0.13%
     - 120.4 mW, 0.13%
     - 119.9 mW, 0.13%
   * - router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

Run 2 passed every check of the layout. Its verdict was still FAIL, because the RTL, the testbench and ``design.json`` had been mended while it ran, and the pending rows for bench, coverage, mutants, gatesim and rtl no longer matched a failure::

    fail pending/run/case=late_drop: nothing fails under the pending row ranging_detector:bench:run/case=late_drop: remove the row
    SIGNOFF FAIL ranging_detector (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rtl

Run 3 ran on the layout with all the fixes above and no pending row::

    SIGNOFF PASS ranging_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 was 1.181, 3.350 and 4.278 ns in functional mode, and hold slack 0.475, 0.203 and 0.107 ns; shift mode had 17.23 ns of setup and the same hold slack at the fast corner. No endpoint failed, so the total negative slack is 0. The mean clock arrivals of ``clk`` and ``s_axi_aclk`` were 3.893 and 3.903 ns at the slow corner and 1.429 and 1.413 ns at the fast one. The tracker loop kept 1.43 ns in the flow's own timing of the final layout at the slow corner. DRC took 41 minutes of the 44-minute run and LVS 35.

Not checked here: the kit's density rules (``[decks] density`` is off, and no metal fill is drawn), the inside of the SRAMs, and timing through the SRAMs beyond their typical views, so those paths, the SRAM power and the IR drop are estimates. The antenna check sees the SRAM inputs only through the LEF copies' gate area of 0.06 um2 a pin.
