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
     - An 8-bit sequence number in every report, and one summary report with the counts and the first missing number ahead of the next accepted zone.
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
