040 Peak tracker: the collided flag judged against the reported arrival
=======================================================================

A replacing entry kept the collided flag of the entry that it replaced, and a mark was judged against the entry's power at the time of the mark. Two legal inputs showed the fault in revisions A to C, the faster grade and the low-power derivative:

- A lone modem in a 512-subcarrier zone at delay 100.0 bins, noise of 200 on I and Q, ``WINDOW`` 0x208. A weak sidelobe on the rising skirt (bin 27, 8e-5 of the peak's power) marked the entry at bin 25, and every later sidelobe replaced the entry and kept the flag, so the report at bin 100 had bit 58 set.
- Two modems at whole bins d and d + s (2 ≤ s ≤ W), the weaker at d. The stronger replaced the weaker's entry, which kept its clear flag, so the report at d + s had bit 58 at 0, while the same pair in the other order gave 1.

The specification's Peak tracker steps now keep a local maximum flag with each entry and one rival power for the entry that the last bin over the threshold entered. Because bins come in increasing order and M ≤ 1,023 − W, a bin can hit only that entry, so one register serves. A replacement sets the flag exactly when the rival's collision reference, or the replaced entry's own reference where that entry was a local maximum, reaches the new power. The model raises an error if a bin ever hits another entry, and keeps the earlier rule as the fault ``collided_kept``.

Tests
-----

The ``collisions`` case gained ten zones: five rising skirts of a lone modem (512 subcarriers, one at 256, W from 4 to 8, shift 2 or 3, noise 20 or 200), four zones of weaker-first and stronger-first pairs, and one zone for the mutant below. The generator checks that the case is sensitive to ``collided_kept``. The revision A RTL at 2e39385 fails the case against the mended model (first difference at report 3 of 77, ``expected 050025e022488620``, ``got 010025e022488620``), and the regenerated cases change bit 58 from 0 to 1 in six other cases (late_drop 3 reports, malformed 4, preamble 1, resets 2, tiny 3, and one of the faster grade's kinds zones), each a replacement of a local maximum whose reference reaches the new power.

Sign-off's mutant check on the first form of the RTL left one survivor in the new logic: the compare that keeps the greater of the rival and a marking bin, with one bit of its equality tree held at 0. It changes a report only where the entry that last entered is not a local maximum (the search window's first bin beside a stronger neighbour), two marks agree on code bits 23 to 14, and a replacement lands between their references. The last zone of ``collisions`` is built that way, the model's fault ``rival_low_bits`` flips bit 58 of its last report, and a copy of the RTL with the mutant fails the bench there.

The model's checks (58), the cases' regeneration check, the twelve bench runs of revisions A, B and C, revision B's cases on revision C (with the known preamble read), the tracker cycle match on all eleven cases, the tracker unit vectors against the model (24,947 cycles), the back end unit bench and a bounded proof of four cycles that both tracker forms keep the same list all pass. The bounded proof at its default depth of ten did not finish within 30 minutes on the new tracker and was stopped, so only depth four was run.

Timing of the new logic
-----------------------

The first form selected the hit entry's power with an eight-way multiplexer, took the greater of it and the rival, added the shift to the exponent and compared the result with the new power, all in the cycle of the replacement. At revision A's placement that path ended at ``list_collided`` with -0.23 ns, and the routed layout kept 0.69 ns on the tracker loop. The second form keeps the last entry's own power and flag in a register pair beside the rival, since the replaced entry is always the last to enter, and compares the rival's and that entry's references with the new power apart, from registers only. The flag paths then keep 4.3 ns at placement and the loop is set again by the insertion slot.

Layouts
-------

Every configuration was laid out again from its RTL. Each change below was judged at global route or on the routed layout's timing.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Configuration
     - Change
     - Result
   * - revision A
     - revision A's settings (engine strips of 360 um, density 0.5)
     - global route over the adjusted met2 capacity by a track at the mouth of the face channel between S0 and S1
   * - revision A
     - swelling aimed at 80% of the tracks
     - a track over in the centre
   * - revision A
     - density 0.48, or swelling aimed at 75%
     - a demapper input register at the west edge 430 um and 360 um from the nearest spare cluster
   * - revision A
     - density 0.46; strips of 400 um with and without the 80% aim
     - 5, 17 and 2 tracks over, always in the side channel at x 704 to 731 um
   * - revision A
     - the faster grade's placement (no strips, density 0.45, a site of padding, 80% aim) and the greedy cover at 290 um
     - no overflow (tightest 95%); routed: setup +0.920 ns, tracker loop 1.928 ns, no router violation
   * - revision B
     - the ECO on the new layout
     - stopped: the timing repair had rebuilt the last gate of ``early_hit[3]`` outside the window module's name, so the wrap test's input found no window input of its function. With the hit drivers counted as window cells: 170 cells added, 19 removed
   * - faster grade
     - its own settings
     - a track over inside the tracker's square
   * - faster grade
     - square drawn for 22% fill
     - no overflow (tightest 92%); routed setup -0.076 ns on ``mac_ready`` to the report head through a hold delay cell
   * - faster grade
     - square at 25% with its density cap at 0.30
     - the square's cells with their padding did not fit (108%)
   * - faster grade
     - 22% fill and the repair aimed 0.3 ns past setup
     - routed setup +0.121 ns, tracker loop 1.206 ns, no router violation
   * - compact
     - its own settings, on the first form of the RTL
     - a track over in engine 1's datapath after the route repair's 310 hold buffers
   * - compact
     - swelling aimed at 75%, and density 0.43
     - a track over in engine 1's datapath near the east column, at global route or after the route repair
   * - compact
     - a site of padding more
     - the tracker's region over 100%
   * - compact
     - its own settings unchanged, on the second form of the RTL
     - routed setup +0.259 ns, tracker loop 1.834 ns, no router violation
   * - low-power
     - its own settings, with revision A's cover at 290 um
     - routed setup +0.981 ns, but its own cells gave a core 2.3 um wider than revision A's
   * - low-power
     - revision A's core from its settings
     - routed setup +0.300 ns, tracker loop 1.274 ns, no router violation; routed mean insertion at ss 4.795 ns (``clk``) and 5.149 ns (``s_axi_aclk``) against revision A's 4.523 and 4.711 ns
   * - revision C
     - its RTL laid out with revision A's settings and core
     - routed setup +0.424 ns, tracker loop 0.905 ns, no router violation

Revision A's starting utilization is 44.96% (264,740 um² of synthesized cells) in the same core, so the die, pins and grid are unchanged.

Sign-off
--------

Each configuration's whole sign-off ran once with ``--record``, one after the other, in one build, after its own checks (scan flush through every chain, the reset checks, the routed floorplan check, and for revision B the ECO's clock comparison). The verdicts::

    SIGNOFF PASS ranging_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ranging_detector_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ranging_detector_revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ranging_detector_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ranging_detector_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ranging_detector_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures at ss before (release 1.4, run 039) and after (run 040), setup from sign-off and the tracker loop from the flow's extracted timing:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Setup before
     - Setup after
     - Loop before
     - Loop after
   * - revision A
     - +0.832 ns
     - +0.950 ns
     - 1.739 ns
     - 1.928 ns
   * - revision B
     - +0.724 ns
     - +0.940 ns
     - 1.715 ns
     - 1.852 ns
   * - revision C
     - +0.722 ns
     - +0.592 ns
     - 1.714 ns
     - 0.905 ns
   * - compact derivative
     - +1.417 ns
     - +0.572 ns
     - 1.752 ns
     - 1.834 ns
   * - faster grade
     - +0.355 ns
     - +0.220 ns
     - 1.708 ns
     - 1.206 ns
   * - low-power derivative
     - +0.641 ns
     - +0.378 ns
     - 1.336 ns
     - 1.274 ns

