042 Revision C: the tracker loop built to its 1.0 ns margin
==========================================================

Revision C's routed layout in release 1.5 kept 0.905 ns on the tracker loop at ss, under the target of 1.0 ns that it shares with revision A. The requirement's own bound, one period, was met.

Cause
-----

The worst loop path of release 1.5's revision C ran from ``current_power[1]`` through an o22ai and a chain of 22 o221ai cells, the compare of the registered bin's power with the next bin's (``early_greater_equal_current``), into ``window_slot[6]``:

::

    u_back.u_tracker.current_power[1]$_DFF_P_/Q   0.631
    u_back.u_tracker._2840_/Y  o22ai_1             1.613
    u_back.u_tracker._2841_/Y .. _2862_/Y  22 x o221ai_1   8.008
    u_back.u_tracker.window_slot[6]$_DFF_P_/D     10.483
    slack (propagated clocks, final stage)          0.905

Synthesis builds a compare as a ripple chain where its estimate shows time to spare. Against the whole period revision A's netlist has the same chain (21 o221ai cells, 3.47 ns of slack without wires), and revision C's had 22 (3.79 ns). In revision A's layout the repair after the clock tree remapped most of the chain into nand2 cells (``remap`` instances first seen in the clock tree stage's DEF), and its loop ends at 1.928 ns. Revision C's chain was left as built: its cells keep their synthesis names in the final netlist. Why the repair treated the two layouts differently was not looked into.

Fix
---

Revision C's settings folder now has a ``synthesis.tcl`` that lists ``flow/constraints/tracker_margin.sdc``. This constraint, read by synthesis alone, gives the paths between the tracker's registers the period less the tracker margin of ``flow/settings/timing.tcl`` (1.0 ns). Timing after synthesis and sign-off use the mode's constraints alone. In a trial synthesis the compare became a tree (3 o221ai cells on the path) and the path without wires kept 4.54 ns. Synthesis fails if the constraint finds no tracker register (seen on a copy with the pattern renamed). The synthesis script reads a derivative's ``synthesis.tcl`` and its extra constraints, and revision A's netlist is unchanged by it (same sha256).

Revision C was then laid out once (``make revc-route`` on commit 1e535c0) and its checks and whole sign-off ran with ``--record``:

::

    SIGNOFF PASS ranging_detector_revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    stage: final  ss_100C_1v60: setup 0.945 tns 0.000 hold 0.286  tracker_loop: 1.996

``make revc-equiv`` proved the placed netlist equal to revision C's RTL (EQUIVALENT), and the scan flush, the reset check and the routed floorplan check passed, each also failing on its bad input.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Revision C
     - Release 1.5 (run 041)
     - Run 042
   * - synthesized cells (FLOW-040 estimate of spare time)
     - 29,235 (0.21 ns)
     - 29,183 (0.17 ns)
   * - tracker loop at ss, clock tree / global route / final
     - 1.226 / 1.065 / 0.905 ns
     - 2.244 / 2.183 / 1.996 ns
   * - sign-off setup at ss; hold
     - +0.592; +0.083 ns
     - +1.266; +0.097 ns
   * - port skew; clock skew
     - 0.196; 0.541 ns
     - 0.144; 0.405 ns
   * - placed cells (680 spares)
     - 37,069
     - 38,241
   * - sign-off's power; Liberty power
     - 112.99; 61.99 mW
     - 113.29; 62.29 mW
   * - IR drop at ss
     - 0.159%
     - 0.158%
   * - rtl check's compare points on random cycles
     - 440 of 15,775
     - 435 of 15,775
   * - views read back, largest model difference at ss
     - 8.1 ps
     - 8.7 ps

The new layout has 1,172 more placed cells than release 1.5's. The cause was not looked into. The other five configurations' netlists and layouts were not rebuilt, and no release was made, so release 1.5's revision C is still the layout with 0.905 ns. The power by class of revision C in the integration notes was taken again from this sign-off (``make power-units``).
