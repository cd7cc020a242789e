038 Low-power derivative: RTL, layout and first whole sign-off
==============================================================

The derivative's RTL gates all eighteen SRAM ports (specification, Low-power derivative). The locked testbench passes its fourteen runs and two random starts in two states and in four states (``make low-power-sim``, ``make low-power-four-state``), the tracker cycle match holds and the back end's busy time is revision C's, worst zone 6,512 cycles (``make low-power-busy``). ``make trace-compare`` finds every ``mac_``, ``s_axi_`` and ``irq`` output equal to revision C's RTL at every edge of all sixteen runs, and fails on a copy whose profile bank 0 read gate enable comes a cycle late:

::

    TRACE DIFFERS +case=kinds +cases=tests/cases/revc: clk differs at edge 9859 (120336.606 ns, at the finish): mac_data

On the sustained workload the ports see 298,520 clock edges against revision C's 864,815 (``make port-busy PORT_BUSY_RTL=build/low_power/rtl/files.f``).

Attempts
--------

Only one power attempt was made, the SRAM gates, because it met the goal with room: 37.71 mW against 54.3 mW. The layout took several rounds, each judged at placement or global route from the clock tree's log, the congestion report and the clock report.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - #
     - Change
     - Result
   * - 1
     - Revision A's settings; SRAM gates placed at their pins by the unit gates' rule and hung on the root
     - 16 to 31 delay cells a gate; global route over the adjusted capacity by a track beside sum bank 1's gate
   * - 2
     - Gates hung on the taps
     - pins 0.1 to 0.47 ns after the latest group at placement
   * - 3
     - Gates in the face channel at the pin's end of the macro, 20 um from the side channel's mouth, hung one level above the taps
     - 6 to 8 delay cells a gate; the H-tree's region, which no longer held the SRAM pins, shrank and its latest group came 0.13 ns early
   * - 4
     - The region spans the gates; a buffer of its own beside each node for the gates; read data captured behind a gate of their own, to shed the 330 load-enable cells at the read faces
     - the data gates loaded the root and every tap came 0.65 ns late; on lower levels, bank P1's data gate became the latest group by 0.3 ns. Back to load enables.
   * - 5
     - The compact derivative's placement, as the faster grade takes it
     - no overflow (tightest 94%); routed ``clk`` mean 0.56 ns below revision A's at ss, and the SRAM pins 0.3 ns before the registers, because their delay cells stood at the node and drove the long wire to the gate
   * - 6
     - Delay cells back at the gate; delay cells ahead of the root up to a target for the latest group (3.303, 3.55, then 3.45 ns)
     - ``clk`` mean −0.33, +0.13, then −0.004 ns against revision A's at ss
   * - 7
     - Gate groups placed right after global placement; their enable registers admitted into the channels and beyond the spare clusters' reach
     - the floorplan check had failed with the cluster rule counting the enable registers as the channels' registers, and one register 906 um from any cluster
   * - 8
     - Reset bypass as the kit's multiplexer (RTL)
     - sign-off's crossing check had failed: synthesis folded the bypass into a multiplexer with a consensus term, through which ``rst_n`` reached 154 gate enables with ``scan_mode`` low

At placement
------------

The final layout's legal placement (ideal clocks, placement parasitics) has +0.468 ns of setup at ss, the estimator's worst, and +0.526 ns of hold (``make low-power-place``). With the tree built, the path classes at ss with every endpoint listed (``CLASSES_STAGE=clock_tree CLASSES_MARGIN=13``) give the classes that the gates touch:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class at the clock tree stage, ss
     - Worst setup
     - Endpoints
   * - SRAM read data (macro to its read register)
     - +2.588 ns
     - 272
   * - clock gate enable (unit and SRAM gates)
     - +3.081 ns
     - 22
   * - SRAM address and write data
     - +4.715 ns
     - 427
   * - the banks' own registers (gate enable and read-done registers, per bank)
     - +3.124 to +5.503 ns
     - 38 each