Revision B's first sign-off failed: the ECO had named a new gate ``_1185_`` after its revision B instance while a net of revision A held that name, and the written netlist could not be read (``ERROR: Cannot add cell `\_1185_' because a signal with the same name was already created``), so the gate simulation, proof, rtl, structure, crossing, frozen, power and drop checks stopped, and three nets read as without parasitics. The ECO now takes names that neither a cell nor a net holds, and the run above is the second.

Revision C's metal-only change (``make eco-revc``) stopped on the new revision B: ``scripts/eco_match.py`` found no net for 19 of its 35 tapped functions, and the plan found none on met1 to met3 for three that the change needs (``head_type_high``, ``!read_word_low``, ``!irq_read``). Revision C was therefore laid out from its RTL in revision A's core.

The faster grade's survivor copy edited a line of the back end by number, and the new port moved it, so CI at 07329fd stopped there; the low-power derivative's layout took a core 2.3 um wider than revision A's from its own cells, and CI at 3cf0dfc's parent failed its floorplan check against revision A's outline. Both were mended before the sign-offs above. CI passed at 6e4bda5 in 22 minutes and at bb0cce4 in 23 minutes, each on seven cores beside a sign-off.

``make views views-check`` built every configuration's views from run 040's layouts and read them back: the largest model difference is 8.3 ps for revisions A and B, 8.1 ps for C, 9.6 ps for the compact derivative, 8.5 ps for the faster grade and 8.8 ps for the low-power derivative, against 25 ps.

Not run: a clean ``make release``; the bounded proof of the two tracker forms at depth ten (stopped after 30 minutes; depth four passes).
