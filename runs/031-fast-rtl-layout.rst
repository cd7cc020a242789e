031 Faster grade: RTL by class and the first layout
===================================================

The failing classes of run 030 were taken out in the grade's own module files (``fast/``, commit 15463f8), unit by unit, each change judged by its class's slack at placement in a build of its own, then merged and laid out with revision A's core, pins and arrangement at commit 840dbbb, with the floorplan check of commit c5372ba. Every bench run passes at ``+period_ns=9.765`` in both simulators, the tracker's reports match the grade's base tracker cycle for cycle on all eleven cases, the placed netlist of every unit build was proved equivalent to its RTL, and the back end's worst busy time on the sustained workload is 6,428 cycles.

Two cycle budgets turned out to be fixed by the testbench, which is locked for this job: its probes require the engines' writes at exactly six cycles after the first read and the power pass's end eight cycles after its last read. Extra pipeline stages in the butterfly or the pass failed every run, so those units were rebalanced inside revision C's cycles, and the pass used the one drain cycle that revision C left spare. The estimator was free to change its cycle count within the 7,200-cycle budget and became shorter (27 cycles an arrival instead of 41).

Synthesis sizes each adder and compare just fast enough for its own estimate of the layout, which proved 0.4 to 0.9 ns optimistic against placement. The rewritten units therefore state their arithmetic as short carries (carry-save sums, prefix adders, compares as trees, at most about 13 bits of carry in a cycle), so that synthesis cannot build them slower.

Path classes
------------

Worst slack at ss in ns, from ``flow/path_classes.tcl``:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 030, placement
     - Run 030, global route
     - This run, placement
     - This run, global route
   * - estimator
     - -1.104
     - -0.309
     - -0.985 (2 endpoints, the phase rotation)
     - +0.803
   * - engine butterfly
     - -0.938
     - -0.174
     - -0.377 (1 endpoint)
     - +0.849
   * - power pass
     - -0.804
     - -0.182
     - +0.153
     - +0.805
   * - correlator
     - -0.783
     - +0.093
     - +0.503
     - +0.554
   * - tracker inputs
     - -0.288
     - +0.109
     - +0.836
     - +1.009
   * - input port (``mac_ready``)
     - -0.191
     - -0.253
     - +0.965
     - +0.085
   * - tracker loop
     - -0.117
     - +0.236
     - +2.035
     - +2.000
   * - clock gate enable
     - beyond +2.5
     - +2.006
     - beyond +2.5
     - +1.476
   * - SRAM read data
     - +0.878
     - +2.425
     - +1.650
     - beyond +2.5
   * - setup WNS, TNS
     - -1.104, -112.4
     - -0.309, -8.9
     - -0.985, -1.4
     - +0.085, 0.0

Placement still misses by more than 5% of the period on two endpoints of the estimator's phase rotation, a 36-bit add after a one-hot shift that runs every cycle, as in revision C. Its slack moved between -1.8 and +0.2 ns across placements of nearly the same code, and the clock tree stage's repair takes it to +0.8 ns. It was left as it is, and stands as an open point: splitting each rotation over two cycles or interleaving two arrivals would make it robust.

The ``mac_ready`` class, at +0.085 ns after global route, is the tightest: the head registers stand in their own module, but after the clock tree ``mac_ready`` reaches them through a delay cell that hold repair put on the port, and their clock arrives late. It is within its budget.

Layout
------

The floorplan takes revision A's core and copies revision A's pins, so the starting utilization is 46.22%, reported and not held. With revision A's spare cover (aim 280 um), two registers at the west edge were left 302.4 and 309.6 um from a cluster, past the 300 um reach. An aim of 300 um left one at 300.8 um after legalization, so the grade aims at 290 um, and the routed layout has every register within 287.4 um of one of its 40 clusters.

Each unit gate's registers were given an H-tree of their own, to shorten the engines' leaf trees along the columns, which spread by 0.23 to 0.36 ns at ss with placement parasitics. The estimate of the whole ``clk`` spread fell from 0.87 to 0.59 ns, but the sub-trees' wires overflowed the global route at the mouth of S0's north face channel (x 690 to 731 um, y 1,070 to 1,180 um): two splits north and south gave 3 to 9 gcell edges over, one split 4. Without them the global route has no overflow (tightest gcell at 103%), so the grade keeps revision A's clock structure, and the script change was not kept.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, ss)
     - Revision C (run 026)
     - Faster grade
   * - setup slack, func
     - +0.722 ns at 12.207 ns (sign-off)
     - +0.318 ns at 9.765 ns
   * - hold slack
     - +0.080 ns (sign-off, ff)
     - +0.340 ns (ss)
   * - tracker loop
     - +1.714 ns
     - +1.426 ns
   * - ``clk`` insertion, spread
     - 5.01 ns, 0.68 ns
     - 5.10 ns, 0.77 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - synthesized cells, registers
     - 28,712
     - 33,711, 7,051
   * - scan chains
     - 1,188 to 1,189 and 286
     - 1,700 to 1,701 and 288

The routed layout is ``doc/layout_fast.png``. Its scan chains flush end to end in the four-state simulator, its reset check passes at both phases, and the routed floorplan check holds it to revision A's outline, keep-out, 231 pins and 40 spare clusters, failing on a copy with the ``clk`` pin moved. That check first failed on chain 2, whose scan input reaches its first flop through two inverters and a hold delay that repair added, and the check now follows pairs of inverters. The case of a single inverter was not tried.
