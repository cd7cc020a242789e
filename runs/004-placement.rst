004 Placement of the current RTL
================================

The RTL in the work tree at this run went through the whole flow to placed timing, the floorplan and scan checks, and the proof of the stitched netlist against the RTL. It is not committed, so the run names no commit.

Synthesis at ss_100C_1v60 gave 28,530 cells with two engines (4,999 registers, 261,273 um2 of cells besides the 2,479,581 um2 of macros) and 23,013 with one (4,308 registers). Two engines are kept, as the plan asks while both counts stay under 38,000. The largest modules are the two twiddle products (3,180 and 3,119 cells), the estimator (2,978), the two transform engines (2,153 and 2,140) and the report link (2,147).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, aspect ratio
     - 2,288.04 x 2,747.20 um, 1.20
   * - utilization at the floorplan (synthesized cells and macros)
     - 43.6%
   * - utilization after legal placement (cells, taps, macros)
     - 45.6%
   * - cells after placement, taps aside
     - 33,190 (319,256 um2), with 45,131 taps
   * - scan chains
     - four of 1,180 flops on ``clk``, one of 279 on ``s_axi_aclk``
   * - setup WNS, TNS (func)
     - +0.179 ns, 0.000 ns
   * - hold WNS (func, ideal clocks)
     - +0.248 ns
   * - tracker loop (func)
     - +2.043 ns over 390 registers
   * - setup WNS (shift)
     - +16.912 ns

The worst path in functional mode runs from ``u_back.u_power_pass.power[0]`` into the 41-bit noise sum ``noise_sum[40]``, and arrives at 11.18 ns against 11.36 ns required. The tracker's own worst path runs from ``current_power[1]`` to ``window_slot[3]`` and arrives at 9.45 ns against 11.49 ns.

The layout netlist after scan stitching was proved equivalent to the RTL, with ``scan_en`` held at 0 and the nine macros compared at their pins, in about 90 seconds; the proof leaves glitches and crossings between the two clocks unchecked. The floorplan and scan check passed all its items. The early sign-off run (``signoff run signoff/ranging_detector.toml --early build/flow/scan_stitch/ranging_detector.def``) passed lock, constrained, exceptions, sdc and placement (SIGNOFF PARTIAL).

Not judged here: clock tree, routing and overflow, DRC, timing at the fast and typical corners, and the clocks' own latency (the clocks are ideal at placement, so hold is only indicative).
