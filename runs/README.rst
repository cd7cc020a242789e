Runs
====

Each run has a record in this folder, named by its number and subject. ``runs.csv`` gives the main figures of every run, and ``signoff.csv`` holds the figures that sign-off's record check compares against.

Releases
--------

A release is one clean ``make release`` from a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Release
     - Commit
     - Run
     - Content and verdicts
   * - 1.0
     - a2b8922
     - 014
     - Revisions A and B on layouts without spare cells, both SIGNOFF PASS with the release bars.
   * - 1.1
     - 87a36df
     - 020
     - Spare cells in revision A's layout, and revision C as a metal-only change on them. Revisions A and B SIGNOFF PASS with the release bars, and revision C fails only its li1 tool item.
   * - 1.2
     - e44f27c
     - 029
     - Revision C with its frozen exception, and the compact derivative at 55% starting utilization. Revisions A, B and C and the derivative each SIGNOFF PASS with the release bars, every view read back on the same build, and every final DEF byte-identical to those of the earlier build on which runs 026 and 028 were made.
   * - 1.3
     - b17d894
     - 033
     - The faster grade at 102.4 MHz in revision A's outline, and the views built and read back by ``make release`` itself. Revisions A, B and C and the derivative each SIGNOFF PASS with the release bars, with release 1.2's figures. The faster grade is not signed off: its mutant check is in the pending list, because the testbench is locked for it, and its record check had no committed row in the release run.
   * - 1.3.1
     - 206f4d2
     - 034
     - Release 1.3's design with the faster grade's record row and unit benches. Revisions A, B and C and the derivative each SIGNOFF PASS with the release bars, and the faster grade fails only its pending mutant check. Every figure and every final DEF equals release 1.3's.
   * - 1.3.2
     - 05ee45f
     - 036
     - The faster grade's own cases, which bring its mutant check to 27 of 30, and the true cause of its retimed entry. All five configurations SIGNOFF PASS with the release bars, with release 1.3.1's figures, and every view read back in the same run.
   * - 1.4
     - 33b61cd
     - 039
     - The low-power derivative, revision C's function with each SRAM port's clock gated, at 37.71 mW of Liberty power against a goal of 54.3 mW. All six configurations SIGNOFF PASS with the release bars, and every view read back in the same run. The netlists and final DEFs of the other five equal release 1.3.2's.
   * - 1.5
     - 20bd62f
     - 041
     - The peak tracker's collided flag judged against the reported arrival (run 040), with every configuration laid out again, and the low-power derivative's insertion delay set against the new revision A. All six configurations SIGNOFF PASS with the release bars, and every view read back in the same run.

Release 1.1's run was made on a new machine. Every figure that it gave equals, to the last digit, the figures of runs 017 and 018 on the build of commit 728ccf3. Revision C has one open item, ``frozen:layer/li1``, listed in ``signoff/pending`` as a tool item. A run without the release bars gives SIGNOFF OPEN, and the release bars, which allow no open item, turn it into FAIL. Release 1.1 therefore holds two signed-off configurations and revision C's layout with its one open item.

The item was open because sign-off's frozen check counts each new mcon via (L1M1_PR) as a li1 change, since the via carries a li1 pad, while the plan holds li1 and lets mcon change. It was not a fault of the command, whose frozen table takes exceptions for such changes, and run 026 replaces the tool item with an exception taken from the change's own net list, with which revision C's whole sign-off passes. The pads lie inside the cells' li1 pins. The project's mask comparison (``scripts/mask_compare.py``, in ``make eco-revc-checks``) finds revision C's li1 mask equal to revision B's over the whole die, and it fails on a copy with one li1 rectangle added. Sign-off 1.6d gives the same 59 items.

After release 1.1
-----------------

The commits from release 1.1 to commit 5ee7c77 change only the reference model, the testbench and its cases, the documents, and a rehearsal of the spare delay cells and diodes on revision C's layout, with its checks and a sign-off of its own layout (runs 021 to 025). None of them changes a revision's layout. One lets revision C's database script write to another folder. Run again at commit 4430e08, that script gave revision C's database, netlist, DEF, cell counts and timing figures byte for byte as before, and a GDS that differs only in the timestamps of its 532 library and cell headers.

