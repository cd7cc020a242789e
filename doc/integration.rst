Integration notes
=================

The chip carries two copies of ``ranging_detector``, one per OFDMA channel. Each copy is a flat hard block with its nine SRAM macros inside, and the copies share nothing but their clocks and the register bus.

Clocks
------

``clk`` (81.92 MHz) and ``s_axi_aclk`` (40.96 MHz) must come from the chip's clock generator with ``s_axi_aclk`` rising on every other rising edge of ``clk``. The block times paths between them as a synchronous pair, so the chip's clock trees must keep the two roots aligned within the block's skew budget, and the block's own trees are balanced against each other. Both clocks run at 40 ns in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - core clock
     - 12.207 ns, setup uncertainty 0.37 ns, hold 50 ps
   * - register clock
     - 24.414 ns, same uncertainties
   * - scan shift
     - 40 ns on both clocks
   * - input drivers assumed
     - sky130_fd_sc_hd__buf_4 on every input
   * - output load assumed
     - 10 fF on every output

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the chip's timing of a port path adds the block's budget to its own.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block (func)
   * - ``dm_*``
     - clk
     - input 4.9 ns; the demapper sits next to the west edge
   * - ``mac_*``
     - clk
     - input and output 6.1 ns; the MAC is across the die
   * - ``s_axi_*``, ``irq``
     - s_axi_aclk
     - input and output 11 ns
   * - all ports in scan shift
     - both
     - 16 ns
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - asynchronous; each enters a two-stage synchronizer

Resets
------

Each reset may be asserted and released at any time and must stay low for at least four cycles of its own clock with that clock running. Both are synchronized in assertion and release inside the block. Their effects are in the interface page.

Scan
----

``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` selects shift in every scan flip-flop and opens every unit clock gate. Chains 0 to 3 run on ``clk`` and chain 4 on ``s_axi_aclk``, from ``scan_in[n]`` to ``scan_out[n]``. The chip's test controller must hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.

Physical
--------

Pins of the demapper stream are on the west edge, and those of the MAC link, the register bus, the interrupt, scan, clocks and resets on the south edge, so the block should sit with its west edge toward the demapper and its south edge toward the MAC and the register bus. The north-east corner of the block, about 6% of its outline, is kept free of cells and of routing on met1 to met5 for the chip's sample-clock PLL. Signals inside the block use met1 to met4. Supplies VDD and VSS are block pins on met5 at the west and east edges only, where the chip's met5 grid must join them. The block's static drop budget is 3% per rail at the typical corner with the workload's power; the chip's own drop adds to it.

Hand-off views
--------------

The GDS, LEF abstract, gate netlist, Liberty timing model and SPEF of each revision are built by ``make`` from the repository. They are not yet released.
