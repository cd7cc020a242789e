Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second round of cases followed once the specification was written. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the bench run or flow run that covers it. Bench runs are named by their case (``tests/cases/NAME``); a run listed as open does not exist yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Two symbols of I = 12,000, Q = 10,000 at one bin accumulate to 44,000, which a 16-bit sum stores as −21,536. The transform adds up to ten more bits, and a rotated operand at half scale still reaches 46,340.
     - serious
     - Each contribution is scaled by twice the half's symbol count with rounding and the sum saturates. Every transform stage halves with rounding and saturates the rotated operand.
     - ``fullscale``
   * - 2
     - Zones accepted at the sum banks' pace: zone 2 ends 2,650 cycles after zone 1 and reports 11,250 cycles after its end.
     - serious
     - The minimum zone-end spacing of 7,200 cycles (12,300 with one engine) is part of the interface, from one ranging zone per OFDMA frame. A zone that ends sooner is processed and flagged late.
     - ``sustained`` (FIGURE report_latency at that spacing), ``late_drop``
   * - 3
     - A fine zone starts while the initial zone before it is in its noise pass, and one sampled parameter set makes the initial zone search the fine zone's 88 bins.
     - moderate
     - Front and back parameter sets, handed over at the transform start.
     - ``kinds``
   * - 4
     - A preamble write to the word that the correlator reads in the same cycle is undefined for the macro and corrupts that bin.
     - moderate
     - The kinds live in separate words. A write to the running zone's kind is held until the zone's last accumulate has landed.
     - ``preamble``
   * - 5
     - A 30,000-cycle ``mac_ready`` stall drops zones 4 to 6 silently, and the MAC assigns zone 7's arrivals to zone 4.
     - serious
     - An 8-bit sequence number in every report, and one summary report with the counts and the first missing number ahead of the next first report of an accepted zone to enter the queue.
     - ``late_drop``
   * - 6
     - With wrap, arrivals at bins 2 and 1,019 and a window of 4: bin 1,022 lies in both windows and is written into two entries.
     - serious
     - The search length is at most 1,023 − W and the search runs in increasing bin order modulo 1,024, so at most one window holds a new bin in both revisions.
     - ``collisions`` (longest window with arrivals at both ends, clipping of a longer setting), and its revision B run with ``WRAP`` set
   * - 7
     - Flat synthesis lets the revision B patch reach the select and every entry, about 1,300 cells against the 250 allowed.
     - serious
     - The window tests are one module kept as its own hierarchy with named one-hot outputs, and the ECO is rehearsed on the first routed database.
     - ECO rehearsal on the first routed database, runs/008: 222 cells added, none moved
   * - 8
     - A wrap bit read straight from the register changes under a running search when the register domain is reset.
     - serious
     - The bit travels with the zone map into the front and back parameter sets on ungated core registers.
     - revision B ``early`` run (``make sim-revb``): ``WRAP`` set, cleared and reset around running zones
   * - 9
     - If one engine synthesizes nearer the planned size, the size rule would adopt it against the 7,200-cycle goal and a floorplan built for two.
     - serious
     - Two engines stay. Both counts go to the first synthesis record, and the goal and floorplan would change before one engine is adopted.
     - runs/004 (28,530 cells with two engines, 23,013 with one)
   * - 10
     - A two-subcarrier zone with symbols back to back reads bin 0 in the cycle its first write is presented.
     - moderate
     - The correlator forwards every pending write to the same word, including one presented in the read's cycle.
     - ``tiny``
   * - 11
     - A zone ends with no second-half symbol and its profiles pair its own first half with the previous zone's second half.
     - moderate
     - A written flag for each half. A zone with a half unwritten is malformed and not transformed.
     - ``malformed``
   * - 12
     - The locked cell count of 76,000 lets synthesis reach 114,000 cells.
     - raised as serious
     - No change. The figure is a ceiling against runaway synthesis. The planned size stays 38,000, and every synthesis count is reported against it.
     - cell count in the README's target table

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 13
     - One symbol per half with I = Q = 20,000 matching the preamble: the stripped value of 40,000 divided by a count of 1 wraps in 16 bits, and −32,768 on both inputs gives +65,536, which 17 bits cannot hold.
     - serious
     - The stripped value has 18 bits, each contribution is divided by twice the symbol count, and the sum saturates (held for the plan, fixed in the specification before the RTL).
     - ``fullscale``
   * - 14
     - Zone 2 starts one cycle after zone 1 ends. Its first symbol writes bin k while the first transform stage reads bin k of zone 1.
     - serious
     - The sums are held from a zone's end until the first stage has read them, and a zone that starts meanwhile is dropped. The interface adds a minimum gap of 600 cycles from a zone's end to the next zone's start (1,100 with one engine), from the OFDMA symbol period.
     - ``late_drop`` (a zone at exactly the gap and one inside it)
   * - 15
     - The register reset asserts asynchronously just as a zone starts, and the zone samples a map that is partly cleared.
     - serious
     - Both resets are synchronized in assertion and release and act through the registers' data inputs, and clock gates stay open during reset.
     - ``resets`` and the reset runs in each phase of the register clock; sign-off's crossing check
   * - 16
     - A lone modem in a 512-subcarrier zone spreads into its neighbours, and the weaker bin after the peak marks the modem collided.
     - moderate
     - Only a local maximum whose power is at least the arrival's power divided by 2 to the collision shift marks a collision. The local-maximum flag is formed in the power pass, outside the loop.
     - ``collisions``
   * - 17
     - The demapper stops in mid-zone, and a preamble write to that zone's kind is held for ever, so the processor can no longer write any register.
     - moderate
     - A zone with no subcarrier for 4,096 cycles ends as malformed, and the held write is released.
     - ``malformed``
   * - 18
     - In revision B the wrap bit reads 0, so a read-modify-write of another control bit clears it.
     - moderate
     - In revision B, ``CTRL.WRAP`` reads back as written. The ECO includes the read-back.
     - revision B ``early`` run (``make sim-revb``): read-modify-writes of ``CTRL`` keep ``WRAP``

