035 Faster grade: cases for its mutants, and the cause of its retimed entry
===========================================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic from the grade's RTL. With revision C's cases it caught 25 of 30 (run 032), one short of the 85% bar, and the item stood in the pending list. The testbench stays as locked. The grade now has a case folder of its own, ``tests/cases/fast``: revision C's eleven cases with every record and report kept, and one zone added after the last record of ``early``, ``fullscale`` and ``kinds`` (testbench notes, Faster grade). ``make cases-check`` regenerates the folder and holds it against revision C's, and that comparison fails on a copy with one subcarrier changed.

Survivors
---------

Each survivor was followed to the ports from its RTL. For the three that a case can reach, the model got a matching fault, and the generator rejects a zone whose reports and reads do not change under it (except for 27, whose fault lies in the carry-save form that the model does not hold). ``make fast-survivors`` then runs each zone's case on a copy of the grade's RTL in which only the mutated instance changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - #
     - Mutant
     - Zone or reason
   * - 16
     - the tail window's wrap hit with ``~reach[4]`` held high (list entries 4 to 7)
     - ``early``: wrap set, window 4, four strong arrivals and a weak one at bin 1,012 (entry 4), then an arrival at bin 8, 17 bins away across the wrap. Fails at report 58 of 59, cycle 106,480.
   * - 27
     - bit 0 of the top block's sum with a carry in, engine 1's real part, held low
     - ``fullscale``: half B's sums at (31,767, 1,000) and (−31,767, 0) on eleven first-stage pairs whose twiddle lies near −1 (bins 428 to 460). The carry-save sum then carries into the top block and the mutant saturates the rotated result. Fails at report 16 of 23, cycle 50,785.
   * - 96
     - the addend select's ``state == MEAN`` inverted (control draw)
     - ``kinds``: threshold factor 769 with 256 noise bins and four arrivals near 3.5 times the noise mean. The mutant adds the noise sum for bit 0 in place of the mean. Fails at report 10 of 11, cycle 30,948.
   * - 8
     - the estimator's read request held high in ``prof_rd_en``
     - Reachable only by a check that the locked bench does not make. The profile banks are read in every cycle, but the address and each unit's capture cycles are those of the unmutated design, so no report, read or interrupt can differ. Its proof found a difference in frame 1, which is where the registered request reaches the profile macros' read enable pins. The probe rules fail in cycle 3 of every run: ``profile banks 0 and 2 are read with no power pass or estimator running``.
   * - 18
     - engine 0's clock gate enable held high
     - Reachable only by a check of the gate. The engine's state registers have their own load enables and its bank writes follow its registered write enable, which stays low while it idles, so the extra edges change only the idle address and data at the macro pins. Its proof found a difference in frame 0, at the gate cell's enable. The probe rules fail in cycle 5: ``engine 0's clock gate is open in cycle 3, where no transform runs``.
   * - 17
     - the head window's near-below term (list entries 0 to 3) held low
     - Unreachable from the ports. A listed bin is a bin that the search has already passed, and it only moves to a later one, so a tested bin lies below a listed bin of its own or the next block only after the search has wrapped back to that block. The search is clipped to 1,023 − W bins, which puts its last bin at least W + 2 below its first, out of the window. A count in the model over the grade's eleven cases found none of 4,620 bins over threshold below a head entry within the window.

The proofs' logs give only the frame in which the miter fired, not its output. The outputs named for 8 and 18 are the only ones that their mutations reach in that frame, from a reading of ``back_end.sv``, ``bank_ports.sv`` and ``transform_engine.sv``. ``make fast-survivors-probed`` shows the two probe failures, and ``make fast-survivors`` the three zones failing:

::

    mutant 16, case early with the zone (must fail):
        BENCH FAIL cycle 106480: report 58 of 59 differs
    mutant 16, case early of revision C (must pass):
    +case=early +cases=tests/cases/revc                          pass
    mutant 27, case fullscale with the zone (must fail):
        BENCH FAIL cycle 50785: report 16 of 23 differs
    mutant 96, case kinds with the zone (must fail):
        BENCH FAIL cycle 30948: report 10 of 11 differs

Sign-off's mutant check on the grade at commit 9665a14 (``--only mutants``, without the release bars, 107 s):

::

    FAIL  mutants      2 of 3 items passed, 107 s
            fail pending/*: nothing fails under the pending row ranging_detector_fast:mutants: remove the row
            note: survivor 8 (all): ... u_back.estimator_rd_en stuck at 1 in 'pass_rd_en | estimator_rd_en'
            note: survivor 17 (all): ... 'same_block[i] & ~offset_below[i][4]' stuck at 0 ...
            note: survivor 18 (all): ... u_engine0_gate.enable stuck at 1 at pin GATE of u_engine0_gate.u_cell

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C's cases (run 032)
     - The grade's cases
   * - mutants caught, all draw
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - mutants caught, control draw
     - 19 of 20
     - 20 of 20
   * - the grade's twelve runs, CPU time in the simulator with the probe rules
     - 5.0 s
     - 5.2 s

The pending row was then removed. The twelve runs keep their plusargs but for the case folder, so sign-off names them ``case=kinds,cases=fast`` where it named them ``case=kinds,cases=revc``. Every run passes on the grade's RTL, with and without the probe rules, and the report latency stays at 6,438 cycles. Revisions A, B and C and the compact derivative read their own folders, which did not change.

The retimed entry
-----------------

The grade's configuration listed both engines' ``u_product.high_blocks`` under ``[[retimed]]``, saying that the RTL reading had no register for bit 1 of the last high product block. That was wrong. A reading of the whole RTL with sign-off's own script has a register for every bit of the block, bit [1][4][1] included (flat bit 1, loaded from ``high_block[1]``). Random and extreme inputs on ``twiddle_product`` alone (200,000 cycles) found the bit neither constant nor equal or opposite to any other register, and survivor 27 holds another bit low ([0][4][5], the real part's sum with a carry in).

The cause lies one register back. Three registers of the imaginary part's partial sums, ``partial[1][0][32]``, ``partial[1][0][33]`` and ``partial[1][1][33]``, are zero by construction. The RTL reading folds them to constants, and synthesis keeps them as registers with their inputs tied low, as its register policy asks. A miter of the flop's input cone in the final netlist against ``high_block[1]`` in the RTL reading fails with every register free and is proved once those three read 0. In the run 033 build, the rtl check left this block unpaired in engine 0 (``only in the final netlist: u_engine0.u_product.high_blocks[1][4][1]``), and in run 032 the check found 64 write data registers different, starting with engine 1's.

The sign-off configuration offers two keys for the rtl check. ``[[inserted]]`` is for inputs and outputs that the RTL lacks, and ``[[retimed]]`` rests what listed registers feed on the random runs. The entry keeps the second key, with the cause above as its reason. It still leaves the write data registers that the block feeds (32 in the run 033 build) on sign-off's 64 random runs of 20,000 cycles, and ``make fast-equiv`` proves the placed netlist equal to the RTL. Three small modules (a register of a three-dimensional array, the same with a tied register in the cone, and ``twiddle_product`` alone with every register kept) passed sign-off's rtl check, so no tool item is listed. Those modules are not kept in the project. Removing the three tied registers from the RTL, which would let the block pair, was not tried, because the bit under the entry is neither constant nor a duplicate and the grade's RTL stays as released.

Not run: the grade's whole sign-off on the new cases, which the next release run makes.
