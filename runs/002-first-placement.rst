002 First placement of the RTL
==============================

The first RTL of the whole block went through synthesis, floorplan, grid, scan swap, global placement, scan stitching, legal placement and placed timing at ss_100C_1v60, with ideal clocks and wires estimated from the placement. Synthesis gave 28,376 cells with two engines. The floorplan is set by the west column, whose five macros and six face channels of 100 um need 2,713 um of height, so the core came out at 2,288 x 2,747 um (aspect ratio 1.20) and 43.8% utilization instead of 45%.

Placed timing in functional mode::

    setup WNS -0.040 ns, TNS -0.040 ns, hold WNS 0.242 ns, tracker loop 1.030 ns over 390 registers, 33013 cells, 332933 um2

One endpoint missed, the top bit of a square in the power pass (``u_back.u_power_pass.u_square_b_im.product[31]``). The tracker loop kept 1.03 ns, just above the 1.0 ns that rev A must keep.

The placed timing check at first stopped on two unconstrained endpoints, the data pins of the reset synchronizers' first stages. Their only path comes from an unclocked reset port under ``set_max_delay``, which the timer times but lists as unconstrained. The stage now fails only on listed endpoints to which it finds no timed path.
