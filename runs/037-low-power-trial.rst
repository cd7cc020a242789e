037 Low-power derivative: measurement and the first trial with one SRAM port gated
===================================================================================

The derivative's goal is revision C's power less 15%, 54.3 mW of Liberty power on the sustained workload at ss. Before the RTL was changed further, revision C's power was summed by unit and class, each SRAM port's busy cycles were counted, and one port was gated in a layout of its own to see that sign-off's power follows the activity of a gated clock pin.

Revision C's power
------------------

``make power-units POWER_SIGNOFF=<release 1.3.2 build>/signoff/ranging_detector_revc`` sums sign-off's power of each instance from run 036 (commit 05ee45f): 63.94 mW, against sign-off's power_mw of 114.936 less the 51 mW that the IR analysis adds.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Class
     - mW
   * - SRAM ports (18)
     - 38.76
   * - logic
     - 9.72
   * - registers
     - 8.13
   * - clock network
     - 7.32

The SRAM views attach internal power only to ``clk0`` and ``clk1``, 13.8 pJ a transition on the 512x32 and 9.39 pJ on the 1024x8, with no chip select condition. Each 512x32 port draws 2.26 to 2.29 mW, the preamble memory's ports 0.77 mW (``s_axi_aclk``) and 1.55 mW. By unit, the clock network takes 7.32 mW (leaf trees below the taps 3.41, gated trees 2.65, H-tree 0.73), the engines 3.06 and 3.04 mW, the back end 2.26 mW (1.56 of it the report link's head registers), and the cells that the layout added 6.59 mW (timing repair buffers 4.82).

Busy cycles
-----------

``make port-busy`` counts each port's clock edges and busy edges on revision C's RTL with the sustained workload (six zones, 49,418 cycles). The sum banks' ports are busy in 6.5% (port 0) and 8.6% (port 1) of their edges, the profile banks' in 62.2%, and the preamble memory's in 3.1% (port 0, 768 writes) and 25.9% (port 1). All ports together are busy at 289,054 of 864,815 edges. Each port's busy share equals one less the duty of its chip select in sign-off's gate-level activity, to two decimals. With every idle edge removed, the SRAM ports would save 25.5 mW.

The first trial
---------------

The trial's RTL is the derivative's with every gate held open but sum bank 0's read port's (``make low-power-trial-rtl``: copies of the 512x32 wrapper with their gate enables tied high, and sum bank 0's with only its write gate tied high). It passes the twelve runs of the testbench. Its layout was made with revision A's settings and the first form of the derivative's clock structure, from the working tree before commit 42e8a08, and ``signoff run signoff/ranging_detector_low_power.toml --only power -D build=build/low_power_trial`` judged it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Revision C (run 036)
     - Trial
   * - ``u_sum_bank0.u_macro/clk1`` transitions per second
     - 1.638 × 10^8
     - 1.403 × 10^7
   * - its duty
     - 0.500
     - 0.043
   * - ``u_sum_bank0.u_macro`` internal power
     - 4.525 mW
     - 2.456 mW
   * - power_mw
     - 114.936
     - 112.58

The gated pin carries 8.6% of the clock's transitions, which is port 1's busy share, and the macro's internal power falls by 2.07 mW, 0.914 × 2.26 mW. Sign-off's power therefore takes a gated clock pin's activity from the workload, and the saving follows the busy cycles. The rest of the drop (0.29 mW) lies in the cells, whose layout differs from revision C's.

Found on the way
----------------

Before the trial, the first RTL stopped each write port's clock right after a write, and every run of the testbench failed. The memory model registers its control inputs at each edge of a port's clock, so with the clock stopped it held the last write, and a later read of that word on the other port was taken for a collision and returned unknown data. Each write port now also takes the edge after each write (specification, Low-power derivative), and the trial's RTL has that.

The trial's first layout hung the SRAM gates on the root, where they came 1.7 to 3.3 ns before the latest group and took 16 to 31 delay cells each, and its global route overflowed by a track beside sum bank 1's gate. Hung on the taps they came 0.1 to 0.47 ns late at placement. The layout that sign-off judged hung them one level above the taps. Run 038 takes the clock structure from there.
