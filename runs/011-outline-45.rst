011 The outline at 45% starting utilization
===========================================

Run 009's outline started at 43.6% utilization, because the west column's six 100 um face channels and twelve spare rows set the core height, and its die of 6,475,602 um² is over the limit of 6,300,000 um². This run redraws the outline from 45% (commit d3a1c1f) and measures how much of the face channels' width the routing used.

Outline
-------

The floorplan now rounds the height to rows first and takes the width as the larger of area over height and height over 1.2, rounded up to sites. The synthesized netlist holds 262,562 um² of cells, slightly more than the 261,273 um² of the first synthesis, so the height rounds up to 995 rows::

    floorplan: cells 262562 um2, macros 2479581 um2, core 2255.38 x 2706.40 um (aspect 1.200), utilization 44.9%
    keep-out: 1572.28 2214.08 2305.98 2728.16, 6.0% of the outline

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - core
     - 2,288 x 2,747 um, aspect 1.2007
     - 2,255.38 x 2,706.40 um, aspect 1.2000
   * - die
     - 2,338.64 x 2,768.96 um, 6,475,602 um²
     - 2,305.98 x 2,728.16 um, 6,291,082 um²
   * - starting utilization
     - 43.63%
     - 44.92%
   * - face channels (setting, narrowest placed)
     - 100 um
     - 92 um, 94.8 um
   * - macro top edges from their grid lines
     - within 0.6 um
     - within 0.40 um

The floorplan check now holds the starting utilization (cells and macros over the whole core, keep-out included) to 45% less the rounding, and the aspect to 1.2 exactly. On run 009's routed DEF with the same netlist it fails::

    FAIL  aspect ratio: 1.2007
    FAIL  starting utilization: 43.63% of the core, target 45% less at most 0.10 points of rounding

and passes on the new floorplan (44.92%). The floorplan check's bad-input target also drops 3,000 cells from the floorplan's netlist and must see the starting utilization fail.

Channel demand
--------------

``scripts/channel_tracks.py`` counts, in each face channel, the distinct horizontal wires on met1 and met3 that cross vertical cuts every 5 um along the channel (the most at any cut, and at the mouth, where the channel opens into the core), and the vertical wires on met2 and met4 that cross the channel's middle. On run 009's routed layout (100 um channels), held against 92 um:

.. list-table::
   :header-rows: 1

   * - Channel (west column)
     - met1 inside / mouth
     - met3 inside / mouth
   * - below the preamble memory
     - 22 / 38
     - 9 / 7
   * - preamble memory to S0
     - 34 / 28
     - 31 / 24
   * - S0 to S1
     - 135 / 129
     - 64 / 71
   * - S1 to P0
     - 90 / 85
     - 49 / 50
   * - P0 to P1
     - 85 / 84
     - 50 / 51
   * - above P1
     - 28 / 24
     - 16 / 14

The east column's busiest channel, S3 to P2, used 118 met1 and 59 met3 tracks. A 92 um channel has 270 met1 and 135 met3 tracks, or 216 and 121 after the global router's layer adjustments, so the busiest channel keeps 81 met1 and 50 met3 tracks at the adjusted capacity. The demapper's nets enter the preamble channel at the west edge and turn north at once, so that channel is far below S0 to S1 although it holds more pins. No channel needs more than 92 um, and no macro or spare row was moved.

The same count on run 012's routed layout (92 um channels, designed clock structure) gives 151 met1 and 80 met3 tracks in S0 to S1, the busiest, which leaves 65 and 41 at the adjusted capacity. Global routing of that layout has no overflow and detailed routing no violation.

Not checked here: the channel demand of revision B, whose ECO adds about 220 cells near the tracker, away from the faces.
