Integration notes
=================

The chip carries two copies of ``ranging_detector``, one per OFDMA channel. Each copy is a flat hard block in sky130hd with its nine SRAM macros inside, and the copies share nothing but their clock generator and the register bus. Revisions A, B and C have the same outline, pins and grid, and the same clock tree but for the one register that revision B adds, so a chip can take any of them without a change to its floorplan. The compact derivative has revision C's function in an outline and pin positions of its own. The faster grade has revision C's function at 102.4 MHz in revision A's outline, pins and grid, so it takes revision A's place in a floorplan.

Outline and pins
----------------

The outline of revisions A, B and C is 2,305.98 by 2,728.16 um, as derived in the specification's Floorplan section, and the abstract takes its size from the routed layout. The block sits with its west edge toward the demapper and its south edge toward the MAC and the register bus.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Pins
     - Edge
     - Layer
     - Clock
   * - ``dm_*``
     - west
     - met3
     - ``clk``
   * - ``mac_*``
     - south
     - met2
     - ``clk``
   * - ``s_axi_*``, ``irq``
     - south
     - met2
     - ``s_axi_aclk``
   * - ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``
     - south
     - met2
     -
   * - ``scan_en``, ``scan_mode``
     - south
     - met2
     -
   * - ``scan_in``, ``scan_out``
     - south
     - met2
     - ``clk`` (chains 0 to 3), ``s_axi_aclk`` (chain 4)
   * - ``VDD``, ``VSS``
     - west and east
     - met5
     -

The ``dm_`` pins stand at the channel between the preamble memory and S0. Signals inside the block use met1 to met4, and met5 carries the block's own power straps, so the chip can route nothing across the block.

The north-east corner, about 6% of the outline, is kept free of cells and of routing on met1 to met5 for the chip's sample-clock PLL. The abstract obstructs it on met1 to met5 up to the block's north and east edges.

Clocks
------

``clk`` (81.92 MHz) and ``s_axi_aclk`` (40.96 MHz) must come from the chip's one clock generator, with ``s_axi_aclk`` rising on every other rising edge of ``clk``. The block times the paths between them as a synchronous pair, with both clocks taken at its ports at the same instant, so any offset between the two at the block's ports comes off the slack of the paths between the domains. The block's own trees are balanced against each other. Both clocks run at 40 ns in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - core clock
     - 12.207 ns, setup uncertainty 0.37 ns, hold uncertainty 50 ps
   * - register clock
     - 24.414 ns, same uncertainties
   * - scan shift
     - 40 ns on both clocks
   * - input drivers assumed
     - sky130_fd_sc_hd__buf_4 on every input
   * - output load assumed
     - 10 fF on every output
   * - on-chip variation
     - 5% on cells and wires, 10% on the SRAMs, early and late

The ``clk`` tree starts at a buffer beside the port on the south edge, runs north to a root at the centre of the core, and from there feeds the five unit clock gates and an H-tree of eight taps (specification, Clock structure). ``s_axi_aclk``'s tree serves the register block at the south centre and is delayed at its root to match ``clk``'s mean arrival. At ss, ``clk``'s mean insertion delay is 4.52 ns with a spread of 0.58 ns in revision A's layout (run 041), and ``s_axi_aclk``'s is 4.71 ns. The timing models carry the insertion delays at every corner.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the chip's timing of a port path adds the block's budget to its own. The timing models carry the block's clock insertion delays.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block (func)
   * - ``dm_*``
     - ``clk``
     - input 4.9 ns
   * - ``mac_*``
     - ``clk``
     - input and output 6.1 ns
   * - ``s_axi_*``, ``irq``
     - ``s_axi_aclk``
     - input and output 11 ns
   * - all ports in scan shift
     - both
     - 16 ns
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - asynchronous, each entering a two-stage synchronizer

Resets
------

Each reset is active low, may be asserted and released at any time, and is synchronized in assertion and release inside the block. It must stay low for at least the length below with its clock running. Their effects are given in the interface page's Resets section.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``s_axi_aresetn`` alone
     - 4 ``s_axi_aclk`` cycles
   * - both together
     - 4 ``s_axi_aclk`` cycles

Modes and scan
--------------

