023 Checks of the spare rehearsal
=================================

The spare rehearsal on revision C's routed database puts the unused delay cell ``spare_axi_0_delay_0`` in series with the data input of ``u_axi.map_search_length[13]$_DFFE_PP_`` and joins the unused diode ``spare_cover_10_diode_0`` to ``net8963``, as the run record Spare delay cell and spare diode in a metal-only change describes. ``make spare-rehearsal`` now also requires the splice check to fail on a diode joined to a net with wiring on met4, times the whole design and the diode's net, and proves the spliced layout's netlist equivalent to revision C's. It was run twice at commit 52be713, on a copy of a finished build whose revision C database gives the same choices as that run record, with at most 4 threads at any time. The first run took 175 s and the second 143 s. Those two runs timed the layout without wire parasitics, as run 022 had done (see Timing at the fast corner), so the timing figures below come from a third run at commit d98a539, which took 197 s. Every file of that run outside the timing step equals the first run's byte for byte.

Diode on a net with wiring on met4
----------------------------------

``scripts/metal_route_case.py --kind held-diode`` takes the signal nets of standard cells whose wiring reaches via3 or above, and joins the nearest unused diode_2 to the one whose sink lies nearest it (ties go by net name). 3,223 nets fit, and the rule chose ``_0086_``, a net of five pins and 107.5 um whose sink lies 0.9 um from ``spare_axi_1_diode_0``. Its wiring holds one met4 wire of 63.9 um and two via3 cuts.

The case is routed with the same rule as the real one. The scratch session routed ``_0086_`` on met1 to met3 with no violation, no open and no antenna violation, and the splice check against revision C's database then failed on the held layers::

    PASS  changed nets' 45 wires and vias on met1 to met3, mcon, via and via2
    FAIL  li1, via3, met4, via4 and met5 in NETS as in the start database: 28344 shapes, 3 lost, 0 gained
    splice check: FAIL (1 failed)

Every other item of the splice check passed. The case maker does not refuse such a net itself, because the spares kind already keeps to nets below via3, so the check that stops it is the splice check's comparison with the start database.

Timing at the fast corner
-------------------------

``flow/spare_timing.tcl`` now reports, in the same session as the register's hold, the register's setup, the worst setup and hold slack of the whole design and the slew on the diode's net against the least max transition of its pins. The two sessions run side by side with 2 threads each. ``scripts/spare_figures.py`` compares them.

The first two runs found a worst hold slack of -0.522 ns at ff, from ``u_seq.event_malformed$_DFF_P_`` on ``clk`` to ``u_axi.irq_status[2]$_DFF_P_`` on ``s_axi_aclk``, where sign-off gives +0.185 ns for that path and +0.080 ns for the design. The ``clk`` leaf arrived at 0.815 ns in the step and at 1.848 ns in sign-off, and the step's trunk nets carried 8 fF where sign-off's parasitics give 109 fF. The step extracted the layout but never read the result into the timer, so every net had its pin loads alone. The same session with sign-off's parasitics of revision C gave +0.185 ns on that path. The step now writes the extracted parasitics and reads them back, as the views and the final report do, and its worst hold slack is +0.077 ns. Run 022's figures (0.288 and 0.637 ns) were taken the same way without wire loads.

.. list-table::
   :header-rows: 1

   * - Figure at ff_n40C_1v95 (commit d98a539)
     - Revision C
     - After
   * - hold slack at the register's D
     - 0.330 ns
     - 0.696 ns
   * - setup slack at the register's D
     - 22.381 ns
     - 21.997 ns
   * - worst hold slack of the design
     - 0.077 ns
     - 0.077 ns
   * - worst setup slack of the design
     - 4.209 ns
     - 4.209 ns
   * - slew on ``net8963``, against a max transition of 1.000 ns
     - 0.230 ns
     - 0.249 ns

The hold gain of 0.366 ns lies within 20% of the delay cell's 0.342 ns on the hold path, and the setup slack falls by 0.384 ns, about the delay cell's 0.382 ns on the setup path. The worst setup path at this corner runs from ``mac_ready`` to ``u_back.u_report_link.head[17]$_DFFE_PP_``, and the worst hold path from ``u_sum_bank3.read_data[8]$_DFF_P_`` to ``u_back.u_estimator.u_multiplier.product[27]$_DFF_P_``. The change reaches neither, and their reports are equal line by line before and after.

