018 Revision C in metal alone on spare cells
============================================

Revision C (the collision interrupt, specification, Revision C) was made on revision B's routed database of run 017 by ``make eco-revc`` and checked by ``make eco-revc-checks``, then signed off as ``ranging_detector_revc`` with ``--record``. The frozen table was written before the first run and did not change: base layers, pins, pin order, outline, ports and clock tree kept, li1, via3, met4, via4 and met5 held.

How the change was mapped
-------------------------

The change is described gate by gate in ``eco/revc.eco``. ``scripts/eco_match.py`` simulates revision B's netlist on 4,096 patterns and then tries every candidate net over every value of the registers and ports that it and the wanted function read (up to 22). The first layouts used nets found by simulation alone, and sign-off's equivalence check failed on four registers: the net taken for the inverted core reset was that reset ANDed with a sequencer term that the patterns never set. With the exhaustive step, the proof by the equivalence checker and sign-off's equiv check both pass.

``scripts/spare_plan.py`` then takes, for each gate, the nearest unused spare of its kind in the regions the line names. Several rules came from sign-off's electrical check on the first layouts:

- A tapped net or a spare's tie or chain net that reaches met4 is refused, since routing it again would change a held layer (twice a tie net, once a chain net).
- A weak existing driver must not feed a far spare: an o21ai_0 into the read data path reached 2.56 ns of slew. Each spare is drawn to the existing nets it joins.
- A spare flop (sdfxtp_1) or a small gate driving two or three clusters reached 1.0 to 1.7 ns. Each register's gates now sit in its own cluster (``with=``), and every signal that leaves a cluster goes through that cluster's buf_4 (seven buffers).

Each spare flop keeps its scan chain net, which takes the RTL register's name, so the chains and the clock leaves are revision A's.

Spares used
-----------

33 spares of the 680: 5 flops, 7 buf_4, 7 nor2, 4 nand2, 3 and2, 3 or2, 2 mux2, 1 a21oi and 1 inv. No diode and no delay cell was needed: the router mended no antenna, and hold at the fast corner stayed as revision B's.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - For
   * - report_0
     - nand2, nor2
     - arrival type and collided bit of the report at the head
   * - report_1
     - flop, buf, nand2, nor2, or2
     - the registered take (``zone_collided``)
   * - tracker_1
     - flop, buf, and2, nor2
     - the first holding stage (``collided_delay``)
   * - tracker_5
     - flop, buf, nor2
     - the event register (``event_collided``)
   * - axi_0
     - flop, buf, and2, mux2, nor2, or2
     - ``IRQ_ENABLE[4]`` and the new ``irq`` term
   * - axi_2
     - or2
     - read data bit 4
   * - axi_3
     - buf
     - write data bit 4 into the register block's spares
   * - axi_4
     - flop, buf, a21oi, and2, nand2 (2), nor2
     - ``IRQ_STATUS[4]`` and the pair that feeds ``irq``
   * - axi_5
     - buf, inv, mux2, nor2
     - the read-back of bit 4

Nets and wires
--------------

68 nets were routed: 28 new, 17 tie nets of the spares used, the 5 chain nets that became register outputs, and 18 nets of revision B that gained or lost a pin (among them the D nets of ``irq`` and ``s_axi_rdata[4]``, which now come through spare or2 gates). Every other net of the 40,855 is byte-identical to revision B's. The router reported no violation, no antenna and no open, and the read-back of the whole spliced layout agreed.

Wire of the 68 nets by layer, before (revision B, tie and chain nets included) and after, in um; vias by count:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - met1
     - 925.34
     - 271.74
   * - met2
     - 924.99
     - 3,330.49
   * - met3
     - 407.59
     - 2,813.21
   * - mcon, via, via2
     - 365, 254, 36
     - 403, 382, 431
   * - all wire
     - 2,257.92
     - 6,415.44

Masks
-----

The GDS of revision C against revision B's, mask by mask (``scripts/mask_compare.py``, merged shapes over the whole die)::

    PASS  li1   held, unchanged: 0 differing polygons
    info  mcon  free, changed: 146 differing polygons, 4.204 um2
    info  met1  free, changed: 308 differing polygons, 146.071 um2
    info  via   free, changed: 414 differing polygons, 9.308 um2
    info  met2  free, changed: 445 differing polygons, 486.623 um2
    info  via2  free, changed: 421 differing polygons, 16.840 um2
    info  met3  free, changed: 181 differing polygons, 820.550 um2
    PASS  via3  held, unchanged
    PASS  met4  held, unchanged
    PASS  via4  held, unchanged
    PASS  met5  held, unchanged
    masks changed: mcon met1 via met2 via2 met3

All changes lie between (673, 12) and (1049, 413) um, the south centre. The comparison fails on a copy with one li1 rectangle added in the keep-out.

Sign-off's frozen check passes every item but ``layer/li1``: it counts each new mcon via (L1M1_PR) as a li1 change, because the via's definition carries a li1 pad. The pad lies inside the cell's li1 pin, and the li1 mask is unchanged, as above. The item stands in ``signoff/pending`` as a tool item, so revision C's verdict is SIGNOFF OPEN, not PASS.

Timing
------

Sign-off on the same build, revision B (run 017) against revision C, both at commit 728ccf3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision C
   * - setup slack, func, ss
     - +0.724 ns
     - +0.722 ns
   * - hold slack, worst (ff)
     - +0.080 ns
     - +0.080 ns
   * - port skew, clock skew
     - 0.278, 0.598 ns
     - 0.278, 0.597 ns
   * - clk insertion at ss, mean and spread (clock report)
     - 5.010, 0.683 ns
     - 5.012, 0.683 ns
   * - tracker loop slack at ss (flow's extracted timing)
     - 1.715 ns
     - 1.714 ns
   * - wire on met1, met2, met3, met4
     - 772,613, 1,023,609, 495,847, 496,148 um
     - 771,903, 1,025,959, 498,247, 496,148 um
   * - power, IR drop at ss
     - 114.93 mW, 0.158%
     - 114.94 mW, 0.158%
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (nets rerouted: 73 by sign-off's count)

The clock comparison against revision B holds every insertion figure and the spread within 10 ps at all three corners, with no new sink. The scan flush, the four-state reset check and the routed floorplan check (33 spares in use, as the plan records) pass on revision C's netlist and DEF, and the proof by the equivalence checker and sign-off's equiv check pass. Sign-off's summary::

    SIGNOFF OPEN ranging_detector_revc (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The record check was not applicable in this run, which wrote revision C's first row of ``runs/signoff.csv``.

Not done: the spare diodes and delay cells were not needed and stay untried; the spare placement was tried against this one change only. The views of revision C read back within their bounds (``make views-check``), but no chip-level check was run on them.