The block has two modes, ``func`` with ``scan_en`` and ``scan_mode`` at 0, and ``shift`` with both at 1. The chip's test controller must hold both at 0 in functional operation. Every flip-flop is a scan flip-flop on one of five chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 run on ``clk`` and chain 4 on ``s_axi_aclk``. ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` selects shift in every scan flip-flop and opens every unit clock gate. In revision A, chains 0 to 3 hold 1,188, 1,188, 1,188 and 1,189 flip-flops and chain 4 holds 285, spare flops included. Revision B's one added register lengthens chain 4 to 286, and revision C keeps revision B's chains.

Power
-----

The block is fed only at its met5 pins on the west and east edges. Each pin is the end of a horizontal met5 strap of the block's grid, 1.6 um wide and 4 um deep, and the straps of each supply repeat every 27.2 um. The east edge has no pins beside the keep-out. The chip's met5 grid must join every pin on both edges, because the block's drop analysis takes each pin as a source.

The requirements hold the static drop to 3% per rail over the chip, and the drops of the chip's grid and of the block's add. The block's own drop, from its pins to its cells and macros, is taken at ss_100C_1v60 with the workload's power and 6 mW for each 512x32 SRAM and 3 mW for the 1024x8 on top of the SRAMs' own Liberty power, which counts each SRAM's power twice and makes the figure conservative. These come to 51 mW, against 38.8 mW of Liberty power for the SRAMs. Of revision A's 114.9 mW, the standard cells take 17.8 mW (8.1 mW sequential, 9.7 mW combinational), the clock network 7.3 mW and the SRAMs 89.8 mW, and revisions B and C differ by less than 0.1 mW. The block's own drop is 0.158% (2.52 mV) in each revision (run 020), so the chip's grid may take up to 2.8% per rail up to the block's pins.

Metal fill and density
----------------------

The block's rows are filled with decap and filler cells, but its layout holds no metal fill, and the sign-off's density rules were not run on it. Fill and density over the block's area, the SRAMs included, are left to the chip's fill and checks. The keep-out is empty of metal in the block's layout.

Revisions
---------

Revision B adds the wrap of the collision window (specification, Revision B), and revision C the collision interrupt (specification, Revision C). Software tells them apart by writing 1 to ``CTRL.WRAP`` and to ``IRQ_ENABLE[4]`` and reading both back (interface page, Registers).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Revision
     - ``CTRL.WRAP`` reads
     - ``IRQ_ENABLE[4]`` reads
     - Made by
   * - A
     - 0
     - 0
     - the layout flow from the frozen RTL
   * - B
     - as written
     - 0
     - an ECO on revision A's routed database (cells added)
   * - C
     - as written
     - as written
     - a metal-only change on revision B's routed database

The write to ``CTRL`` should keep ``CTRL.ENABLE`` as wanted, and software should then write ``WRAP`` to the value that it means to use, since it takes effect at the next zone start. ``IRQ_ENABLE[4]`` should be written back to 0 after the test unless the collision interrupt is wanted.

Compact derivative
------------------

The compact derivative, ``ranging_detector_compact``, is revision C's RTL laid out anew in a smaller outline (specification, Compact derivative). It has revision C's ports, registers, clocks, modes, port budgets and behaviour, and only its outline, pin positions and timing views differ from revision C's. Its outline is 2,134.40 by 2,418.08 um (5,161,150 um²), with the west edge toward the demapper and the south edge toward the MAC and the register bus, as for the revisions. The pins keep the revisions' edges and layers. Positions are pin centres from the die's south-west corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 30 20

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Clock
   * - ``dm_*`` (38 pins)
     - west
     - met3
     - y 654.50 to 704.82
     - ``clk``
   * - ``s_axi_*`` (108 pins)
     - south
     - met2
     - x 735.31 to 1,099.63, and ``s_axi_wdata[31]`` at 1,371.95
     - ``s_axi_aclk``
   * - ``irq``
     - south
     - met2
     - x 734.39
     - ``s_axi_aclk``
   * - ``rst_n``
     - south
     - met2
     - x 762.91
     -
   * - ``s_axi_aclk``
     - south
     - met2
     - x 832.83
     -
   * - ``s_axi_aresetn``
     - south
     - met2
     - x 772.11
     -
   * - ``clk``
     - south
     - met2
     - x 1,112.51
     -
   * - ``mac_*`` (66 pins)
     - south
     - met2
     - x 1,284.55 to 1,392.19
     - ``clk``
   * - ``scan_*`` (12 pins)
     - south
     - met2
     - x 767.51 to 1,378.39
     - as in Outline and pins
   * - ``VDD``, ``VSS``
     - west and east
     - met5
     - as under Power
     -