Hold at ff after the tree is +0.151 ns, and the global route of the final layout has no overflow (tightest 99% of what detailed routing can fill, at the corner of S0's south channel).

Sign-off
--------

``make signoff-low-power SIGNOFF_FLAGS=--record`` on the layout of commit 20aca88's files ran the floorplan, scan flush and four-state reset checks and then sign-off::

    PASS  crossings    3 of 3 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  lvs          232 of 232 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ranging_detector_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against revision C's release figures (run 036):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision C
     - Derivative
   * - setup at ss; hold (worst, at ff)
     - +0.722 ns; +0.080 ns
     - +0.641 ns; +0.066 ns
   * - port skew; clock skew
     - 0.278 ns; 0.597 ns
     - 0.148 ns; 0.499 ns
   * - tracker loop slack at ss (flow)
     - 1.714 ns
     - 1.336 ns
   * - ``clk`` mean insertion and spread at ss (clock report)
     - 5.012 ns, 0.683 ns
     - 4.871 ns, 1.005 ns
   * - ``s_axi_aclk`` mean insertion at ss; both at ff
     - 5.048 ns; 1.788 and 1.793 ns
     - 5.221 ns; 1.752 and 1.853 ns
   * - IR drop at ss
     - 0.158% at 114.94 mW
     - 0.134% at 88.71 mW
   * - Liberty power: SRAM ports, registers, logic, clock network
     - 38.76, 8.13, 9.72, 7.32 mW
     - 13.71, 8.28, 8.85, 6.88 mW
   * - Liberty power in all (goal at most 54.3 mW)
     - 63.94 mW
     - 37.71 mW
   * - synthesized cells; placed cells; utilization
     - 28,587; 39,589; 47.59%
     - 29,059; 36,911; 47.33%

Revision A's mean insertion, which the derivative is held to, is 5.008 ns (``clk``) and 5.037 ns (``s_axi_aclk``) at ss and 1.787 and 1.791 ns at ff (run 036). The SRAM figures rest on typical-only views and are estimates. The ``clk`` spread at ss is wider than revision C's: the SRAM pins now sit at the end of delay chains ahead of their gates, and the earliest sink is an SRAM pin.

By unit, the banks fall from 4.63 to 4.69 mW each to 0.56 (sum) and 3.02 to 3.03 mW (profile), and the preamble memory from 2.35 to 0.51 mW. The clock network's balancing delays rise from 0.13 to 0.42 mW (170 delay cells) and its H-tree from 0.73 to 1.00 mW with the gates' buffers, while the leaf and gated trees fall. The timing repair buffers fall from 4.82 to 4.45 mW with the compact derivative's placement.

Mutants
-------

Sign-off drew its mutants from the derivative's RTL and caught 26 of 30 (86.7%, bar 85%) and 95% in control logic (bar 70%). The margin over the bar is one mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - #
     - Mutant
     - Analysis
   * - 8
     - the estimator's read request held high in ``prof_rd_en``
     - As in revisions A to C: the profile banks are read in every cycle, and now also clocked for those reads, but the address and each unit's capture cycles are the unmutated design's, so no output differs. The probe rules fail on it (``profile banks 0 and 2 are read with no power pass or estimator running``), and sign-off's bench does not load them.
   * - 11
     - the bin parity held high in ``profile_macro_read_next``; in the mutated netlist it reaches only P1's read gate enable register
     - P1's read gate opens for every back-end read, P0's as well as its own. The chip select still decides each read, so only idle clock edges are added and no output differs, and no case can reach it. The project's gate check (below) fails on it.
   * - 17
     - bit 0 of the compressor's constant for a power of 0
     - As in revisions A to C: unreachable (testbench notes, Mutants).
   * - 20
     - engine 0's clock gate enable held high
     - As in revisions A to C: only the probe rules see it.
   * - 100 (control)
     - ``valid4`` inverted in engine 1's busy term
     - As in revisions A to C (engine 1's busy term): it holds engine 1's gate open while idle and only the probe rules see it.
   * - 91, 99 (control)
     - bank P2's read gate enable register held high; the correlator's sum read term of the gate decode held high
     - Set aside by sign-off as changes of macro pins while idle: gates held open, which row 46 of the design review expects. The gate check sees both kinds.

No survivor is reachable by a case, so no case was added. Since the locked bench sees a gate only when it stops an access, ``make low-power-gate-check`` binds a check into each SRAM wrapper of the derivative's RTL that holds every port's gate against the port's own chip select at every edge of the fourteen runs: an access must find the gate open, and an open gate must have an access, the edge after a write on a write port, or a reset in this or the last cycle. All fourteen runs pass it with no failure. ``make low-power-gate-check-bad`` builds a copy in which P1's read gate opens for every back-end read, as mutant 11 does. The testbench passes that copy, and the gate check fails on it::

    GATE FAIL 108368000: ranging_detector_tb.dut.u_prof_bank1.u_gate_check.u_read, read gate open with no access

Sign-off's mutant check does not load the gate check, as it does not load the probe rules, so its figure stays 26 of 30.

What was not done
-----------------

Finer register gates and held multiplier operands were not tried, because the goal was met without them. The read data registers' capture enable costs about 330 cells at the read faces. The gate check runs on the RTL only, not on the netlists, and not on the two random-start runs.
