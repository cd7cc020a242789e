016 Port buffers for the inputs that buffer_ports left out
==========================================================

Release 1.0's ``make views-check`` failed only at the ss timing models, at ``dm_zone_end``. Both runs below start from release 1.0's routed layouts (commit a2b8922) and use the views and read-back scripts of commit f543835. The "before" run repeated revision A's legal placement and clock tree stages with 4 threads, which gave the release's databases bit for bit, and made the views of both revisions again from release 1.0's layouts. The "after" run is the same work tree with the flow change below: revision A from global placement to GDS, then revision B's ECO on that database, then ``make views views-check``.

These runs were made on the layouts without spare cells. The same change is part of release 1.1's flow, where it runs after the spare cells are in (run 017), and release 1.1's read-back is in run 019.

Cause
-----

``dm_zone_end`` has a fanout of one, the D pin of ``u_input.input_zone_end``, and global placement's timing repair put a buffer (``rebuffer437``) on its port net 627 um in from the west edge, beside that flop. ``buffer_ports`` then leaves the port alone, because its only load is already a buffer. Run again with ``-verbose`` on the same placement, it named three ports as skipped: ``dm_zone_end``, ``dm_zone_start`` and ``dm_first``. The three port nets run 690, 601 and 506 um (Manhattan) to their first cell. ``dm_zone_end``'s net holds 98.0 fF of wire and 1.6 fF of pin, and the ss model gives that pin 0.0997 pF. ``dm_zone_start`` has 0.0978 pF and ``dm_first`` 0.0689 pF. Every other data input of the functional models has at most 0.012 pF, and at legal placement its first cell lies within 31 um of the pin. The trouble is not fanout. It is a single long wire that the model must show as a pin capacitance.

The setup paths through the pin at ss, with the assumed driver (buf_4) and no delay outside the block:

.. list-table::
   :header-rows: 1

   * -  
     - flat layout
     - model
   * - load on the driver
     - RC net, 0.0996 pF
     - 0.0996 pF lumped
   * - driver delay, slew at the pin
     - 0.1845 ns, 0.2308 ns
     - 0.2107 ns, 0.2318 ns
   * - pin to ``rebuffer437/A``
     - 0.0510 ns, slew 0.2479 ns
     - inside the setup arc
   * - required less arrival at the pin
     - 15.4227 ns
     - 15.4114 ns
   * - setup slack
     - 15.2382 ns
     - 15.2007 ns (−37.5 ps)
   * - hold slack
     - −3.7668 ns
     - −3.7332 ns (+33.6 ps)

The driver into the lumped capacitance accounts for 26.2 ps of the setup difference, because the flat timer sees the wire's resistance shield most of its capacitance. The other 11.3 ps lie in the model's setup arc. For hold the split is 23.6 and 10.0 ps.

The set_driving_cell line was then replaced by an ideal ramp at the port, on both sides. The derates and the clock side are not the cause. At zero slew the two agree to the slacks' last digit (0.1 ps), setup and hold, and a 0.2236 ns ramp on ``clk`` alone moves both by the same amount. The model's slew index points are 0, 0.01, 0.028, 0.079, 0.224, 0.630 and 0.999 ns, and the assumed driver's 0.231 ns lies 8 ps above one of them, so interpolation is not the cause either. At the index points themselves (0.0796, 0.2236 and 0.630 ns) the model's setup slack is 10.4, 15.9 and 16.3 ps above the flat one, and its hold agrees exactly. At ``dm_valid``, whose port buffer is 29 um from the pin, the difference is 0.1 ps at most. The model writer has no option for its index points or for a port net's resistance, so the fix was made in the layout.

Fix
---

In ``flow/legal_place.tcl``, after the legalization that follows repair, every input except ``clk`` and ``s_axi_aclk`` whose loads lie more than ``port_buffer_reach`` (60 um, ``flow/settings/place.tcl``) from the pin gets a ``port_buffer`` (buf_2) at the pin, moved into the core. Legalization then runs once more. When no input needs a buffer, the stage runs exactly as before. On this layout it added three cells::

    port buffer at dm_first, whose loads reach 505.7 um
    port buffer at dm_zone_end, whose loads reach 689.9 um
    port buffer at dm_zone_start, whose loads reach 600.9 um