The ``dm_`` pins stand at the channel between S0 and S1. The keep-out is 752.10 by 421.60 um, 6.14% of the outline, from x 1,382.30 um to the east edge and from y 1,996.48 um to the north edge. It is kept free of cells and of routing on met1 to met5, and the abstract obstructs it on met1 to met5 up to the block's north and east edges, as for the revisions. The layout holds 40 spare clusters of its own, as revision A's (Spare cells and metal-only changes).

Software reads the derivative as revision C, because ``CTRL.WRAP`` and ``IRQ_ENABLE[4]`` both read back as written. It has no register of its own that differs, so its registers cannot tell it from revision C. Where software must know which block it drives, it takes that from the block's identity on the chip, not from the registers.

``make views`` writes the derivative's views in ``build/views/compact`` from its routed database in ``build/compact`` (``make compact-route``), and ``make views-check`` reads its timing models and its other views back as it does the revisions'. The views keep the block's name, ``ranging_detector``, so a chip takes the derivative by using the views from ``build/views/compact``. Release 1.5 (run 041) built them and read them back, with a largest model difference of 9.6 ps.

Faster speed grade
------------------

The faster grade, ``ranging_detector_fast``, has revision C's function with ``clk`` at 102.4 MHz and ``s_axi_aclk`` at 51.2 MHz (specification, Faster speed grade). It is a drop-in for revision A: its die, keep-out, pins (every layer and position), grid and met5 feed points are revision A's, so a chip floorplan made for revisions A to C takes the grade without change. Its clocks must come from the chip's one generator with ``s_axi_aclk`` rising on every other rising edge of ``clk``, as for the revisions, and scan shift stays at 40 ns on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - core clock
     - 9.765 ns (the constraints' period), setup uncertainty 0.37 ns, hold uncertainty 50 ps
   * - register clock
     - 19.530 ns, exactly twice the core clock's, within the specification's 19.531 ns
   * - port budgets outside the block
     - as under Port budgets, in ns, which leaves 4.495 ns inside the block for ``dm_*``, 3.295 ns for ``mac_*`` and 8.160 ns for ``s_axi_*`` and ``irq``
   * - resets, modes, scan
     - as for the revisions; five chains of 1,700, 1,701, 1,701, 1,701 and 288 flip-flops, spare flops included

Software reads the grade as revision C, because its registers, their reset values and the interrupt are revision C's, and nothing in the registers tells the two apart. Only the report timing within the 7,200-cycle budget differs (interface page, Faster speed grade).

The chip's grid carries more current into the grade than into revision A, because the SRAMs' power scales with the clock (7.5 mW for each 512x32 and 3.75 mW for the 1024x8 in the drop analysis) and the cells switch 25% more often. The block's own drop stays well within the limit, and the chip's share of the drop must be set for the currents below, which ``make fast-feed-current`` takes from the sign-off's static IR analysis at ss_100C_1v60 (the current in the first met5 segment from each feed point, summed by edge).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration (run)
     - Power at ss
     - Block's own drop
     - West edge, VDD / VSS
     - East edge, VDD / VSS
   * - revision A (run 029)
     - 114.9 mW
     - 0.158%
     - 38.98 / 39.50 mA
     - 32.85 / 32.33 mA
   * - faster grade (runs 033 and 036)
     - 148.5 mW
     - 0.217%
     - 50.47 / 51.19 mA
     - 42.36 / 41.65 mA

``make views`` writes the grade's views in ``build/views/fast`` from its routed database in ``build/fast`` (``make fast-route``), with the grade's constraints, and ``make views-check`` reads them back as the revisions'. The views keep the block's name, ``ranging_detector``, so a chip takes the grade by using the views from ``build/views/fast``. Its timing models hold the grade's clock periods and are valid only at them.

Low-power derivative
--------------------

The low-power derivative, ``ranging_detector_low_power``, has revision C's function at revision A's clocks with each SRAM port's clock gated in its idle cycles (specification, Low-power derivative). It is a drop-in for revision A: its die, keep-out, pins (every layer and position), grid, met5 feed points and forty spare clusters are revision A's, and its clocks, port budgets, resets, modes and scan are as for the revisions, with five chains of 1,195, 1,196, 1,195, 1,196 and 290 flip-flops. Software reads it as revision C, because its registers, their reset values, the interrupt and the report timing are revision C's.

A chip balanced its clocks against revision A's insertion delay, so the derivative's mean insertion at its registers and SRAM clock pins is meant to stay within 0.3 ns of revision A's at both the slow and the fast corner. The figures come from the project's clock report on each routed layout (``make -f flow/Makefile clocks`` and the derivative's flow), on run 041's build.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Revision A (run 041)
     - Derivative (run 041)
     - Difference
     - Limit
   * - ``clk``, ss_100C_1v60
     - 4.523 ns
     - 4.407 ns
     - -0.116 ns
     - ±0.3 ns
   * - ``s_axi_aclk``, ss_100C_1v60
     - 4.711 ns
     - 4.774 ns
     - +0.063 ns
     - ±0.3 ns
   * - ``clk``, ff_n40C_1v95
     - 1.629 ns
     - 1.582 ns
     - -0.047 ns
     - ±0.3 ns
   * - ``s_axi_aclk``, ff_n40C_1v95
     - 1.684 ns
     - 1.706 ns
     - +0.022 ns
     - ±0.3 ns

Its power on the sustained workload at ss, from sign-off's power of each instance summed by class (``make power-units``), is a third lower than revision C's. The SRAM figures rest on views that are characterized at the typical corner only and charge a deselected clock edge as much as an access, so the SRAM share is an estimate, given apart from the standard cells' and the clock network's. The drop analysis adds 6 mW for each 512x32 and 3 mW for the 1024x8 on top, as for every configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Revision C (run 042)
     - Derivative (run 041)
   * - SRAM ports (estimate)
     - 38.77 mW
     - 13.72 mW
   * - registers
     - 8.19 mW
     - 8.25 mW
   * - logic
     - 8.79 mW
     - 9.23 mW
   * - clock network
     - 6.53 mW
     - 6.90 mW
   * - Liberty power
     - 62.29 mW
     - 38.10 mW
   * - sign-off's power, with the drop analysis's 51 mW
     - 113.29 mW
     - 89.10 mW

The derivative draws less current from the chip's grid than revision A does. ``make low-power-feed-current`` takes each feed side's current from its sign-off's static IR analysis at ss_100C_1v60:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration (run)
     - Power at ss
     - Block's own drop
     - West edge, VDD / VSS
     - East edge, VDD / VSS
   * - revision A (run 041)
     - 113.1 mW
     - 0.158%
     - 38.35 / 38.88 mA
     - 32.32 / 31.79 mA
   * - low-power derivative (run 041)
     - 89.1 mW
     - 0.135%
     - 30.25 / 30.67 mA
     - 25.44 / 25.02 mA

``make views`` writes the derivative's views in ``build/views/low_power`` from its routed database in ``build/low_power`` (``make low-power-route``), with revision A's constraints, and ``make views-check`` reads them back as the revisions'. The views keep the block's name, ``ranging_detector``, so a chip takes the derivative by using the views from ``build/views/low_power``.

Spare cells and metal-only changes
----------------------------------

From release 1.1 on, revision A's layout holds 40 clusters of spare cells (specification, Spare cells), revision B inherits them and revision C's own layout holds them too. Each cluster has one sky130_fd_sc_hd__sdfxtp_1 flop, two each of nand2_1, nor2_1 and inv_1, one each of and2_1, or2_1, xor2_1, mux2_1, a21oi_1, o21ai_1, buf_4 and dlygate4sd3_1, one diode_2 and its own conb_1 tie cell. The instances are named ``spare_<region>_<n>_<kind>_<k>`` with the regions ``tracker`` (8 clusters), ``axi`` (6, flops on ``s_axi_aclk``), ``estimator`` (2), ``report`` (2), ``channel`` (10, one for each face where a bank's read data leaves) and ``cover`` (12). Every register of the design is within 300 um of a cluster. Unused gates have their inputs on their cluster's tie nets (``spare_<region>_<n>_low`` and ``_high``) and their outputs open. Unused flops have their data input tied low and their output on their scan chain only, and sit on the nearest ungated leaf of their domain's clock tree.

A metal-only change is described cell by cell (``eco/revc.eco`` for revision C, with the functions that it taps in ``eco/revc_targets.txt``). ``scripts/eco_match.py`` finds the nets of the routed start that compute each tapped function and keeps only those that equal it over every value of the registers and ports that either reads, ``scripts/spare_plan.py`` takes the nearest unused spare of each kind and writes the start's DEF with the new connections, and the changed nets alone are routed on met1 to met3 with every other net held as fixed wiring, then spliced back (``tools/metal_route.mk``). A tapped net whose wiring reaches met4 is refused, since routing it again would change a held layer. The result is proved equivalent to the patched RTL, compared mask by mask with the start's GDS, and signed off with a frozen table that holds the base layers, li1, via3, met4, via4 and met5.

``tools/metal_route.mk`` takes the patched DEF, which carries the change's connectivity, and a list of the changed nets, one a line and spelled as in the DEF. These nets may have no wiring or stale wiring. The spliced layout is ``ranging_detector.def`` in the output folder, with the splice check in ``splice.txt`` and the changed nets' wire length by layer in ``lengths.txt``. Its other variables are given in the Tools page's Metal-only changes section. ``make metal-route-test`` tries the method on revision B's routed database (``build/eco/final``, or ``METAL_START`` and ``METAL_BUILD``), where 20 stripped nets and two rewired gate inputs are routed, spliced and read back, and runs the checks' bad inputs.

Revision C is laid out from its RTL since run 040, so every spare cell of revisions A, B and C is unused. The metal-only change above made revision C through release 1.4, with 33 spares and new met1, met2, met3, mcon, via and via2 masks (run 018), and runs as it stands at commit 2e39385. On the layouts of run 040, three of its tapped functions have no net on met1 to met3.

The delay cells and diodes, which revision C did not need, are rehearsed on revision C's layout by ``make spare-rehearsal``. It puts a spare delay cell in series with a register's data input and joins a spare diode to a long net, routes, splices and reads the layout back as above, and proves its netlist equivalent to revision C's. It starts from ``build/eco/revc/final``, or from ``SPARE_START`` and ``SPARE_BUILD``. At ff_n40C_1v95 the register's hold slack must grow by the delay cell's delay within 20%, the design's worst setup and hold slack may lose at most 10 ps, and the diode's net must stay within its max transition. A diode joined to a net whose wiring reaches met4 fails the splice check, because routing the net again loses its via3 and met4 shapes. This is one of five bad inputs on which the rehearsal must fail, with an open, two figures past their bounds and a register input on the wrong net. The rehearsal's own timing step runs at ff alone. Its figures are in the run record Checks of the spare rehearsal, and revision C is still the only real change that the spare placement has been tried against.

Hand-off views
--------------

``make views`` builds the views of the six configurations in ``build/views/reva``, ``revb``, ``revc``, ``compact``, ``fast`` and ``low_power`` from the routed databases, revision B's from the ECO and every other configuration's from its own layout flow, and rebuilds nothing of the layout. ``make release`` builds them from the release run's own layouts and reads them back. Each view is written again when its database changes. The README names the commit whose layouts the released views come from.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content and source
   * - ``ranging_detector.gds``
     - The layout, streamed from the routed DEF with the kit's cell and SRAM layouts, with the pin shapes copied to the drawing datatype so that the top's wires reach them.
   * - ``ranging_detector.lef``
     - Abstract with the pins, their antenna data, the supplies on met5 and the obstructions. Every layer that the block uses is closed over the whole block, but within 10 um of the outline the block's own shapes stand instead, so that the pins can be reached. Each pin is cut out of the obstructions on its own layer, with a clearance of that layer's least spacing across each of its edges (0.14 um on met2, 0.3 um on met3 and 1.6 um on met5). The cut-out can hold only the pin's own wire, because a block without spacing violations has no metal of another net that close to the pin. The keep-out is closed on met1 to met5. The abstract as written before the cut-outs is kept in ``raw/`` for the read-back.
   * - ``ranging_detector_<corner>.lib``
     - Timing model for functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own from the routed layout with that corner's extraction and the functional constraints without the input drivers.
   * - ``ranging_detector.v``, ``ranging_detector.pg.v``
     - The netlist without supplies, taps, decaps and filler cells, for timing and simulation, and the netlist with every cell and its supply connections (the SRAMs' ``vccd1`` and ``vssd1`` included) for LVS.
   * - ``ranging_detector.<corner>.spef``
     - Parasitics at each corner, extracted with the kit's sky130A RC rules (max at ss, nom at tt, min at ff).
   * - ``ranging_detector.func.sdc``, ``ranging_detector.shift.sdc``
     - The block's constraints for each mode with every value resolved, so that they stand without the sign-off command's helpers. The port budgets are input and output delays against the clock pin of the register whose arrival is nearest the mean, so these files time the flat netlist with its own parasitics, not the model.

The views rest on these and have these limits:

- Every path through an SRAM is timed with the SRAMs' typical-corner views at all three corners, derated by 10%, because the kit has no other. This holds for the models and for every slack in the README's table that passes through an SRAM.
- A model's input checks hold the block's derates. Its clock-to-output arcs do not, and take the chip's cell derate like any cell, which must be the block's 5% for the model to agree with the flat layout.
- A model gives each input pin its whole port net as one capacitance. A port net that runs far into the block therefore reads wrongly through the model (in release 1.0, ``dm_zone_end``'s net ran 690 um to a buffer that repair had put beside its register, and the ss model read its setup 37.5 ps pessimistic and its hold 33.6 ps optimistic). From release 1.1 on, every input whose loads lie more than 60 um from its pin gets a buffer beside the pin after legal placement, and every port reads back within the 25 ps bound at every corner (run 016). A chip that uses release 1.0's ss model should allow 34 ps more on ``dm_zone_end``'s hold.
- The models hold no power and no shift mode. The block's power is given under Power above.
- The abstract is a plain rectangle. It has no overlap shape for the keep-out, so a chip that places the PLL inside the block's outline must allow that overlap itself.
- The only top-level routes to the abstract are those of the read-back's scratch top, made with the project's router to the signal pins alone. The supply pins were not joined, and no chip's own router has been run. Without the cut-outs, where the block's own wires in the obstructions overlap 220 of the 229 signal pins, the same routes leave spacing violations against the obstructions at met2 pins (three, at the offsets of 10 um either way, in each revision's read-back).
- The constraints were written at the slow corner, where the register nearest the mean arrival was chosen. They name pins inside the block and serve only with its flat netlist.
- The GDS and the netlist with supplies are written but not read back.

Read-back
---------

``make views-check`` reads each view of the five configurations back once, and fails on a mismatch or on a check that cannot run. Each check is also run on a damaged copy and must fail there. The views of release 1.1's three revisions, made on a build of the release's layout-making files rather than in the release run, pass every check, with the largest timing model difference 9.6 ps at ss and the abstract routed from the scratch top without violation or open (run 020).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Read back
     - Passes where
   * - abstract
     - Read into a fresh database and compared with the block's DEF: outline, pin names and count, each pin's layers and edges, the supplies, no obstruction over a pin on its own layer, and the core and the keep-out closed on met1 to met5.
     - every item agrees
   * - abstract in a top route
     - The block is placed from its abstract in a scratch top die 78.2 um wider on every side, a whole number of every layer's pitch. Each signal pin gets a net from a top pin of the same shape on the facing die edge, moved along the edge by -30, -15, -10, -5, 5, 10, 15 and 30 um in turn, so that every route turns. Each of these tops is routed globally and in detail without timing, and the router's check, the router's count of opens and the wires of the routed DEF are read.
     - no violation and no open, and both pins of every net joined by wire
   * - timing models
     - The ports' worst slacks through each model against the flat layout at the same corner, under the same port constraints without budgets (input setup and hold, clock to output late and early).
     - every port within 25 ps
   * - constraints
     - The netlist timed at the slow corner with each written file alone, against the slack at every endpoint with the project's constraints and the sign-off helpers, and in functional mode against the flow's final figures.
     - every endpoint within 1 ps