Run table
---------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - What it decided
   * - 011
     - the outline at 45% and the face channels' measured track use
   * - 012
     - the designed clock structure against the stock tree, and what the clock report's setup skew is
   * - 013
     - the ECO rehearsed and counted on the 45% database
   * - 014
     - release 1.0: one clean ``make release`` for revisions A and B
   * - 015
     - a metal-only change's nets routed on met1 to met3 with every other wire held
   * - 016
     - a buffer at each input pin whose loads lie far away, so that the timing models read back within bounds
   * - 017
     - spare cells in revision A's layout, revisions A and B signed off again and the ECO counted again
   * - 018
     - revision C on spare cells: the spares used, nets and wire, masks and timing
   * - 019
     - release 1.1's first clean run: revision A PASS with the release bars, revisions B and C not finished
   * - 020
     - release 1.1: one clean ``make release`` of the three revisions on a new machine, A and B PASS, C only the li1 tool item
   * - 021
     - revision B's wrap term caught on every tracker entry, with sign-off's function checks of B and C again
   * - 022
     - a spare delay cell and a spare diode used in a metal-only rehearsal on revision C's layout
   * - 023
     - the rehearsal's checks: a diode on a met4 net refused, the result proved equivalent, the whole design timed with wire loads, a second run byte-identical
   * - 024
     - sign-off's function checks of revision C on the grown ``collided`` case
   * - 025
     - sign-off of the spare rehearsal's layout: OPEN on revision C's li1 tool item alone, with DRC, LVS and antennas clean (the configuration was removed after run 026, since the layout never ships)
   * - 026
     - revision C's frozen exception from the change's net list, and its whole sign-off: PASS
   * - 027
     - the compact derivative's three arrangements, judged at placement and global route
   * - 028
     - the compact derivative's layout checks, views and whole sign-off
   * - 029
     - release 1.2: one clean ``make release`` of the four configurations, each PASS with the release bars, and their views read back
   * - 030
     - the faster grade's first trial: revision C's RTL at 102.4 MHz in revision A's arrangement, its failing path classes at placement and global route, and the tracker loop by its parts
   * - 031
     - the faster grade's RTL by class, its path classes at placement and global route against run 030, the clock sub-trees tried and dropped for overflow, and its first routed layout
   * - 032
     - the faster grade's first whole sign-off: the mutant, RTL-reading and placement misses, and the fixes that followed (the compact derivative's placement settings, the engines' last product blocks under the retimed list, the mutant miss in the pending list)
   * - 033
     - release 1.3: one clean ``make release`` of the five configurations with their views read back, the faster grade's record run and its final figures against revision C's
   * - 034
     - release 1.3.1: one clean ``make release`` of the five configurations in which the faster grade fails only its pending mutant check, compared figure by figure with run 033
   * - 035
     - the faster grade's case folder: a zone for each of its mutants that a case can reach, the reason for each that none can, the mutant figure before and after, and the true cause of its retimed entry
   * - 036
     - release 1.3.2: one clean ``make release`` of the five configurations, all SIGNOFF PASS with the release bars, compared figure by figure with run 034
   * - 037
     - the low-power derivative's measurement: revision C's power by unit and class, each SRAM port's busy cycles, and the first trial with one SRAM port gated
   * - 038
     - the low-power derivative's RTL, the layout's rounds, its first whole sign-off against revision C's figures, and each mutant survivor's analysis
   * - 039
     - release 1.4: one clean ``make release`` of the six configurations, all SIGNOFF PASS with the release bars, with the other five's netlists and final DEFs against release 1.3.2's
   * - 040
     - the peak tracker's collided rule, every configuration laid out again, and each sign-off with ``--record``
   * - 041
     - the low-power derivative's root delay target against the new revision A, the tracker forms' proof at depth ten, and release 1.5: one clean ``make release`` of the six configurations, all SIGNOFF PASS with the release bars
   * - 042
     - revision C's tracker loop built to its 1.0 ns margin in synthesis, its one new layout (1.996 ns) and its sign-off with ``--record``
