030 Faster grade: first trial at 102.4 MHz
==========================================

Revision C's RTL, unchanged, was synthesized at the faster grade's clocks (clk 9.765 ns, s_axi_aclk 19.530 ns) and laid out with revision A's settings and macro arrangement by ``make fast-trial`` (commit 6bb6a41 with the constraints of 471e16b), then taken on through clock tree and global route in the same build folder. Timing is at ss with scan flops, the unit clock gates, 5% OCV and 0.37 ns setup uncertainty. At placement the clocks are ideal; after the clock tree they are propagated. The trial's core was sized by its own cells at 45% (2,259.98 by 2,711.84 um), a little larger than revision A's, because rule-based outlines were not yet replaced by revision A's core. The grade's own layouts keep revision A's core and pins.

The first attempt gave s_axi_aclk the limit's 19.531 ns. The timer then found no common edge of the two clocks and timed every clk to s_axi_aclk crossing over 1 ps (``clocks clk and s_axi_aclk have no common period in reach``, worst slack -2.76 ns in the register block). The grade's constraints give s_axi_aclk exactly twice clk's period, 19.530 ns, within the 19.531 ns limit, and every crossing then gets a whole clk period. The figures below are from that second attempt.

Path classes
------------

``flow/path_classes.tcl`` counts the endpoints within 2.5 ns of failing by the class of their worst path (``build/fast_trial/path_classes/``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Placement (ns)
     - Global route (ns)
   * - estimator
     - ``power_minus`` to ``numerator_magnitude``; multiplier product to ``power_plus``
     - -1.104 (58 failing)
     - -0.309 (16)
   * - engine butterfly
     - twiddle ROM index to ``twiddle_re2``; difference to the partial products
     - -0.938 (163)
     - -0.174 (17)
   * - power pass
     - ``power`` to ``threshold_code`` through the shared compressor; squares to ``power``
     - -0.804 (43)
     - -0.182 (3)
   * - correlator
     - ``bin7`` to ``sum_write_data``
     - -0.783 (26)
     - +0.093
   * - tracker inputs
     - ``bin_power`` and ``bin_reference`` to the tracker's compares
     - -0.288 (5)
     - +0.109
   * - input port
     - ``mac_ready`` to the report link's head registers
     - -0.191 (42)
     - -0.253 (44)
   * - tracker loop
     - ``current_power`` to ``window_slot``
     - -0.117
     - +0.236
   * - output port
     - head register to ``mac_data``
     - +1.585
     - +0.436
   * - crossing s_axi_aclk to clk
     - ``ctrl_enable`` to the zone sequencer
     - +0.979
     - +0.644
   * - clock gate enable
     - core reset synchronizer to engine 1's gate
     - beyond 2.5
     - +2.006
   * - SRAM read data
     - macro ``dout1`` to the bank's ``read_data`` register
     - +0.878
     - +2.425

Setup WNS was -1.104 ns at placement (TNS -112.4 ns) and -0.309 ns after global route (TNS -8.9 ns), with 39,065 cells placed.

The tracker loop by its parts
-----------------------------

The worst tracker-to-tracker path at placement (``placed_timing/func.tracker.rpt``) starts at ``current_power`` and ends at ``window_slot``, with -0.117 ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Time (ns)
   * - launch
     - ``current_power`` register
     - 0.75
   * - compare of the current bin's power with the arriving bin's (24 bits)
     - a slew buffer, eight ``o221ai`` and a chain of ``a21oi``/``o21ai``
     - 6.17
   * - compare correction by the take signals
     - ``o22ai``, two rebuffers with 8 loads, ``a22oi``, ``o21ai``
     - 1.35
   * - insert position to ``window_slot``
     - buffer, ``nor3b``
     - 0.91
   * - setup
     -
     - 0.34

The insertion select, its fan-out and the entry multiplexers stand on a second path, from ``power_hit`` to ``list_power`` (+1.290 ns at placement): launch 0.62 ns, insertion select 3.99 ns (an ``or3``/``or4``/``or2`` chain for the hit-here-or-later and position terms), fan-out 2.20 ns (three rebuffers of 13, 8 and 9 loads towards the 192 power and 80 bin entry bits), entry multiplexer 0.74 ns (``a22oi``, ``o21ai``) and setup 0.55 ns. The tracker's compares against the list, from ``bin_power`` and ``bin_reference`` in the power pass, are the ``tracker inputs`` row above.

Diagnosis
---------

Every class that fails at placement is a long chain of logic between two registers, not a placement or wire problem: the 24-bit compares and the select's or-chains in the tracker, the estimator's multiplier and sums, the butterfly's twiddle lookup and partial products, the power pass's four-way sum, the correlator's accumulate, and ``mac_ready``'s fan-out to the head registers' enables. These get RTL changes by class: the tracker takes its compares of a bin from the power pass a cycle before the bin arrives, the estimator, the butterfly and the power pass get pipeline stages, the correlator's accumulate is split, and ``mac_ready`` drives only the report link's head registers.

Two classes that the plan expected to fail keep their margin in this layout, and get no change: the SRAM read data is already registered by each bank's ``read_data`` register before any logic (+0.878 ns at placement, +2.425 ns after global route), and the clock gates' enables keep +2.006 ns after the clock tree, because revision A's tree hangs the unit gates on the root and the enable registers are not at the foot of the gates' own trees. Both are read again on the grade's routed layout.

Not checked in this trial: routing, extraction, hold, the shift mode beyond placement (+15.995 ns), and sign-off.
