027 Compact derivative: arrangements
====================================

The compact derivative lays out revision C's RTL at 55% starting utilization, with the die held to 5,200,000 um². Revision A's arrangement does not shrink to it (the plan's Compact derivative section), so the first arrangement tried is the plan's candidate: four banks in each column and the preamble memory in the centre's south-west. Each arrangement was judged at placement (placed timing at ss) and at global route (each face channel's met1 and met3 use, ``make compact-channels``, and the router's overflow) before any detailed routing. All runs used eight threads and the synthesized netlist of revision C's RTL (28,712 cells, 262,342 um²).

The flow refuses a global route with any gcell edge over the router's adjusted capacity, even where real tracks are free (run 006), so an arrangement passes only with no such edge, at global route and again after route repair.

Arrangement 1: revision A's placement rules in the new outline
-------------------------------------------------------------

Core 2,040.10 by 2,448.00 um (aspect 1.2), die 5,163,527 um². The west column's channels are 149.2 um, the east column's 73.1 um, and the keep-out 735.54 by 418.88 um (5.97%). The engines are guided into strips of 260 um beside their columns over the whole column height, as in revision A.

The tracker's region is drawn where the tracker settles after a first placement. In the narrow centre it settled over engine 1's strip and cut it in two, so engine 1's multiplier paths ran 320 um (placed setup −3.06 ns, tracker loop 0.232 ns). The region was then set above P3's north face, clear of both strips, and the loop came back to 1.019 ns placed and 1.723 ns after the clock tree, with setup +0.720 ns there.

Global route then overflowed on 1,465 gcell edges, and the east channels were over their met3 tracks::

    east u_sum_bank2 to u_sum_bank3                 73.1u   176 /  214 ( 82%)      130 /  107 (121%)
    east u_prof_bank2 to u_prof_bank3               73.1u   149 /  214 ( 70%)      108 /  107 (101%)

The nets crossing the S2 to S3 channel were traced to their ends: 394 of the report link's cells and about 400 repair buffers stood inside that channel, and 75 of the nets were the report link's paths to its ``mac_data`` pins on the south edge, taken round the east column. Three changes were tried on this arrangement. A guide for the report link along the south edge moved the register block and the sequencer into the channels instead (118% on S2 to S3). Rows only in a band of 24 um at each read face left the band full of the same logic (132%). Raising the preamble memory to 290 um above the south edge did not help either (109%, and setup −1.418 ns after the clock tree).

Cause. The placer keeps every cell that is not a guide's member out of the guide's region. Revision A's centre of about 840 um leaves 120 um between its strips and wide channels beside them. In a centre of 623 um with two 260 um strips over the whole height, every other module had the 103 um between them, and the placer spread the rest into the face channels, where it crowds the mouths.

Arrangement 2: engines beside their profile banks
-------------------------------------------------

Same outline. Each engine's strip covers only its column's profile banks, where nine of its ten stages work, so the lower centre is open to the correlator, the register block and the report link. The report link's guide was dropped, the east channels keep rows only in a band of 11 um at each read face, and the preamble memory stands again 148 um above the south edge.

Channel use fell to 45% of met3 at most (west S1 to P0) and 47% in the east (P2 to P3), and setup after the clock tree was +0.431 ns with the loop at 1.686 ns. The global route still left one to twelve gcell edges a track over the adjusted capacity, each time at a different place:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed setup, loop (ns)
     - Global route
     - Where
   * - as above
     - −0.371, 1.100
     - 1 edge
     - between S0 and the preamble memory, where both macros' port 0 pins face each other low
   * - 50.6 um channel west of the preamble memory, west channels open
     - −0.701, 1.325
     - 12 edges
     - between the engine strips (estimator, power pass)
   * - strips 220 um
     - −0.050, 1.144
     - 4 edges
     - between the strips
   * - strips 200 um
     - +0.045, 1.332
     - 3 edges
     - estimator's CORDIC stage
   * - density 0.45
     - −0.012, 1.042
     - none; 1 edge after route repair
     - at engine 0's strip corner
   * - density 0.40
     - +0.258, 1.429
     - 4 edges
     - at the preamble memory's north-east corner
   * - preamble memory 290 um up
     - +0.105, 0.893
     - 17 edges
     - at the preamble memory's north-west corner, facing the S0 to S1 channel
   * - no engine guides
     - +0.542, 0.988
     - 2 edges
     - centre

Cause. Every overflow was on met2 and by one or two tracks, in the centre's densest datapaths or at a macro corner where the centre's south-north wires turn. The centre was 623 um wide, and the channels beside it used under half their tracks.

Arrangement 3: a wider centre
-----------------------------

The aspect is set to 1.15, inside the range of 1.0 to 1.2, so that the centre gains 40 um and the face channels lose height they did not use. The core is 2,080.58 by 2,396.32 um (aspect 1.1518) and the die 2,131.18 by 2,418.08 um, 5,153,364 um². The east column's five channels share 319.4 um, so their setting is 58 um, and they are 59.5 um between banks. The keep-out is 748.88 by 421.60 um (6.13%). There are no engine guides, the target density is 0.45, and the preamble memory has a 50.6 um channel on its west side and 40 um on its east side.

With that alone the global route left two edges. One site of padding either side of each cell in the second global placement left one, at the preamble memory's north-east corner. The placer's routability swelling aims at a demand of 1.0 of the capacity by default, while the global route takes 20% off met1 and met2. With the aim set to 0.8 the global route and the route repair have no edge over the adjusted capacity.

::

    channel                                        height  met1 used/tracks       met3 used/tracks
    west core edge to u_sum_bank0                  138.7u    18 /  408 (  4%)       21 /  204 ( 10%)
    west u_sum_bank0 to u_sum_bank1                149.2u    91 /  438 ( 21%)       73 /  219 ( 33%)
    west u_sum_bank1 to u_prof_bank0               149.2u   129 /  438 ( 29%)       99 /  219 ( 45%)
    west u_prof_bank0 to u_prof_bank1              149.2u    89 /  438 ( 20%)       77 /  219 ( 35%)
    west u_prof_bank1 to core edge                 143.8u    15 /  422 (  4%)       20 /  211 (  9%)
    east core edge to u_sum_bank2                   70.7u    35 /  208 ( 17%)       11 /  104 ( 11%)
    east u_sum_bank2 to u_sum_bank3                 59.5u    57 /  174 ( 33%)       28 /   87 ( 32%)
    east u_sum_bank3 to u_prof_bank2                59.5u    58 /  174 ( 33%)       25 /   87 ( 29%)
    east u_prof_bank2 to u_prof_bank3               59.5u    57 /  174 ( 33%)       25 /   87 ( 29%)
    east u_prof_bank3 to keep-out                   70.3u    24 /  206 ( 12%)       15 /  103 ( 15%)
    centre core edge to u_preamble                 157.8u    78 /  464 ( 17%)       82 /  232 ( 35%)
    centre u_preamble north face                   148.0u   175 /  435 ( 40%)      130 /  217 ( 60%)

The tracks are the channel's height over the layer's pitch, before the router's adjustments. A channel's use is the most nets that cross one gcell boundary inside it on that layer, from the global route's guides (``flow/channel_use.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure (ss_100C_1v60 unless named)
     - Revision A (45%)
     - Arrangement 3
   * - placed setup, TNS
     - −0.241 ns, 0
     - +0.323 ns, 0
   * - placed tracker loop
     - 1.403 ns
     - 1.330 ns
   * - placed bank paths, into and out of the SRAMs
     - +3.680, +2.384 ns
     - +5.046, +3.146 ns
   * - setup after route repair; hold at ff
     -
     - +1.431 ns; +0.150 ns
   * - routed setup, tracker loop (flow's extraction)
     - +0.647 ns, 1.739 ns
     - +1.385 ns, 1.752 ns
   * - clk insertion at ss (mean, spread)
     - 5.008 ns, 0.683 ns
     - 4.293 ns, 0.389 ns
   * - detailed route violations
     - 0
     - 0

Revision A's figures are from the same build (its scripts unchanged in effect, below). The derivative's placement passes the floorplan and scan check (starting utilization 55.00%, keep-out empty, every chain whole, 40 spare clusters with every register within 281.7 um of one), and the check fails on its bad inputs. Its placed netlist is proved equivalent to revision C's RTL, and sign-off's early checks pass on its placed DEF. The scan flush, the four-state reset check and the routed floorplan check pass on the routed layout, each failing on its bad input.

Revision A unchanged
--------------------

The scripts shared with revision A gained settings for the derivative (a settings folder read after the base one, centre macros, row bands, the tracker's site, padding and the routability aim), each of which leaves revision A's behaviour alone. Revision A was built again from synthesis to its final stage with the changed scripts, and its netlist and the DEF of every stage from the floorplan to the final one are byte-identical to the build before the change (final DEF sha256 81a3d4f3…, netlist 6ba3038b…).

Not done here
-------------

The derivative's whole sign-off is in its own run record. No arrangement with the keep-out reaching into the centre was tried, since the east channels used at most a third of their tracks once the placer kept logic out of them.