Outline at 45%
--------------

The outline was redrawn from 45% starting utilization with the die at most 6,300,000 um². Rows 19 to 21 came from a review of that change against the requirements, the plan and the landed floorplan; rows 22 to 30 from a second review, given only the requirements and the specification's clocking, floorplan and power sections.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 19
     - The west column holds 2,112.62 um of macros, and the 45% core is 2,703.68 um high once rounded to rows. Face channels of 94 um with twelve spare rows need 2,709.26 um, and the die grows to 6,311,172 um², over the limit; at 95 um without spare rows P0's top edge lands 1.82 um off its grid line.
     - serious
     - Face channels are 92 um with spare rows, the most the column allows; the specification derives the bound (93.52 um at the 2,706.40 um core that the synthesized netlist gives).
     - floorplan check (channels of at least 92 um, top edges within 0.6 um of their grid lines); run 011
   * - 20
     - With the area setting the height, the width is taken from the unrounded height and the height is then rounded up a row: at 261,640 um² of cells the core is 2,253.08 x 2,706.40 um, aspect 1.2012.
     - moderate
     - The height is rounded to rows first, and the width is the larger of area over height and height over 1.2, rounded up to sites.
     - floorplan check, which holds the aspect to 1.2 exactly and the starting utilization to 45% less the rounding; it fails on run 009's outline (aspect 1.2007, 43.63%)
   * - 21
     - The signed-off die of run 009 is 6,475,602 um², over the new limit, and revision B includes the same limits; the ECO's cell count was taken on the old database.
     - moderate
     - Revision A is rebuilt from the frozen RTL on the new outline, the ECO is rehearsed and counted on the new routed database, and both revisions are signed off again from one clean run.
     - run 013 (the ECO's count and both revisions' sign-off)
   * - 22
     - Macro top edges must lie within a tolerance of a 6.9 um grid line while macro bottoms sit on 2.72 um rows: at ±0.5 um in the core's frame the west column needs 18 extra rows, more than the twelve spare rows stated.
     - moderate
     - The rule is taken in die coordinates with a tolerance of 0.6 um, and the floorplan chooses each macro's row by script; the west column uses the 15 free rows of the 995-row core, with top edges at most 0.40 um off. The specification states the frame and tolerance.
     - floorplan log (each macro's row and top offset) and the floorplan check; run 011
   * - 23
     - The die cannot grow by one row: 996 rows at aspect 1.2 give 6,303,636 um². The margin is 8,918 um².
     - moderate
     - Stated in the specification. Any later need for height is taken from the 25.3 um side channels, not from the goal.
     - die area against the goal in each whole sign-off
   * - 24
     - The channel between the preamble memory and S0 also carries the demapper's 37 nets, so by pin count it carries more than S0 to S1, which the specification named as busiest.
     - minor
     - Measured instead of counted: every face channel's tracks are counted on the routed layouts. The preamble channel used 34 met1 and 31 met3 tracks, S0 to S1 135 and 71, because the demapper's nets cross the channel's mouth and not its length.
     - ``scripts/channel_tracks.py`` on runs 009 and 012; run 011
   * - 25
     - Each bank's port 1 clock and address pins lie on the far, die-edge side after mirroring, up to 654 um from the core, on the path of a half-cycle read.
     - moderate
     - The SRAM clock pins are sinks of the clock taps by location, and the read paths are timed at sign-off with the macros' typical-only views (estimates).
     - sign-off setup at ss (SRAM paths marked as estimates)
   * - 26
     - Static IR drop is checked at the typical corner, while the requirements put the targets at ss, 1.60 V, 100 C.
     - moderate
     - Sign-off's drop is taken at ss_100C_1v60 with that corner's power, against 3% of 1.60 V.
     - sign-off's ir check, run 013
   * - 27
     - The keep-out is not dimensioned, and a 6% square above P3's channel does not fit.
     - minor
     - The keep-out is 6% of the die, a rectangle from the east column's inner side channel to the die's north-east corner, its edges midway between straps; the specification gives it in die coordinates.
     - floorplan check (keep-out size, empty, channel of at least 92 um under it)
   * - 28
     - Utilization has no stated denominator: over the placeable area (keep-out taken off) the start is 47.7%.
     - minor
     - Utilization is cells and macros over the whole core, keep-out included, in the specification and in the floorplan check.
     - floorplan check
   * - 29
     - Rows in the face channels put met1 rails on 2 of every 8 met1 tracks, so 92 um gives about 202 usable met1 tracks, not 270.
     - minor
     - The channel figures are given against usable tracks (the router's adjusted capacity); the busiest channel uses 143 of 216.
     - run 011
   * - 30
     - Each inner face has about 107 met4 pins that escape vertically where met4 straps also run.
     - minor
     - No change: the routed layouts have no overflow, no router violation and no DRC error around the faces.
     - sign-off routing and drc checks, run 013

Spare cells and revision C
--------------------------

The plan for spare cells and the first metal-only change was read against the requirements and the whole plan, and its cases were worked before the layout was rebuilt. Rows 36 to 39 were found while building it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 31
     - A spare flop of a reset flop type (sdfrtp) with its reset tied gives ``IRQ_STATUS[4]`` and ``IRQ_ENABLE[4]`` no reset, so ``irq`` is unknown after reset and a register reset alone leaves the enable set.
     - serious
     - The design's registers have no reset pin, so the spare flop is sky130_fd_sc_hd__sdfxtp_1 and a spare used as a register takes its reset from spare gates.
     - the reset check and the scan flush on revision C's netlist, sign-off's equiv check, the ``collided`` case (register reset alone)
   * - 32
     - Forty clusters after global placement give a new placement, new sinks and new routing, so every sign-off figure of revision A, its loop margin and the ECO count no longer hold, and adding them in revision B would put 680 cells against its 250-cell limit.
     - serious
     - The spares go into revision A's layout (the RTL is unchanged), revision A is rebuilt, the ECO is rehearsed and counted again, and both revisions are signed off again. Every cell figure states the spares apart.
     - run 017 (the ECO count), the release run of both revisions
   * - 33
     - A west bank's port 1 read registers sit 143 to 531 um along a 683 um face, at least 556 um from any cluster in the centre.
     - moderate
     - One cluster on each face where a bank's read data leaves; the floorplan check counts clusters by region, the channels included, and holds every register within 300 um of one.
     - floorplan check (fails on a layout without the channel clusters)
   * - 34
     - With ``IRQ_ENABLE[4]`` at 0, a raw status bit would still set on a collided report, and ``IRQ_STATUS`` would read differently from revision B.
     - moderate
     - ``IRQ_STATUS[4]`` sets only while ``IRQ_ENABLE[4]`` is 1.
     - revision B's cases on revision C (``make sim-revb-on-revc``) and the ``collided`` case
   * - 35
     - An incremental route of the touched nets also moves untouched neighbours and clock trunks on met4, antenna repair adds diode cells, and deciding after routing whether met4 is needed would edit the frozen table to fit the result.
     - serious
     - The frozen table is fixed before the first run. Only the changed nets are routed, on met1 to met3, in a scratch session where every other net is fixed special wiring, and the result is spliced into the patched DEF.
     - the splice check (run 015), sign-off's frozen check on revision C, the mask comparison
   * - 36
     - Revision B's preamble case writes 1 to the reserved ``IRQ_ENABLE[4]`` in its strobe check and expects to read 0, so revision B's cases cannot all pass unchanged on revision C.
     - moderate
     - No change: that read-back is how software tells revision C apart. ``make sim-revb-on-revc`` runs revision B's ten cases as they are and passes only if nine pass and the preamble case stops at that read with bit 4 alone differing; revision C's own cases keep revision B's stimulus and expect bit 4.
     - ``make sim-revb-on-revc``, ``make cases-check`` (stimulus equal to revision B's)
   * - 37
     - The placer takes P1's read registers out of the channel above P1 to the top of the centre, so a cluster in that channel leaves them about 600 um from any cluster.
     - moderate
     - A face whose channel holds none of its registers gets its cluster among the bank's read registers; the check accepts either place.
     - floorplan check (spare clusters in face channels)
   * - 38
     - Nets of revision B found by random simulation alone can differ from the wanted function on inputs that the patterns never reach: a net that read as the inverted core reset was that reset ANDed with a sequencer term, and sign-off's equivalence check failed on four registers.
     - serious
     - A tapped net is taken only once it equals its function over every value of the registers and ports that either reads.
     - sign-off's equiv check on revision C, ``scripts/eco_match.py``
   * - 39
     - Sign-off's frozen check counts each new mcon via (L1M1_PR) as a li1 change, because the via carries a li1 pad, while the plan holds li1 and lets mcon change. A spare's output has no via until it is used, so no change can pass that item.
     - moderate
     - Listed as a tool item in the pending list at first. The li1 mask itself is compared between the two GDS files and is unchanged; the pad lies inside the cell's li1 pin. Row 42 replaces the tool item with a frozen exception.
     - the mask comparison (``make eco-revc-checks``)

Compact derivative and revision C's exception
---------------------------------------------

Rows 40 to 42 came from a review of the plan for the compact derivative (revision C's RTL in a new layout at 55% starting utilization) and for the frozen exception that replaces revision C's li1 tool item.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 40
     - The compact derivative's die limit holds only at its 55% start. A layout that closes only after falling back to a lower start misses the die limit as well, and would pass for a smaller miss than it is.
     - moderate
     - No lower start is taken. A derivative that misses 55% is not signed off, and both the starting utilization and the die area stand in the pending list.
     - the compact derivative's whole sign-off, SIGNOFF PASS at 55.00% with a die of 5,153,364 um² (run 028); release 1.2, SIGNOFF PASS with the release bars from one clean run (run 029)
   * - 41
     - The plan gave the east channels 70 to 90 um without stating the keep-out's shape. A keep-out of 6% drawn over the east column, about 700 by 428 um, leaves five channels of about 64 um (94 met3 tracks) against the 71 that the busiest channel of the 45% layout used, and 90 um channels would need a keep-out of about 1,000 by 300 um reaching into the centre.
     - moderate
     - The keep-out is stated, about 700 by 428 um over the east column. The east channels are about 64 um wide with 94 met3 tracks, and their use is judged first at global route.
     - each channel's track use at global route, before detailed routing, for each arrangement (run 027); the final east channels use at most 33% of their met3 tracks
   * - 42
     - Sign-off matches a frozen exception against the changed items' names in every frozen item, not in one layer. An exception by net name that held a port, clock or scan net would also release that net's pins, its port or its clock leaves.
     - moderate
     - The exception holds only nets that the change routes, taken from its own net list, and the script that writes it refuses a list with a port, clock or scan control net. Five listed nets are spare flops' scan chain nets, which now carry the new registers, so the script also refuses a layout in which any scan input is driven from another register or port than in revision B.
     - the script's refusal of a list with a port net and of one with a clock net, and of a layout with an open scan input (``make eco-revc-checks``, run 026); the mask comparison over every held layer (run 018); revision C's whole sign-off with the exception, SIGNOFF PASS (run 026)

Faster speed grade
------------------

Rows 43 to 45 came from a review of the plan for the faster grade (revision C's function at 102.4 MHz in revision A's outline). The review recomputed the port shares inside the block (4.495, 3.295 and 8.16 ns), the SRAM half-cycle read (3.93 ns), the outline (6,291,082 um², aspect 1.18), the butterfly's stage spacing and a whole 9.765 ns for every crossing at the 2:1 ratio, and found them to hold.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 43
     - The loop's required gain was taken from revision A's slack (1.74 ns), not revision C's loop with the wrap, and the technique named for it, compares against the current bin a cycle early, is the one revision A already has, so nothing named bought the 1.13 ns that a 0.4 ns margin at 9.765 ns needs (2.442 − 1.714 + 0.4).
     - serious
     - The gain is taken from revision C's routed loop. The trial's loop path is split into its parts first, and the grade's tracker compares the bin after next a cycle early from the power pass's lookahead, with each entry's move registered, so that no 24-bit compare stays in the loop. Revision A's clock gates keep their enable paths, which the trial found at +2.0 ns after the clock tree.
     - the trial's loop path by part (run 030); the tracker loop at +2.0 ns after global route and +1.43 ns routed (run 031) and +1.708 ns in the released layout (runs 033 and 036); the cycle match against the grade's base tracker on every case
   * - 44
     - The estimator takes the eight arrivals one after another, so a stage on one arrival's chain costs up to eight times a zone, and if the back end's busy time passes the 7,200-cycle spacing each zone starts later than the last until one is dropped.
     - moderate
     - Consecutive arrivals overlap in the grade's estimator (27 cycles an arrival instead of 41). The specification gives the cycles per arrival and the busy time per zone, and a monitor beside the testbench measures the busy time on every zone of the sustained workload.
     - ``make busy-time`` and ``make fast-busy`` (worst zone 6,512 cycles in revision C and 6,428 in the grade, each seen failing at its own maximum); the grade's report latency in its sign-off
   * - 45
     - With the SRAMs at 63.75 mW and the cells' power scaled with the clock, the same grid and feed points carry about 30% more current, on the block's side and on the chip's, whose share of the drop was set for revision A.
     - minor
     - The plan states revision A's drop (0.158% at 114.9 mW) and the expected figure near 0.2%, and the integration notes give the grade's current on each feed side, taken from the sign-off's static IR analysis.
     - the grade's IR drop in its sign-off (0.217% at 148.5 mW, runs 033 and 036); the integration notes' table (``scripts/feed_current.py``)

No row of this review covered the grade's mutant check. With revision C's cases it caught 25 of 30 of the grade's mutants (run 032). The grade's own cases, revision C's with three zones added, bring it to 27 of 30 and 20 of 20 in control logic, and the grade is signed off with the release bars (runs 035 and 036).

Low-power derivative
--------------------

Rows 46 to 53 came from a review of the plan for the low-power derivative (revision C's function at 81.92 MHz in revision A's outline, with each SRAM port's clock gated in its idle cycles). The review took revision C's power from release 1.3.1 (63.9 mW of Liberty power) and the SRAM views' 13.8 pJ on every clock edge.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 46
     - A gate enable held open changes only clock edges or idle values, so the locked testbench, which sees only the ports, never fails on it, and sign-off's proof or set-aside of such mutants did not finish for two survivors in revisions A to C. A finer gate that replaced a register's load enable would make a held-open gate a real change that no case reaches.
     - serious
     - Every gate is redundant with the function's own enable: a port's chip select still decides each access, so a held-open gate changes only power and a held-closed one stops an access that the testbench sees. No finer register gate was added. The bar's margin is watched from the first trial, and every survivor gets its analysis.
     - sign-off's mutant check on the derivative's RTL: 26 of 30 and the control bar, with two gate mutants set aside and one surviving (run 038); ``make low-power-gate-check``, which holds every gate against its port's chip select and fails on a copy with that survivor
   * - 47
     - Registers start at random in the random-start runs, so two designs with different registers show different outputs before reset has acted, and on a netlist ``scan_out`` follows a chain whose order differs from revision C's.
     - moderate
     - The comparison takes every ``mac_``, ``s_axi_`` and ``irq`` output from the first edge after each domain's reset has acted, at RTL, and ``mac_data`` and ``s_axi_rdata``, which no reset clears, from their first valid in the random-start runs. ``scan_out`` is left to the scan flush, and the proof of the layout netlist against the derivative's RTL carries the comparison to the layout.
     - ``make trace-compare`` (sixteen runs, every traced edge equal), ``make trace-compare-bad`` (fails with profile bank 0's read gate enable a cycle late), ``make low-power-equiv``
   * - 48
     - The SRAM views give one energy for a read, a write and a deselected cycle, so what an idle, clocked cycle costs in silicon is not characterized, and most of the saving comes from that figure.
     - moderate
     - Every power figure that includes the SRAMs is marked as an estimate, and the integration notes give the SRAM share apart from the standard cells' and the clock network's.
     - the integration notes' power table, the README's marks
   * - 49
     - A power analysis that charges every clock pin at two transitions a period would show no saving from any gate.
     - moderate
     - The first trial gated one SRAM port and read its pin's activity and the macro's power from sign-off before the rest of the RTL was changed.
     - run 037: sum bank 0's port 1 at 8.6% of the clock's transitions and 2.07 mW less
   * - 50
     - The gates take their clock earlier in the tree and new sub-trees are built, so the mean insertion of ``clk`` and ``s_axi_aclk`` can move from revision A's, which a chip balanced its clock against.
     - moderate
     - Delay cells ahead of the root bring the latest group's mean arrival at placement to a target set from revision A's, and the SRAM gates hang on a buffer beside a node one level above the taps, with delay cells that bring each pin to the registers' mean.
     - the clock report on the routed layout against revision A's at ss and ff (runs 038 and 041, the target set again against run 040's revision A), the integration notes
   * - 51
     - Every reset acts through the registers' data inputs, so a group whose gate is closed by its load enable keeps stale values through a reset in mid-traffic.
     - minor
     - Every gate is open while its domain's reset is asserted (its enable is ORed with the reset), as the unit gates are. No finer register gate was added.
     - the testbench's reset runs, as locked, and the trace comparison
   * - 52
     - Port 0's clock pin faces the 25 um side channel, which lies under a hard placement blockage, so its gate cannot stand beside it.
     - minor
     - Each SRAM gate stands in the face channel at the end of its macro nearer its pin, 20 um from the side channel's mouth, with its enable logic beside it. The floorplan check admits the eighteen enable registers into the face channels and beyond the spare clusters' reach, and counts them.
     - the floorplan check on the derivative's placed and routed layouts (``registers admitted at the SRAM gates``, seen failing with a count of 19)
   * - 53
     - The plan counted the preamble memory's port 0 as busy only for preamble writes, but AXI reads of the preamble memory use it too.
     - minor
     - The busy count and the gate's enable include those reads: the register block's port claim covers reads and writes.
     - the specification's busy cycles per port, the testbench's ``preamble`` case (six AXI reads of the memory)
   * - 54
     - A lone modem in a 512-subcarrier zone with noise on its skirt is reported collided, because a weak sidelobe marks the entry on the rising skirt and the flag travels with every replacement to the peak. Two modems in one window, the weaker at the lower delay, give one report with bit 58 at 0.
     - serious
     - The tracker keeps a rival power for the last entry to enter and judges the flag at each replacement against the new power, with the replaced entry counted where it was a local maximum (specification, Peak tracker).
     - the ``collisions`` case's skirt and pair zones, which the earlier RTL fails; the model's fault ``collided_kept`` (run 040)
   * - 55
     - The rival's compare and the replaced entry's select added to the one-cycle loop take revision A's placed tracker loop below the 1.0 ns that revision B's window needs.
     - serious
     - The replaced entry is always the last to enter, so its power and flag are kept in a register pair, and both references are compared with the new power from registers, off the select.
     - the tracker loop in the flow's timing of each routed layout, the tracker cycle match and unit vectors (run 040), revision C's loop at 1.996 ns after its synthesis took the margin (run 042), and the bounded proof of ten cycles that both tracker forms keep the same list (run 041)
