008 Rehearsal of the revision B ECO
===================================

Revision B was applied to a copy of revision A's routed database (``build/flow/final``) by ``make eco``. The patched RTL is synthesized with revision A's script and settings, plus ``wrap_window`` as a module of its own and the window's own hits (``near``) as named nets (28,842 cells, against 28,805 for revision A; ``wrap_window`` alone is 138 cells and 1,142 um2). The ECO script ``eco/revb.tcl`` then works on the routed database, with the clock tree and every existing cell left in place.

The patch starts from the registers whose next state changes (``front_wrap``, ``back_wrap``, ``u_axi.s_axi_rdata[1]``), the new register ``u_axi.ctrl_wrap`` and the eight hit nets of the window. Revision A's driver of each hit net now drives ``near``, and a copied or gate drives the hit net from ``near`` and the wrap test. Each revision B net in those cones is looked for in revision A before its gate is copied: registers and macros by name, gates by master and inputs, and other nets by function, where both netlists are simulated from the same random register and port values and a candidate with the same sources must also agree over every assignment of them (up to 20 sources). Beyond 20 sources a match rests on the simulation alone, and only the equivalence proof below covers it. Nets that depend on ``ctrl_wrap`` are never matched. The gates that then drive nothing are removed. The new flop is the scan twin of the synthesized one, on the leaf ``clknet_leaf_11_s_axi_aclk`` and in chain 4 between ``u_axi.map_symbol_log2[5]`` and ``u_axi.map_noise_log2[5]``, which now holds 280 flops (``build/eco/final/chains.txt``). Repair of slew, load and setup then runs with every other cell, and every net the patch did not touch, held by dont_touch. Fill is taken out in 20 um squares around the new cells, the new cells are legalised with all other cells locked, the touched nets lose their wires and are rerouted incrementally, and the gaps are filled again.

Counts
------

``scripts/eco_counts.py`` compares the final DEF with revision A's (fill and taps aside)::

    cells_added 222
    cells_removed 14
    cells_resized 0
    cells_moved 0
    added_or_moved 222 (limit 250)
    clock_cells_added 0
    clock_cells_removed 0
    clock_cells_changed 0
    clock_sinks_added 1

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - wrap test (``u_wrap``)
     - 131
   * - or gates on the hit nets
     - 8
   * - CTRL.WRAP flop
     - 1
   * - CTRL.WRAP write and read-back logic
     - 16
   * - next state of ``front_wrap`` and ``back_wrap``
     - 2
   * - repair buffers on the patch's nets
     - 61
   * - antenna diodes
     - 3

Seven of the wrap test's 138 synthesized gates were found among revision A's window gates and not copied. The 14 removed cells are the two tie cells that held the wrap registers' inputs at 0 and the eleven gates and one buffer of the old read-back of CTRL bit 1. 2,443 fill cells were taken out and 2,419 put back. The clock tree kept every cell, place and master, and gained the one sink. Cell area went from 371,635 to 373,188 um2.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ss_100C_1v60, func)
     - Revision A
     - Revision B
   * - setup WNS, extracted by the router
     - 1.103 ns
     - 1.079 ns
   * - tracker loop, extracted
     - 1.427 ns
     - 1.431 ns
   * - worst path through the patch, placed
     - none
     - 1.488 ns
   * - tracker loop, placed
     - not measured
     - 1.729 ns
   * - worst path through the patch, extracted
     - none
     - 1.079 ns (hold 1.140 ns)
   * - sign-off setup and hold slack, all corners and modes
     - 1.181 / 0.107 ns
     - 1.183 / 0.107 ns

Placed figures come from the placement estimate of every net, once the new cells are legal. The worst path through the patch runs from ``u_back.u_power_pass.bin[4]`` through revision A's window gates and the wrap test's carry chain to ``u_back.u_tracker.power_hit[7]``. Router: 0 violations, 0 antenna violations after 3 diodes. The equivalence checker proves the ECO's netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``, about one minute).

Sign-off
--------

``signoff run signoff/ranging_detector_revb.toml --only frozen,equiv,slack``::

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  slack        36 of 36 items passed, 104 s
    FAIL  frozen       4 of 6 items passed, 110 s
            fail clock_tree: 1 changes: u_axi.ctrl_wrap$_DFFE_PP_ (added)
            fail placement: 14 changes: back_wrap$_DFF_P__8450 (removed), front_wrap$_DFF_P__8451 (removed), ...

Both are the intended changes, and are listed under the frozen table's ``except`` with their reason. The run after that passed all three checks::

    PASS  frozen       7 of 7 items passed, 98 s
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 14 changes
    SIGNOFF PARTIAL ranging_detector_revb (not signed off): 3 passed; not run: lock, design, bench, ...

Sign-off counts 219 cells added (the antenna diodes aside), 14 removed, none resized or moved, and 467 nets rerouted.

On the way
----------

Copying cones by register names and gates alone added 300 cells. Synthesis built the entry multiplexers in front of the window differently in the two revisions, so all 101 of them were copied to feed the wrap test. Matching the window's inputs by function took that to 198.

The legaliser first moved 159 new cells up to 1,003 um, because the tracker's and the engines' placement regions keep other cells out. A new cell now joins the region it lands in.

With synthesis' own sizes, the wrap test missed setup by 0.92 ns. Repair restricted to the patch met it, and a setup aim of 1.35 ns at placement gives 1.079 ns after routing with sizes, pin swaps and no extra buffers. An aim of 1.5 ns gave 1.33 ns but 33 more buffers, 252 cells in all.

The first match by function alone was wrong: the checker found ``s_axi_rdata[1]`` different, because the write enable of ``ctrl_wrap`` had been matched to another register's, which differs at one address only. The exhaustive comparison over the shared sources was added for that, and the checker then proved the netlist equal.

Further checks
--------------

``--only electrical,clocks`` passed too (19 and 16 items). The scan flush and the reset check ran on the ECO's netlist with the chains of ``build/eco/final/chains.txt``::

    CHAIN 4 length 280 shifts 2424 mismatches 0 pattern_after 280 flushed
    scan flush: 4999 scan flops in 5 chains (lengths 1179,1180,1180,1180,280), pass, exit code 0
    reset xcheck, phase 0: pass, exit code 0
    reset xcheck, phase 1: pass, exit code 0

Not checked
-----------

DRC, LVS, antenna, routing, power, IR drop, crossings, structure and the testbench on the netlist (gatesim) were not run for revision B, so it is not signed off. The frozen table's ``except`` names the removed cells as this synthesis named them, and changes with it.
