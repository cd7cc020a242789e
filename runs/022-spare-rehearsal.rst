022 Spare delay cell and spare diode in a metal-only change
===========================================================

Revision C used 33 spares but no dlygate4sd3_1 and no diode_2, so those two kinds had never been connected in a metal-only change. ``make spare-rehearsal`` connects one of each on revision C's routed database (``SPARE_START``, by default ``build/eco/revc/final/ranging_detector.def``), routes the changed nets on met1 to met3 with every other wire held, splices and reads the layout back as ``make metal-route-test`` does, and times the register before and after. The run was made on the bc3638b build with 4 threads in every session and took about two minutes.

Change
------

``scripts/metal_route_case.py --kind spares`` picks both spares by rule. A spare counts as unused when every pin it has on a net is on its cluster's tie net, and that tie net stays below via3.

- Delay cell: among the data inputs of sdfxtp registers whose net has two pins and no wiring on via3 or above, the one nearest an unused dlygate4sd3_1 within 150 um. The register's D moves to a new net driven by the delay cell's X, and the delay cell's A moves from its tie net onto the old net.
- Diode: among the signal nets with at least 300 um of wiring and none on via3 or above, the longest whose sinks have an unused diode_2 within 150 um. The nearest such diode's DIODE pin joins the net.

Distances are between cell origins. 3,016 register inputs and 480 nets met the rules. The choices were these:

.. list-table::
   :header-rows: 1

   * - Spare
     - Connection
     - Distance
   * - ``spare_axi_0_delay_0``
     - A from ``spare_axi_0_low`` to ``u_axi._0514_``, X to the new net ``spare_axi_0_delay_0_out`` with ``u_axi.map_search_length[13]$_DFFE_PP_`` D
     - 2.7 um from the register
   * - ``spare_cover_10_diode_0``
     - DIODE to ``net8963`` (1,048 um, from the buffer ``load_slew8963`` to the SCE pins of three spare flops)
     - 18.1 um from a sink

Results
-------

The four changed nets (``u_axi._0514_``, ``spare_axi_0_delay_0_out``, ``spare_axi_0_low`` and ``net8963``) were routed in the scratch session, which held the other 40,857 nets with their 694,625 shapes. From the scratch summary, the splice report and the read-back::

    router violations: 0
    antenna violations: 0
    opens: 0
    cells added: 0
    PASS  other nets byte-identical to the patched DEF: 40857 of 40857
    PASS  changed nets' 115 wires and vias on met1 to met3, mcon, via and via2
    PASS  li1, via3, met4, via4 and met5 in NETS as in the start database: 28344 shapes, 0 lost, 0 gained
    splice check: PASS (0 failed)

COMPONENTS, PINS, SPECIALNETS and BLOCKAGES were equal to revision C's, and the read-back of the whole spliced layout found 0 rule violations, 0 opens and 0 antenna violations. The scratch session took 10.1 s and 866 MB, the splice 26.6 s and 672 MB, the read-back 2.2 s and 362 MB.

The changed nets' wire by layer in um (vias as counts), from ``route/lengths.txt``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Revision C
     - After
   * - met1
     - 597.47
     - 21.64
   * - met2
     - 484.52
     - 494.21
   * - met3
     - 20.68
     - 600.89
   * - all wire
     - 1,102.67
     - 1,116.74
   * - mcon, via, via2
     - 16, 16, 6
     - 18, 17, 15

Nearly all of it is ``net8963``, whose 587 um on met1 went to met3 (585.71 um), as the long met1 runs did in run 015. The new delay net has 2.85 um on met1 and 1.70 um on met2.

Hold at the register
--------------------

``flow/spare_timing.tcl`` reads the DEF into OpenROAD with the kit's LEFs, the ff_n40C_1v95 Liberty and the SRAM views of ``build/eco/revc/views``, extracts it with the kit's min RC rules, reads the functional constraints with propagated clocks and reports the worst hold path into the register's D. The rule requires the gain in slack to lie within 20% of the delay cell's delay on the after path.

.. list-table::
   :header-rows: 1

   * - Figure at ff_n40C_1v95
     - Revision C
     - After
   * - hold slack at ``u_axi.map_search_length[13]$_DFFE_PP_/D``
     - 0.288 ns
     - 0.637 ns
   * - data arrival
     - 1.714 ns
     - 2.065 ns
   * - library hold time
     - -0.041 ns
     - -0.039 ns

The path is the register's own feedback through ``_1244_`` and ``u_axi._1186_``. The delay cell adds 0.351 ns, and the slack grew by 0.349 ns, because the register's hold time is 2 ps larger with the sharper slew at D (0.032 ns against 0.055 ns).

These figures were taken without wire loads. The step extracted the layout but did not read the parasitics back into the timer, which the run record Checks of the spare rehearsal found and fixed. With them, the same register's hold slack is 0.330 ns before and 0.696 ns after.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - the spliced DEF with the wiring of ``spare_axi_0_delay_0_out`` taken out, so that the delay cell's output reaches the register by no metal
     - ``Open spare_axi_0_delay_0_out li1 (746.445, 123.6)`` and ``opens: 1`` in the read-back, where the rule requires ``opens: 0``

Not checked
-----------

- A diode joined to a net whose wiring reaches met4 was not tried. Such a net is routed again below met4, and the splice check against the start database would have to fail on the lost shapes, as in run 015, but that was not run here.
- Only the chosen register's hold was timed. Setup at the register, the slack of the rest of the design and the slew on ``net8963`` with the diode were not reported, and the diode's own effect on any antenna was not measured because none was found before or after.
- The change is in the DEF alone. No netlist was written or proved equivalent, and the layout was checked by the router's rule and wiring checks, not by sign-off's DRC and LVS.
- The run was made once, so the spliced DEF was not compared with a second run's.