The design's worst slack may lose at most 10 ps. Apart from the register's own path, the change alters two loads, the delay cell's input in place of the register's data pin on ``u_axi._0514_`` and the diode's 0.8 fF on ``net8963``, and the coupling of the rerouted wires to their neighbours. Each of these should move a path by far less than 10 ps, which is a fifth of the 50 ps hold uncertainty and under 3% of the delay cell's delay, so a larger loss means that the change reached a path it was not meant to. The loss was 0.000 ns for both setup and hold. ``net8963`` ends only at the SCE pins of three spare flops and carries no timed path in functional mode, so only its slew is checked.

The step still differs from sign-off by 3 ps in the worst hold slack. Sign-off sets the cut layers' resistance before extracting, and the step keeps the kit's technology values.

Proof
-----

``tools/layout_equiv.mk`` writes the spliced layout's netlist from its DEF, as revision C's proof netlist was written from its database, and proves it against that netlist (``build/eco/revc/equiv/inputs/netlist.v``) with registers paired one to one, ``scan_en`` held at 0 and the diode cells ignored. The two netlists differ only in the register's data pin, the delay cell's pins, the diode's pin and the new net. The proof ended with ``proof: equivalent`` in 2.6 s in the first run and 2.1 s in the second. Revision C's netlist was proved against its patched RTL, so the two proofs together tie the rehearsed layout to that RTL.

Second run
----------

The second run gave the same files byte for byte as the first: the case's patched DEF and nets, the scratch session's routed DEF, the spliced DEF, the splice report, the wire lengths, the netlist, every timing figure and path report, and the held-diode case's routed DEF and splice report.

Checks seen failing
-------------------

Each bad input is made and checked inside the rule, and the rule fails unless the check fails as shown.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - the spliced DEF with the wiring of ``spare_axi_0_delay_0_out`` taken out
     - ``opens: 1`` in the read-back
   * - ``spare_axi_1_diode_0`` joined to ``_0086_``, whose wiring reaches met4, routed with the same rule
     - ``FAIL  li1, via3, met4, via4 and met5 in NETS as in the start database: 28344 shapes, 3 lost, 0 gained``
   * - the after figures with the design's worst setup slack 11 ps below the before
     - ``FAIL  worst setup slack of the design lost 0.011 ns, at most 0.010 ns``
   * - the after figures with a slew of 1.001 ns on ``net8963``
     - ``FAIL  slew on net8963 1.001 ns within its 1.000 ns max transition``
   * - the spliced DEF with the register's D moved from ``spare_axi_0_delay_0_out`` onto ``net8963``
     - ``proof: not equivalent``, with the difference found at the register's data input, which should be ``u_axi._0514_``

The two timing inputs are edited figure files, not layouts, so they show that the comparison fails but not that the timer would find such a loss.

Run time
--------

The case maker runs twice side by side, once for the case and once for the held-diode case (about 18 s). In the second run the scratch session took 12.1 s, the splice 22.6 s, the two read-backs 2.6 s each, the proof 2.1 s and the writing of its netlist about 2 s, the two timing sessions side by side about 44 s, and the held-diode case's scratch session and splice about 27 s. One after the other on 4 threads, the timing sessions had taken 110 s, and the whole rule 192 s with the held-diode case alone added.

Not checked
-----------

- Timing was taken at ff_n40C_1v95 alone. The register's setup and the design's worst slack at ss and tt were not reported, and the delay cell is slowest at ss. Sign-off's timing of the spliced layout at all three corners is in the run record Sign-off of the spare rehearsal's layout.
- The timing step's parasitics come from the kit's min rules without sign-off's cut resistances, so its figures are close to sign-off's but not equal to them.
- The spliced layout was checked by the router's rule, wiring and antenna checks, not by sign-off's DRC and LVS. Sign-off's DRC and LVS of it are in the run record Sign-off of the spare rehearsal's layout.
- The diode's effect on antennas was not measured, because the read-back found no antenna violation before or after.
- The timing checks were seen failing on edited figures, not on a layout that loses slack or breaks a max transition.
