007 Function checks and the CI run
==================================

Sign-off's function group ran on the committed RTL and testbench (RTL of commit ba36710, testbench and cases of commit 952bea9), first with ``--only lock,design,bench,coverage,mutants`` and then inside the whole sign-off of run 006. The CI command then ran on a clean clone of commit af51f16 with an empty home folder.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 3.3 s of simulation; ``bench_report_latency`` 6,522 cycles (least 6,246, most 6,771 over the runs)
   * - coverage
     - lines 98.5% (1,326 of 1,346), branches 98.2% (723 of 736), no exclusion
   * - mutants
     - 27 of 30 caught over all modules, 19 of 20 in control logic
   * - gatesim
     - 24 of 24 runs pass on the synthesized and the final netlist, from random starts and from all ones

The first gatesim run failed in 22 of 24 runs from the all-ones start: the SRAM models stopped the run on a read and a write of one word in the same cycle, made by registers that the reset had not yet cleared. The models now return unknown read data on such a collision, as the macros do, and the testbench still fails when the correlator's forward of a write presented in the read's own cycle is removed (the ``tiny`` case, after its three-subcarrier zone was changed to send a half's symbols back to back).

Four mutants survive. None changes an output under any input, but none was proved so, because the proof cuts the SRAMs out and their outputs are then free:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - engine 0's clock gate enable stuck at 1
     - the engine's registers then see every clock edge, which only costs power
   * - engine 1's busy term inverted for its last pipeline stage
     - busy only opens the engine's clock gate
   * - the estimator's profile read request stuck at 1
     - the bank ports serve the transform first, so the extra reads go to idle ports and their data is not used
   * - bit 0 of the compressed power of a zero bin set to 1
     - a zero bin is never over the threshold and never stored, and bit 0 is not in the report's power field

CI
--

``bash .ci/run`` on a clean clone of commit af51f16, with ``CI=true`` and an empty ``HOME``, passed in 5 min 30 s (19 min of CPU): model checks 42 of 42, case regeneration equal, twelve runs of each revision, the cycle match on all ten cases, the function checks above without gatesim, the flow through legal placement, the equivalence proof of the stitched netlist, sign-off's early checks on the placed DEF and the floorplan check with its bad-input test.