A first try inserted the same three buffers before repair and legalization. That moved cells all over the placement, and the tree builder's tree below tap ``clock_root_0_0_0_out`` came out with 73 buffers on 4 levels instead of 54 on 3 (latency 1.70 ns instead of 1.09 ns at ss). The balancing then delayed every other clk group to match: clk's mean insertion at ss rose from 4.746 to 5.179 ns, and the flow's setup slack fell from 0.578 to 0.329 ns. After the change, the clock tree stage's log agrees with the release's in every tree that the tree builder reports.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
     - source
   * - ``dm_zone_end`` pin capacitance, ss model
     - 0.0997 pF
     - 0.0053 pF
     - revision A's ss Liberty
   * - ``dm_zone_end``, model less flat, ss setup / hold
     - −37.5 / +33.6 ps
     - +0.8 / −1.1 ps
     - ``models.txt``, revision A
   * - the same at tt
     - −17.4 / +19.9 ps
     - +0.5 / −0.6 ps
     - the same
   * - the same at ff
     - −13.6 / +10.0 ps
     - +0.2 / −0.3 ps
     - the same
   * - largest difference of any arc at ss, revision A
     - −37.5 ps at ``dm_zone_end``
     - −11.8 ps at ``mac_data[8]`` (clock to output)
     - the same
   * - largest difference of any arc at ss, revision B
     - −37.5 ps at ``dm_zone_end``
     - −11.7 ps at ``mac_data[15]``
     - ``models.txt``, revision B
   * - ``make views-check``
     - fails at both revisions' ss models
     - every check passes, both revisions
     -  
   * - flow's final figures, ss: setup, hold, tracker loop
     - 0.578, 0.264, 1.837 ns
     - 0.466, 0.260, 1.674 ns
     - ``final/figures.func.txt``
   * - sign-off slack: setup at ss, hold at ff (func)
     - +0.880, +0.049 ns
     - +0.771, +0.090 ns
     - sign-off ``--only slack,clocks``
   * - worst hold over both modes
     - +0.049 ns
     - +0.086 ns (shift, ff)
     - the same
   * - port skew, clock skew
     - 0.391, 0.973 ns
     - 0.380, 0.998 ns
     - the same
   * - clk insertion at ss: mean, spread
     - 4.746, 0.889 ns
     - 4.767, 0.949 ns
     - clock report
   * - revision B's ECO: cells added, worst patch setup
     - 220, 0.425 ns
     - 219, 0.418 ns
     - ECO's counts and log

The before column holds the release's figures. The rerun gave them again, but for the ECO's, which come from release 1.0's ECO log and counts. The setup loss (0.109 ns in sign-off's slack, 0.112 ns in the flow's) does not come from the port paths, which keep over 13 ns of setup slack through the model. It comes from the repair after the clock tree, which took a different course once three nets had changed. Sign-off's worst setup path at ss now runs inside the estimator (``u_back.u_estimator.u_multiplier.product[1]`` to ``u_back.u_estimator.power_plus[32]``), where the release's ran inside engine 1. The tracker loop fell to 1.674 ns, against its 1.0 ns target.

Also run on the after layout, and passed: the proof of the routed netlist against the RTL (EQUIVALENT, exit 0), the floorplan check at legal placement and on the routed layout, the scan flush (chains of 1,179, 1,180, 1,180, 1,180 and 279) and the four-state reset check, each of which also failed on its bad input. The ECO's proof against the patched RTL ended EQUIVALENT (exit 0).

Not run or still open
---------------------

- The whole sign-off was not run on the new layout of either revision. Sign-off's slack and clocks checks ran on revision A only. Revision B's eco-checks (clock comparison, frozen exceptions, its scan flush and reset check) were not run.
- Hold repair after the clock tree puts a delay cell on ``scan_in[3]``'s port net 399 um from the pin, so the models give that pin 0.049 pF. Functional mode holds it at 0, so the read-back does not time it, and the models have no shift mode. A shift-mode model would meet the same difference there.
- The reach rule is applied at legal placement only. A later repair that puts a long port net back in place is caught only by the read-back.
