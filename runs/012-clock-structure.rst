012 A designed clock structure on the 45% outline
=================================================

Run 009's clk tree came from the tree builder alone, with a cluster size and a loop of delay buffers at the root of s_axi_aclk. On the 45% outline (run 011) the same settings gave a tree 14 to 17 buffers deep, 5.0 to 5.9 ns of insertion at ss and setup slack of only 0.37 ns: with 5% OCV on launch and capture below their common point, every nanosecond of depth costs about 0.1 ns of slack. The stock tree on the new outline is the "before" of this record; the structure now in ``flow/clock_tree.tcl`` (commit a6fcb48) is the "after".

Structure
---------

clk reaches 1,291 sinks directly: 1,269 registers, 17 SRAM clock pins and the five unit clock gates, which carry 3,450 more registers between them. The gated registers spread widely (the power pass's from 201 to 2,388 um in y, since its read registers sit at the profile banks), so the gates' own trees are the deepest part of any structure. The script finds every sink by query on the clk net and the gates by master, and then:

- moves each gate to the centre of its registers;
- places a buffer at the clk port on the south edge and one halfway to the root, which stands at the centre of the ungated sinks (one buffer every 500 um, tried first, cost 0.3 ns a stage for no gain in slew);
- drives the five gates from the root, and an H-tree of seven clkbuf_16 nodes that halves the ungated sinks' region north and south, west and east, north and south into eight taps; every ungated sink joins the tap whose region holds it;
- lets the tree builder build only below the taps and the gates (and s_axi_aclk's tree from its port);
- evens out the groups: delay cells ahead of each tap and gate bring each group's mean arrival up to the latest group's (34 cells), and the existing loop at s_axi_aclk's root matches its mean to clk's (21 cells);
- upsizes the leaf buffers whose sinks see more than 0.18 ns of slew at ss with placement parasitics (35 buffers), which are the leaves along the face channels.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Decision
   * - sixteen taps, gates as ordinary tap sinks
     - clk spread 3.39 ns at ss, setup −0.304 ns, about 1,900 hold buffers: the gated trees (2.0 to 2.5 ns below each gate) ended 2.5 ns after the taps' trees
     - gates fed high in the tree
   * - gates on the first H-tree level, taps delayed to the gated mean
     - flow setup +1.003 ns, spread 1.24 ns; the five gated groups' means 4.54 to 5.51 ns at ss
     - every group balanced, trunk repeaters cut from four to two
   * - gates on the root, every group balanced on the mean of early and late arrival
     - sign-off setup +1.131 ns, hold +0.066 ns, port skew 0.340 ns; clocks fails: 23 sinks at up to 159 ps of slew at tt (limit 150), behind two leaf buffers in the S1 to P0 and east channels
     - leaf slew to be fixed
   * - the same balanced on the late arrival at ss, slew aim 0.22 ns
     - global route stops on one met2 edge over its adjusted capacity by one track at (1083, 1408) um, twice
     - not taken
   * - cluster diameter held to 60 um
     - 152 sinks at up to 203 ps of slew at tt and one SRAM address pin at 1.011 ns: the small clusters' leaf buffers were legalised outside the channels, far from their registers
     - not taken
   * - gates on the root, balanced on the mean of early and late arrival, leaves upsized above 0.18 ns at ss
     - slack, clocks and electrical pass
     - kept

Figures
-------

Both layouts are the 45% floorplan of commit d3a1c1f, routed by ``make -f flow/Makefile route`` at eight threads. Insertion delay is per sink, midway between early and late arrival, from ``scripts/clock_report.tcl`` on each corner's extraction; setup, hold, clock skew and port skew are sign-off's (``--only slack,clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed structure
   * - clk insertion, ss (min to max, mean)
     - 5.013 to 5.861, 5.426 ns
     - 4.383 to 5.272, 4.746 ns
   * - clk insertion, tt
     - 2.739 to 3.196, 2.969 ns
     - 2.399 to 2.859, 2.574 ns
   * - clk insertion, ff
     - 1.817 to 2.114, 1.971 ns
     - 1.583 to 1.877, 1.692 ns
   * - s_axi_aclk insertion, ss / tt / ff (mean)
     - 5.718 / 3.078 / 2.030 ns
     - 4.869 / 2.628 / 1.731 ns
   * - clk spread, ss / tt / ff
     - 0.849 / 0.458 / 0.296 ns
     - 0.889 / 0.460 / 0.294 ns
   * - buffers at s_axi_aclk's root
     - 25
     - 21
   * - hold buffers (clock tree and route repair stages)
     - 933
     - 454
   * - setup slack, ss (sign-off)
     - +0.374 ns
     - +0.880 ns
   * - hold slack, ff (sign-off)
     - +0.130 ns
     - +0.049 ns
   * - clock skew / port skew (sign-off)
     - 0.979 / 0.235 ns
     - 0.973 / 0.391 ns
   * - tracker loop slack, ss (flow, extracted)
     - 1.648 ns
     - 1.837 ns

The designed structure is kept. Setup at ss is the target with the least room, and it gains half a nanosecond, mostly because the mean insertion at ss is 0.68 ns shorter; the tracker loop, which revision B lengthens, gains 0.19 ns, and hold repair needs half the buffers. It gives up hold slack at ff (0.049 ns, still met) and port skew (0.391 of the 0.5 ns allowed): the port registers now sit on taps whose means were matched to the gated registers, where the stock tree had happened to place them close to the mean. The spread within a corner is about the same, because the gated trees themselves span 0.3 to 0.5 ns at ss.

Not done: the two clock ports stay where the pin placer put them (clk about 280 um west of the centre line); a gate cloned per region, which would shorten the gated trees, would change the netlist after the RTL freeze.

The clock report's setup skew
-----------------------------

Read again on release 1.0's routed layout (commit a2b8922), with the clock report's own extraction. The report's setup skew for ``clk`` (3.026 ns at ss, 1.834 ns at tt, 1.340 ns at ff) is set by a clock gate, not by the registers. ``report_clock_skew`` takes every launch and capture pair that a timing check joins, and keeps the largest late launch arrival less early capture arrival, plus uncertainty, less the common path. A unit clock gate's enable check captures at the gate's own clock pin, which the designed structure puts next to the root, while some registers that drive the enables sit at the foot of the gate's own tree. At ss the pair is ``g_engine1.u_engine1.issuing`` (launch 4.953 ns) into ``g_engine1.u_engine1_gate.u_cell/CLK`` (capture 2.079 ns): 4.953 − 2.079 + 0.370 − 0.219 = 3.026 ns. The five gates' enable paths keep at least 2.811 ns of setup slack at ss, so the figure is intended and no defect.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup skew as reported
     - Without the gates' enable checks
     - Without those and the SRAM checks
     - Registers' spread (clock report)
     - Sign-off clock skew
   * - ss
     - 3.026
     - 1.520
     - 1.374
     - 0.889
     - 0.973
   * - tt
     - 1.834
     - 0.973
     - 0.886
     - 0.460
     - 0.509
   * - ff
     - 1.340
     - 0.759
     - 0.704
     - 0.294
     - 0.320

All in ns. The columns without checks came from a session that disabled those arcs, which is not in the repository. The registers' spread, taken midway between early and late arrival, is the figure to hold the tree to. The clock report reads it 0.08 ns below sign-off's because sign-off sets the via cut resistances before it extracts and the clock report does not; with sign-off's SPEF loaded, the same pins give exactly 0.973 ns. Since the setup skew moves when a path into a gate's enable changes while the tree stays, the ECO's clock comparison holds the insertion figures and the spread within 10 ps and shows the setup skew without judging it (revision B's ECO on release 1.1's layout moved it 13 ps with every arrival within 2 ps).
