Ranging detector specification
==============================

The ranging detector finds the cable modems that answer an upstream OFDMA initial or fine ranging opportunity and reports each modem's delay, power and frequency offset to the MAC. It takes the ranging zone's subcarriers from the demapper, strips the known QPSK preamble, sums each preamble half over its symbols, transforms both sums into delay profiles, searches the profiles for up to eight arrivals and estimates each one. The chip carries two copies, one per OFDMA channel. Ports, registers and the report word are in the interface page.

The block is one flat level, ``ranging_detector``, in sky130hd with nine SRAM macros. The core runs at 81.92 MHz, eight times the 10.24 MHz DOCSIS master clock, and the registers at 40.96 MHz.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Unit
     - Function
     - Clock
   * - demapper input
     - Registers the stream, tracks symbol, half and zone, counts subcarriers and symbols, detects malformed zones.
     - clk, ungated
   * - zone sequencer
     - Samples the zone map into the front parameter set at zone start, numbers zones, holds the sums, starts the transform and hands the front set to the back set, decides late, dropped and malformed outcomes.
     - clk, ungated
   * - correlator
     - Strips the preamble and accumulates each bin into its half's sum, read-modify-write, with forwarding.
     - clk, gated
   * - transform engines
     - ``ENGINES`` = 2 (default) or 1. Radix-2 inverse transform of 1,024 points, one butterfly a cycle.
     - clk, gated each
   * - power pass
     - Forms the power of each profile bin, measures the noise window, computes the threshold, then feeds the search window to the tracker one bin a cycle.
     - clk, gated with the tracker
   * - peak tracker
     - Sorted list of eight arrivals with collision windows.
     - clk, gated with the power pass
   * - estimator
     - For each arrival, strongest first: delay interpolation, power and phase.
     - clk, gated
   * - report link
     - Queue of eight reports plus one summary place, valid/ready output.
     - clk, ungated
   * - registers
     - AXI4-Lite slave, registers, interrupt, preamble memory port 0.
     - s_axi_aclk
   * - bank ports
     - One multiplexer per macro port between correlator, engines, power pass and estimator.
     - clk

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instance
     - Macro
     - Content and ports
   * - S0, S1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Sum A (first half). Port 0 correlator write, port 1 correlator read and first transform stage read.
   * - S2, S3
     - same
     - Sum B (second half), as S0 and S1.
   * - P0, P1
     - same
     - Profile A. Port 0 transform write, port 1 transform read, power pass and estimator.
   * - P2, P3
     - same
     - Profile B, as P0 and P1.
   * - preamble memory
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - Port 0 AXI read and write on ``s_axi_aclk``, port 1 correlator read on ``clk``.

A memory word is 16-bit real part in bits [31:16] over 16-bit imaginary part in bits [15:0]. Element e (0 to 1,023) of an array lives in bank parity(e) of its pair (S0 or S1, S2 or S3, P0 or P1, P2 or P3, with parity(e) the exclusive OR of e's ten bits) at word e[9:1]. The two operands of a radix-2 butterfly differ in one bit, so they always lie in different banks.

The macros present read data after the falling edge of their clock and have typical-corner timing only. Every read is registered on the next rising edge before any logic, and the read registers are placed at the macro pins. No macro sees a read and a write of one word in one cycle: the correlator forwards instead (see Correlator), and the preamble write hold keeps the AXI port off the words that the correlator reads.

Zone flow
---------

Zone start
~~~~~~~~~~

A zone starts with a subcarrier that has ``dm_valid``, ``dm_first`` and ``dm_zone_start`` high while ``CTRL.ENABLE`` is 1. The zone takes the next sequence number (8 bits, from 0 after a core reset, incremented at every zone start, dropped zones included). The zone sequencer samples the zone map of the zone's kind and ``CTRL.WRAP`` into the front parameter set. If the sums are still held by an earlier zone, the new zone is dropped (see Zone outcomes) and its subcarriers are ignored until the next zone start.

A zone start while a zone is being accumulated ends the earlier zone as malformed and starts the new one.

Correlator
~~~~~~~~~~

For subcarrier k of a symbol of half h (0 for A, 1 for B), with received value y = I + jQ and preamble bits (s_re, s_im) of bin k, half h, of the zone's kind, let a = 1 − 2·s_re and b = 1 − 2·s_im. The stripped value is

   r = a·I + b·Q,   i = a·Q − b·I

in 18 bits two's complement (from −65,536 to +65,536). With L the zone's log2 symbol count per half (0 to 4), each symbol contributes

   c = (v + 2^L) >> (L + 1)

for v = r and v = i, with >> an arithmetic shift (floor). The first symbol of each half writes sat16(c) into bin k of its sum. Every later symbol of the half writes sat16(sum + c). sat16 limits a value to −32,768 to +32,767. A full-scale input at every symbol count therefore saturates and never wraps.

The sum of half h lives in S0 and S1 (h = 0) or S2 and S3 (h = 1). The correlator reads a bin on port 1 and writes it back some cycles later on port 0. Every pending write to the same word, including one presented to the macro in the cycle of the read, is forwarded into the accumulate, so that zones with one to four subcarriers and symbols back to back accumulate exactly. A flag for each half records that its first symbol was written.

Zone end
~~~~~~~~

The zone ends with its subcarrier that has ``dm_zone_end`` high. It is malformed, and not transformed, if any of the following holds:

- a half has no symbol;
- a half has a symbol count other than 2^L;
- a symbol has a subcarrier count other than N;
- no subcarrier arrived for 4,096 cycles while the zone was being accumulated (the zone then ends at the 4,096th idle cycle);
- a new zone started before its end.

Otherwise the zone is accepted. An accepted zone is late when its end comes less than 7,200 cycles (12,300 with one engine) after the end of the previous accepted zone since the last core reset, counted between the cycles in which the two end subcarriers are presented.

Sums and transform start
~~~~~~~~~~~~~~~~~~~~~~~~

An accepted zone holds the sums from its end until its transform's first stage has read them. The transform starts once the zone's last accumulate has landed and the back end has finished with the previous zone's profiles, which is when the previous zone's last report has entered the queue. At that moment the front parameter set moves to the back set, so a later zone start never changes a zone that is still in the back end.

Zone outcomes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Outcome
     - What happens
   * - accepted
     - Transformed, searched and estimated. Its reports are queued: the arrivals strongest first with the last one marked, or one no-arrival report. A pending summary goes ahead of them.
   * - dropped
     - Started while the sums were held. Counted as dropped, ``IRQ_STATUS[1]`` is set.
   * - malformed
     - Counted as malformed, ``IRQ_STATUS[2]`` is set, and the sums are free at once.

Dropped and malformed zones are counted beside the report queue, with the sequence number of the first one since the last summary. Before the next first report of an accepted zone to enter the queue (which can belong to a zone that ended before the missing ones), one summary report carries both counts (each saturating at 255) and that first sequence number, and the counts restart from 0.

Transform
~~~~~~~~~

Each engine computes a 1,024-point inverse transform by decimation in frequency, in ten stages s = 0 to 9 of 512 butterflies, one butterfly a cycle. Input element k is bin k of the sum for k < N and 0 for k ≥ N. The first stage reads the sum banks and writes the profile banks; the other stages read and write the profile banks in place.

In stage s, with h = 512 >> s, butterfly b (0 to 511, in this order) has group g = b >> (9 − s), offset o = b mod h, operands x at element a = 2h·g + o and y at element a + h, and twiddle index m = o·2^s. With sums and differences of complex values taken part by part:

   x' = (x + y + 1) >> 1

   d = x − y,  p = d · W(m),  y' = sat16((p + 2^15) >> 16)

where the product is complex, p.re = d.re·W.re − d.im·W.im and p.im = d.re·W.im + d.im·W.re, and >> is an arithmetic shift. W(m) = C(m) + j·S(m) with

   C(m) = T[m], S(m) = T[256 − m] for m ≤ 256;  C(m) = −T[512 − m], S(m) = T[m − 256] for m > 256

and T[j] = the integer nearest to 32,767·cos(2πj/1,024) for j = 0 to 256. The sum path cannot overflow; the rotated path saturates.

After stage 9, element e holds delay bin bitrev(e), with bitrev reversing the ten bits of e. Profile A comes from sum A and profile B from sum B. With two engines, engine 0 transforms sum A and engine 1 sum B, each in 5,120 butterfly cycles. With one engine, the engine runs the first stage of sum A, then of sum B, then the other stages of each. Stage s + 1 reads elements that stage s wrote at least 256 cycles earlier, so the butterfly pipeline must be shorter than 256 cycles and stages follow each other with no bubble.

The profiles then stay in 16 bits, and the same scaling is applied to both. With N = 64 and noise of standard deviation 1,024 on each component of each subcarrier, the profile's mean power at bins without an arrival is about 120 (LSB squared, from the reference model over 1,000 zones), so the noise mean stays well above zero for the narrowest zone that the search is meant for.

Power and threshold
~~~~~~~~~~~~~~~~~~~

The power of delay bin d is p(d) = A.re² + A.im² + B.re² + B.im², with A and B the two profiles at bin d, an unsigned value of 33 bits. Its compressed form is a monotonic 24-bit code:

   cp(0) = 0;  for p > 0, with e = floor(log2 p):  cp(p) = ((e + 1) << 18) | m

where m is the 18 bits after the leading one of p (p >> (e − 18) when e ≥ 18, else p << (18 − e), taken modulo 2^18).

The noise window is the 2^Ln bins (noise_start + k) mod 1,024, k = 0 to 2^Ln − 1. Its mean is the sum of their powers shifted right by Ln. The threshold is (mean · F) >> 8, with F the 16-bit factor, limited to 2^33 − 1. A bin is over the threshold when cp(p) > cp(threshold).

The search window is the bins (search_start + k) mod 1,024 for k = 0 to M − 1, in that order, with M = min(SEARCH length, 1,023 − W). The power pass feeds them to the tracker one a cycle, each with its bin index, cp(p), over-threshold flag, local-maximum flag and collision reference:

- local maximum: p(d) > p(d − 1) and p(d) ≥ p(d + 1), neighbours taken modulo 1,024 (inside or outside the window);
- collision reference: min(cp(p) + (K << 18), 2^24 − 1), with K the collision shift.

Peak tracker
~~~~~~~~~~~~

The tracker keeps a list of up to eight entries, each with a bin, a compressed power, a local maximum flag and a collided flag, sorted by power, strongest first. It also keeps a rival power for the entry that the last bin over the threshold entered, inserted or replaced: the greatest power among the local maxima that have counted against that entry, or none. Because bins come in increasing order modulo 1,024 and M ≤ 1,023 − W, a bin can hit only that entry. The collision reference of a stored power is formed as a bin's is, min(power + (K << 18), 2^24 − 1). The list is empty and the rival power is none at the start of each zone's search. A bin that is not over the threshold changes nothing. For a bin d over the threshold, with power c:

1. Window test. Entry i is hit when its distance to d is at most W. Without ``WRAP`` the distance is |d − bin_i|; with ``WRAP`` it is the circular distance min(|d − bin_i|, 1,024 − |d − bin_i|). At most one entry is hit, in both revisions.
2. A hit entry with power lower than c is replaced. When the entry was a local maximum, its power joins the rival power (the greater of the two is kept). The entry's bin, power and local maximum flag become d, c and d's own, and its collided flag becomes 1 exactly when there is a rival power whose collision reference is at least c. The entry moves ahead of every entry with power lower than c. Entries of equal power keep their order.
3. A hit entry with power c or higher is marked collided when d is a local maximum and d's collision reference is at least the entry's power. When d is a local maximum, c also joins the rival power. Otherwise nothing changes.
4. With no hit, a new entry (not collided) is inserted behind every entry whose power is c or higher, and the rival power becomes none. If the list held eight entries, the last one is dropped; if c is not above the last entry's power, the list and the rival power stay as they were.

An arrival is therefore collided exactly when a local maximum that hit it, or that it replaced, has a collision reference of at least the arrival's reported power. A mark made against a weaker power that the entry later left behind does not survive.

The path from the registered bin through the eight power compares, the eight window tests, the insertion select and the entry multiplexers is a one-cycle loop, because each bin's update depends on the list that the previous bin left. The window tests are one module, ``collision_window``, kept as its own hierarchy in synthesis and layout, whose eight one-hot hit outputs are named nets. Revision B changes only its inside. The plain form of the loop is kept as the base tracker. The tracker in the design precomputes the compares against the previous bin's outcome one cycle early and drives the select from duplicated registers, and its reports must equal the base tracker's, cycle for cycle, over the sustained workload.

Estimator
~~~~~~~~~

For each entry, strongest first, at its bin d, with pm, p0 and pp the powers at d − 1, d and d + 1 (modulo 1,024):

- delay: with num = pp − pm and den = 2·p0 − pm − pp: if den ≤ 0 the fraction f is 0; else if |num| ≥ den, f = 32·sign(num); else f = sign(num)·floor(32·|num| / den). The delay field is (64·d + f) mod 65,536.
- power: bits [23:8] of cp(p0).
- phase: with A and B the profiles at d, x0 = B.re·A.re + B.im·A.im and y0 = B.im·A.re − B.re·A.im. If x0 < 0, start from x = −x0, y = −y0, z = 32,768; else x = x0, y = y0, z = 0. Then for i = 0 to 13: if y ≥ 0, x, y, z become x + (y >> i), y − (x >> i), z + A[i]; else x − (y >> i), y + (x >> i), z − A[i], with arithmetic shifts and z modulo 65,536. A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The phase field is z >> 4. Values stay within 36 bits.

The estimator takes at most 60 cycles an arrival and stops while its report cannot enter the queue (see Report link).

Report link
~~~~~~~~~~~

The queue holds eight arrival and no-arrival reports, and a ninth place takes only a summary. It holds one summary at a time. A new summary waits until the queued one has been taken, and its zone's first report waits behind it. A zone's reports enter in order, and ``mac_valid`` offers the oldest. The estimator stops with a report computed but not queued while eight reports wait, or while a queued summary holds its zone's first report, so a ``mac_ready`` stall holds the back end, and with it the sums of a zone that waits for the transform. ``IRQ_STATUS[0]`` is set when the MAC takes a report marked last that is not a summary. In revision C, ``IRQ_STATUS[4]`` is set when the MAC takes an arrival report whose collided bit is 1 (see Revision C).

Boundary rules
~~~~~~~~~~~~~~

These rules settle the cases where two events meet or a count reaches its limit.

- ``CTRL.ENABLE`` is read at zone start only. A start marker while it is 0, inside a running zone, begins an ordinary symbol of that zone.
- A dropped zone does not sample the front set, so the parameters of the zone that holds the sums stay as they were.
- A zone is late only when its end comes strictly less than the spacing after the previous accepted zone's end. The first accepted zone after a core reset is never late.
- The idle limit ends a zone as malformed when 4,096 cycles pass with no subcarrier. A subcarrier in the 4,096th cycle keeps the zone alive.
- A symbol of more than 1,024 subcarriers makes its zone malformed.
- A register write takes effect one ``s_axi_aclk`` edge after both its address and data have been accepted. A zone whose first subcarrier is taken before that edge samples the old value, and one taken at that edge or later samples the new value.
- A kind counts as busy for the preamble write hold from its zone's first subcarrier until its last accumulate has landed, after a malformed end too. A held preamble write with ``wstrb[0]`` at 0 changes no memory.
- The tracker list is cleared at the start of each zone's search. A search length of 0 gives one no-arrival report.
- The summary enters the queue one cycle ahead of the zone's first report. A dropped or malformed zone announced in that same cycle counts toward the next summary, and a dropped and a malformed zone announced together are counted under the sequence number given with them.
- The clear bits of ``IRQ_STATUS`` follow the byte strobes like every other write.

Timeline and budgets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step, cycles after the zone's last subcarrier
     - two engines
     - one engine
   * - last accumulate lands
     - about 4
     - about 4
   * - transform of both sums (5,120 butterfly cycles each, plus pipeline fill)
     - about 5,150
     - about 10,270
   * - noise window (up to 256 bins) and threshold
     - about 5,420
     - about 10,540
   * - search window (up to 1,023 bins)
     - about 6,450
     - about 11,570
   * - estimator, eight arrivals of at most 60 cycles each
     - about 6,950
     - about 12,070
   * - last report leaves, with ``mac_ready`` high (limit)
     - 7,200
     - 12,300

The testbench measures the last column on every zone of the sustained workload (the figure ``report_latency``, the worst zone). Zones that end 7,200 cycles apart keep the back end free for each next zone, because the back end needs about 6,950. With one engine, the spacing and the budget are 12,300 cycles; one engine is accepted by the requirements but is not the planned setting.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 12.207 ns (81.92 MHz)
     - 40 ns (25 MHz)
   * - register
     - ``s_axi_aclk``
     - 24.414 ns (40.96 MHz), rising on every other rising edge of ``clk``
     - 40 ns

Both clocks come from the chip's clock generator, so they are timed as one synchronous pair and their trees are balanced against each other. Uncertainty is 0.37 ns for setup and 50 ps for hold in every mode. Paths from ``s_axi_aclk`` to ``clk`` get one ``clk`` period, and paths from ``clk`` to ``s_axi_aclk`` one ``clk`` period to the next ``s_axi_aclk`` edge. Events from the core to the registers are held for two ``clk`` cycles, so that ``s_axi_aclk`` samples each once.

Each domain has its own active-low reset with a two-stage synchronizer that synchronizes assertion as well as release. The synchronized reset acts on the registers' data inputs, and the unit clock gates are open while it is asserted. ``scan_mode`` bypasses each synchronizer. The effects, minimum lengths and what the other domain sees are in the interface page.

The sign-off modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1). Every flip-flop is a scan flip-flop. Four chains run on ``clk`` and one on ``s_axi_aclk``, stitched by location after the first global placement, and no chain ends on a synchronizer's first stage. Each unit clock gate is a sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``.

Clock structure
~~~~~~~~~~~~~~~

Both clock ports enter on the south edge, ``clk`` about 280 um west of the core's centre line. A buffer at the ``clk`` port drives a trunk straight north to a second buffer halfway and on to the root buffer, which stands at the centre of the registers and SRAM clock pins that ``clk`` reaches without a clock gate. The root drives the five unit clock gates and an H-tree. Each gate is placed at the centre of its own registers (688 in each engine, 423 in the correlator, 982 in the power pass with the tracker, 719 in the estimator), so that its tree starts among them, and the tree builder builds the tree below it. The H-tree halves the ungated sinks' region north and south, then west and east, then north and south, with a buffer at each node, into eight taps. Each of the 1,286 ungated registers and SRAM clock pins joins the tap whose region holds it, and the tree builder builds the leaf tree below each tap. The trunk and the H-tree are sky130_fd_sc_hd__clkbuf_16 and the leaf trees clkbuf_4 to clkbuf_16.

The gated trees are deeper than the taps' because their registers spread over up to 2.2 mm of the core. Delay cells (clkbuf_2) ahead of each tap and each gate bring the mean arrival of its sinks up to the latest group's, one cell at a time while the gap shrinks. Leaf buffers whose registers lie along a face channel drive long wires, so each leaf whose sinks see more than 0.18 ns of slew at the slow corner, with placement parasitics, is replaced by the next larger buffer, which holds sign-off's 150 ps at the typical corner.

``s_axi_aclk`` reaches 281 sinks (the register block's flops and the preamble memory's port 0), which lie at the south centre. Its tree is built from its port, and delay cells at its root bring its mean arrival to ``clk``'s at both the slow and the fast corner. The two trees meet in the paths between the register block and the parameter sets, which are timed as one synchronous pair. The figures of each structure, before and after, are in the run records.

The clock report (``scripts/clock_report.tcl``) gives each clock's insertion delay at its registers and SRAM clock pins, their spread, and the setup skew of ``report_clock_skew``. That last figure is the worst late launch arrival less early capture arrival, plus uncertainty and less the common path, over every pair that a timing check joins. A unit clock gate's enable check is such a pair, and the gate's clock pin sits next to the root while the registers that drive its enable sit at the foot of its own tree, so for ``clk`` the setup skew is set by a gate and reads about 3 ns at the slow corner. The gates' enable paths keep more than 2.8 ns of setup slack. The figure to hold the tree to is the spread of the registers' arrivals, which sign-off also reports as clock skew, and the ECO's clock comparison holds the insertion figures and the spread, not the setup skew.

Floorplan
---------

The outline follows from the macros and the synthesized netlist. Eight 512x32 macros of 683.1 by 416.54 um and the 1024x8 macro of 455.3 by 446.46 um cover 2,479,581 um², and the synthesized cells of revision A's RTL 264,740 um², so 45% utilization asks for a core of 6,098,491 um². The height is taken first: the larger of the height that this area gives at an aspect ratio (height over width) of 1.2 and the height that the west column needs, rounded up to whole rows of 2.72 um. The width is then the larger of the area over that height and the height over 1.2, rounded up to whole sites of 0.46 um, so the rounding never takes the aspect past 1.2. The core is 2,255.38 by 2,706.40 um (995 rows, aspect 1.2000) and the starting utilization 44.96%. The die adds 25.3 um on the west and east, which is the side channel of the flush macros, and 10.88 um on the south and north, so it is 2,305.98 by 2,728.16 um, 6,291,084 um², within the limit of 6,300,000 um².

The macros stand in two columns with a face channel below and above each macro. The west column holds 2,112.62 um of macros, and twelve spare rows (32.64 um) let the macro rows be chosen so that every top edge lies near its grid line, so its six face channels can be at most (2,706.40 − 2,112.62 − 32.64) / 6 = 93.52 um wide. They are 92 um. The busiest channel, between S0 and S1, used 71 met3 and 135 met1 tracks across its mouth in the routed layout with 100 um channels (run 011), against 135 and 270 tracks in 92 um.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Place
     - Content, south to north
   * - west column
     - preamble memory, S0, S1, P0, P1, mirrored so that the port-0 control face looks into the core
   * - east column
     - S2, S3, P2, P3, then the keep-out
   * - centre, west half
     - demapper input and correlator, low, where the ``dm_`` pins enter; engine 0 beside S0 to P1
   * - centre, east half
     - engine 1 beside S2 to P3
   * - centre, upper
     - power pass, tracker and estimator, between the profile banks
   * - centre, south
     - registers, report link output registers, clock and reset entry
   * - north-east corner
     - keep-out of 6% of the outline for the chip's sample-clock PLL, with a hard placement blockage and routing obstructions on met1 to met5

Each macro's top edge lies about 0.8 um above a multiple of 6.9 um, on the row grid. Soft blockages keep the placer out of the channel mouths. The ``dm_`` pins are on the west edge at the channel between the preamble memory and S0; the ``mac_``, ``s_axi_``, ``irq``, ``scan_``, clock and reset pins are on the south edge. Signals route on met1 to met4. The grid has met1 rails, met4 straps (vertical) and met5 straps (horizontal), met5 straps over the macros joined to their met4 rings, and block pins on met5 at the west and east edges only, where the chip's grid joins it. Static drop must stay within 3% per rail at the slow corner (ss_100C_1v60), where every other target is taken, with the workload's power at that corner and 6 mW per 512x32 macro and 3 mW for the 1024x8. Sign-off is given only the met5 pins on the west and east edges as feed points.

Global placement has no guides for the engines, which settle beside their banks, a density target of 0.45, a site of padding either side of each cell in its second pass, and the placer's swelling aimed at 80% of the tracks, the capacity that the global route leaves after its 20% adjustment of met1 and met2. The tracker keeps a square of low cell density (25% fill, at most 35%) where it first settles, which leaves room for revision B's window logic. Strips that held each engine beside its column, at a density of 0.5, took the global route a track over the adjusted met2 capacity at the mouth of the face channel between S0 and S1 once the tracker carried its rival power (run 040).

Spare cells
~~~~~~~~~~~

Forty clusters of spare cells let a late fix go in by metal alone. A cluster holds one sky130_fd_sc_hd__sdfxtp_1, two each of nand2_1, nor2_1 and inv_1, one each of and2_1, or2_1, xor2_1, mux2_1, a21oi_1, o21ai_1, buf_4, dlygate4sd3_1 and diode_2, and the conb_1 that ties it off: seventeen cells of about 120 um². They are inserted after the first global placement, where changes are likeliest.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Region
     - Clusters
     - Placement
   * - Peak tracker
     - 8
     - Spread over the tracker's registers, within 150 um of them. Those inside the tracker's placement region join its group.
   * - Register block
     - 6
     - Spread over the AXI registers, with the flop on ``s_axi_aclk``.
   * - Estimator and report link
     - 2 and 2
     - Spread over each module's registers.
   * - Face channels
     - 10
     - One on each face where a bank's read data leaves (port 1 on the north face of all nine macros, and port 0 on the preamble memory's south face), at the centre of the channel's registers. Where the placer took the bank's read registers out of the channel (P1's lie at the top of the centre), the cluster stands among them.
   * - Cover
     - 12
     - By greedy cover, each at the register that brings the most registers still beyond 290 um within that distance. They fall over the engines, the correlator and the demapper input.

Every register lies within 300 um of a cluster. Gate inputs are tied to the cluster's tie cell and outputs are left open, and gates, ties and diodes are held against sizing and removal. Each spare flop has its data input tied low and its output open, and is an ordinary sink and scan cell: the tree builder puts it on the nearest ungated leaf of its domain, it is stitched into its domain's chain, and it is held against sizing once the tree is built. A spare used as a register takes its reset from spare gates, like every other register. The spares add 680 cells (1.8% of the placed cells) and take no part in the starting utilization, which comes from the synthesized cells alone.

RTL freeze
----------

The revision A RTL was frozen at commit ba36710, where the testbench's twelve runs pass, coverage meets its bars without exclusions and the whole sign-off of the routed layout passes. A later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, given in its commit message and its run record. The one such change is the tracker's collided rule (commits 26e0f32 and 1519c46, run 040), on which the earlier RTL fails the collisions case. Every configuration was laid out again from it. Revision B changes the RTL only through its patch in ``eco/``.

Revision B
----------

Revision B makes the collision window wrap from bin 1,023 to bin 0 when ``CTRL.WRAP`` is 1, so an early modem whose peak straddles the wrap is counted once. ``WRAP`` travels with the zone map into the front and back parameter sets, on ungated ``clk`` registers, so it changes only between zones and a register reset never reaches a running search. In revision A, ``CTRL.WRAP`` is reserved and both parameter registers have their input tied to 0; they are kept through synthesis. Revision A also keeps the window module's boundary, at least 1.0 ns of placed slack on the tracker loop at the slow corner, and a region of low cell density around the tracker. Revision B is applied as an ECO to revision A's routed database: the ``CTRL.WRAP`` register and its read-back, and the window module's new inside, with the clock tree frozen and at most 250 cells added or moved.

Revision C
----------

Revision C adds an interrupt for collided arrivals. While ``IRQ_ENABLE[4]`` is 1, ``IRQ_STATUS[4]`` is set when the MAC takes an arrival report (type 0) whose collided bit [58] is 1, and ``irq`` follows as for any other enabled bit. Software clears the bit by writing 1 to ``IRQ_STATUS[4]`` with ``wstrb[0]`` set, as for bits 0 to 3. With ``IRQ_ENABLE[4]`` at 0 the bit never sets, and every port and register behaves exactly as in revision B. ``IRQ_ENABLE[4]`` reads back as written in revision C and reads 0 in revisions A and B, so software can tell revision C apart by writing 1 to it and reading it back.

The event reaches the register domain by the same path as ``IRQ_STATUS[0]``. The take (``mac_valid`` and ``mac_ready`` high at a ``clk`` edge t) is registered on ``clk`` in the following cycle and then held for two ``clk`` cycles, so that exactly one ``s_axi_aclk`` edge samples it, the first at or after t + 2. The enable that counts is the value that ``IRQ_ENABLE[4]`` holds going into that sampling edge, so a write of ``IRQ_ENABLE`` that takes effect at the same edge counts only from the next event. When a clear of bit 4 and a new event meet at the same ``s_axi_aclk`` edge, the event wins and the bit stays 1, as for bits 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect on the collision interrupt
   * - ``s_axi_aresetn`` alone
     - Clears ``IRQ_ENABLE[4]``, ``IRQ_STATUS[4]`` and ``irq``.
   * - ``rst_n`` alone
     - Clears an event still on its way (the registered take and the two holding stages). An event is on its way until the ``s_axi_aclk`` edge that samples it, so a clear that lands at that edge or later leaves the bit set. ``IRQ_ENABLE[4]``, ``IRQ_STATUS[4]`` and ``irq`` keep their values.

Revision C changes the RTL only through its patch in ``eco/``, which applies on top of revision B's patched copy.

Revision C is laid out from its RTL with revision A's settings, core and pins, so its outline, keep-out, pins, grid, feed points and forty spare clusters are revision A's. Its synthesis alone also gives the tracker's registers the period less the 1.0 ns tracker margin, because against the whole period it builds the compare of the registered bin's power with the next bin's as a ripple chain, which routing leaves under that margin. The metal-only change that made it on revision B's routed database through release 1.4 (``make eco-revc``, with its logic of five registers and twenty gates on the spare cells, the nets of revision B that it taps found by their function, and only the changed nets routed on met1 to met3) runs as it stands at commit 2e39385. On the layouts of run 040 three of the nets that it taps are no longer there to tap, so it is not part of the sign-off.

Compact derivative
------------------

The compact derivative, ``ranging_detector_compact``, is revision C's RTL laid out anew at a starting utilization of 55% in a die of at most 5,200,000 um². Its RTL is revision A's frozen RTL with the patches of revisions B and C applied to a copy, so it has revision C's ports, registers and behaviour and reads as revision C to software. Every other target is revision A's, among them the aspect range of 1.0 to 1.2, a keep-out of about 6% of its own outline, the pin edges and layers, the port budgets and at least 1.0 ns of slack on the tracker loop at the slow corner. It is not an ECO and never reopens revisions A, B or C.

The derivative's synthesized netlist holds 29,235 cells of 266,330 um², so with the macros a start of 55% asks for a core of about 4.99 mm². At an aspect of 1.2 the core would be 2,040.10 by 2,448.00 um, which leaves the centre between the columns' side channels 623.3 um wide. Arrangements in that outline routed tightest in the centre while the face channels used under half their tracks (run record Compact derivative: arrangements). The outline is therefore derived as in revision A but at an aspect of 1.15, which widens the centre and lowers the face channels. The core is 2,083.80 by 2,396.32 um (881 rows, aspect 1.1500) and the starting utilization 54.99%. The centre runs from x 733.70 to 1,400.70 um and is 667.00 um wide, against about 840 um in revision A. With the side channels and margins of revision A the die is 2,134.40 by 2,418.08 um, 5,161,150 um², within the limit of 5,200,000 um².

Kept in the west column as in revision A, the preamble memory would leave that column's six face channels only 2,396.32 − 2,112.62 = 283.70 um, under 48 um each. The preamble memory therefore stands in the centre, and each column holds four banks, 1,666.16 um in all. The west column's five face channels share 2,396.32 − 1,666.16 = 730.16 um against a setting of at least 138 um. They are 138.7 um below S0, 149.2 um between banks and 143.8 um above P1, and they keep their rows as in revision A. The east column ends under the keep-out, so its five channels share 1,996.48 − 10.88 − 1,666.16 = 319.4 um against a setting of at least 58 um. They are 70.7 um below S2, 59.5 um between banks and 70.3 um under the keep-out. An east channel keeps rows only in a band of 11 um (four rows) at the north face of the bank below it, where port 1's read data leaves, and the rest of the channel carries wires alone.

The preamble memory stands unmirrored at x 784.30 um, y 168.64 um. Its bottom edge lies 157.76 um above the core's south edge, the lowest row above the channel setting of 148 um at which its top edge lies on the 6.9 um grid within 0.6 um. Its side channels hold no rows. The west one, 50.6 um up to the west column's side channel, is wide because the memory's port 0 pins, low on its west face, stand level with S0's port 0 pins across it. The east one, 40 um beside its port 1 pins, lets the centre's south-north wires pass the memory's north-east corner.

The keep-out is 752.10 by 421.60 um, 6.14% of the outline, from x 1,382.30 um to the east edge and from y 1,996.48 um to the north edge. Its west edge is the east column's inner side channel edge (x 1,400.70 um) rounded down to the met4 strap pitch of 27.14 um. Its height is the one that gives 6% of the die, with the south edge rounded to the met5 strap pitch of 27.2 um.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Place
     - Content, south to north
   * - west column
     - S0, S1, P0, P1, mirrored and flush with the west core edge as in revision A, without the preamble memory
   * - east column
     - S2, S3, P2, P3, then the keep-out, as in revision A, with channels of 59.5 to 70.7 um that keep rows only at the read faces
   * - centre, south-west
     - preamble memory, unmirrored, with channels free of rows on its west and east sides
   * - centre, north-east
     - the tracker's region of low cell density, 339.0 um square, one face channel above P3's north face and against the keep-out's west edge (x 1,043.3 to 1,382.3 um, y 1,984.1 to 2,323.2 um)
   * - centre, elsewhere
     - the other units, with no placement guides for the engines, because the placer keeps every other cell out of a guide's region and a centre of 667 um has no room to spare
   * - north-east corner
     - keep-out, as in revision A

The pins keep revision A's edges and layers at positions of their own (Integration notes, Compact derivative). The ``dm_`` pins enter the west edge at the channel between S0 and S1, and ``clk`` enters the south edge about 45 um east of the core's centre line. The spare cells are as in revision A, with the face channel clusters at the same ten read faces, the north face of every macro and the preamble memory's south face.

Faster speed grade
------------------

The faster grade, ``ranging_detector_fast``, runs revision C's function with ``clk`` at 102.4 MHz, ten times the DOCSIS master clock, and ``s_axi_aclk`` at half of it, so that a receiver whose upstream path runs at that rate can feed the detector on its own clock. It is a new layout from RTL in revision A's outline, with revision A's die, keep-out, pin positions, grid and feed points, so that a chip floorplan takes either. It has revision C's ports, registers and behaviour and reads as revision C to software. It is not an ECO and never reopens revisions A, B, C or the compact derivative.

Its RTL is revision C's copy with the grade's own module files put over it (``fast/``), so ``rtl/`` is unchanged. Revision C's multiplier, square, compressor, divider and phase modules, which the grade's units no longer instantiate, leave its file list. The testbench is the one used for revision C, unchanged, at ``+period_ns=9.765``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 9.765 ns (102.4 MHz, rounded down)
     - 40 ns (25 MHz)
   * - register
     - ``s_axi_aclk``
     - 19.530 ns (51.2 MHz), rising on every other rising edge of ``clk``
     - 40 ns

The constraints give ``s_axi_aclk`` exactly twice ``clk``'s period, 1 ps below the specification's 19.531 ns. With the two rounded periods the timer finds no common edge within its reach and times every crossing over 1 ps, while at exactly 2:1 each crossing gets one whole ``clk`` period, as in the base grade. Uncertainty, derates and corners are the base grade's.

The port budgets stay in nanoseconds, because the chip's wires do not get faster, so the share inside the block is the period less the outside budget and the setup uncertainty: 9.765 − 4.9 − 0.37 = 4.495 ns for ``dm_`` inputs, 9.765 − 6.1 − 0.37 = 3.295 ns for ``mac_`` inputs and outputs, and 19.530 − 11.0 − 0.37 = 8.160 ns for the AXI4-Lite ports and ``irq``. ``mac_ready`` therefore drives only the report link's head registers (``u_back.u_report_link.u_head``), a module of its own that synthesis keeps, where it selects between the register's value for a take and its value for a wait.

An SRAM's read data leaves the macro after the falling edge, up to 0.58 ns later at ss with the typical view's 10% derate, so it has 9.765 / 2 − 0.58 − 0.37 = 3.93 ns of wire and logic before the next rising edge. Each bank's wrapper already registers the read data (``read_data``) before any logic, as in revision A, and these paths keep more than 1.6 ns at placement.

The tracker loop's path in revision C's routed layout takes about 10.1 ns at ss (1.714 ns of slack at 12.207 ns). At 9.765 ns, with 0.4 ns kept for a later change on the loop, it must lose 2.442 − 1.714 + 0.4 = 1.13 ns. The first trial's placement at the new clock split its worst path into the compare of the current bin's power with the arriving bin's (6.17 ns), the compare correction by the take signals (1.35 ns) and the insert position (0.91 ns), and its select path into the insertion select (3.99 ns), the fan-out to the entry bits (2.20 ns) and the entry multiplexers (0.74 ns).

Changes from revision C
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - peak tracker
     - The power pass gives the next bin's power code and collision reference a cycle before the bin arrives (``next_power``, ``next_reference``), and the tracker compares the bin after next with each entry, the current bin and the arriving bin a cycle early, registers the raw results and corrects them by the previous cycle's registered take signals and by the current ones. The window test of the next bin is made a cycle early in the same way. Each entry's move is registered, so each take signal is a three-input AND of registers. No 24-bit compare stays in the loop. The grade's base tracker is revision C's with the lookahead ports added and left unused, and the reports match it cycle for cycle.
   * - power pass
     - The four squares are summed in carry-save form and resolved by a prefix adder, in the cycle that revision C kept for its drain, so the pass ends at the same cycle. The compressor has its own input register, and the threshold's code is loaded a cycle later.
   * - transform engines
     - The butterfly keeps revision C's six cycles from read to write, because the engines' schedule is fixed. The twiddle is folded to the first quarter wave with the read address, the difference is split into three parts without a carry between them, and the complex product is built as Booth rows reduced in carry-save form over two cycles. An assertion checks every profile read against every write still in the pipeline.
   * - estimator
     - One arrival is read and multiplied while the one before is solved, so an arrival takes 27 cycles instead of 41. The numerator and the denominator are summed in carry-save form as the products arrive, the sums are resolved nine bits a cycle, and the divider compares in three 12-bit steps.
   * - report link
     - The head registers stand in a module of their own behind ``mac_ready``, and the queue counts a take one cycle late and adds it back before use.
   * - correlator
     - The bank parity and the choice between read and forwarded base word are registered a stage early, so the read data meets only a flat select before the accumulate.

The two cycle budgets hold: each engine takes 5,120 butterfly cycles a sum (5,126 cycles from the first read to the last write), and the back end's busy time per zone, from the transform's start to the estimator's return to idle, stays below the 7,200-cycle zone spacing. The timeline of the grade differs from revision C's only in the estimator's part.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step, cycles after the zone's last subcarrier
     - revision C
     - faster grade
   * - transform of both sums
     - about 5,150
     - about 5,150
   * - search window (up to 1,023 bins)
     - about 6,450
     - about 6,450
   * - estimator, cycles per arrival
     - 41
     - 27
   * - estimator, eight arrivals
     - 328
     - 244
   * - back end busy per zone, sustained workload (worst zone)
     - 6,512
     - 6,428
   * - last report leaves, sustained workload (worst zone; limit 7,200)
     - 6,522
     - 6,438

The two measured rows come from ``make busy-time`` and ``make fast-busy`` and from the testbench's ``report_latency`` figure.

Layout
~~~~~~

The floorplan takes revision A's core (2,255.38 by 2,706.40 um) from the settings and copies every pin's layer and box from revision A's floorplan, so the die, keep-out, pins, grid and feed points are revision A's. The macro arrangement is revision A's, because the placed paths did not call for a change. The grade's synthesized netlist is larger than revision A's (33,711 cells, 341,924 um² at the floorplan), so its starting utilization is 46.22%, a result rather than a target.

Placement is revision A's (see Floorplan) with two changes. The grade's tracker is half as large again as revision A's (35,971 um²) and filled its square's met2 a track over the global route's adjusted capacity, so the square is drawn for a fill of 22% rather than 25%. At 9.765 ns the extracted wires took up to 0.18 ns more than the global route's estimate from a port path that the repair had left at its margin, so the grade's repair aims 0.3 ns past setup rather than 0.1 ns. The spare cells follow revision A's rules with 40 clusters, which keep every register within 300 um.

The clock structure is drawn as revision A's: a trunk from the south edge to the root, the unit gates on the root and an H-tree of eight taps for the ungated sinks, with delay cells that balance the groups' mean arrivals. In revision A's placement the engines' registers ran along the macro columns, and their leaf trees spread by 0.23 to 0.36 ns at ss. An H-tree of its own below each unit gate shortened them, but its wires overflowed the global route at the mouth of S0's north face channel, so it was not kept. Without the engines' strips their registers gather beside their banks, and the routed ``clk`` tree reaches its 6,821 sinks with a mean insertion delay of 4.80 ns and a spread of 0.59 ns at ss, 6% of the period, against revision A's 5.01 and 0.68 ns (run 032).

Low-power derivative
--------------------

The low-power derivative, ``ranging_detector_low_power``, runs revision C's function at 81.92 MHz with less power: each SRAM port's clock runs only in the cycles in which the port is accessed. It has revision C's ports, registers, modes and behaviour, and revision A's die, keep-out, pin positions, grid, feed points, macro arrangement and forty spare clusters, so it is a drop-in for revision A and reads as revision C to software. It is a new layout from RTL, not an ECO, and never reopens another level.

Its RTL is revision C's copy with the derivative's own module files put over it (``lowpower/``), so ``rtl/`` and ``fast/`` are unchanged. The testbench is the one used for revision C, unchanged, with revision C's cases.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off takes the power of each instance from the final netlist with its parasitics and the activity of the sustained workload at ss. Summed by unit and by class (``make power-units`` on revision C's sign-off of run 036), revision C draws 63.94 mW besides the 51 mW that the IR analysis adds for the SRAMs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Revision C, mW
     - Largest parts
   * - SRAM ports
     - 38.76
     - 2.26 mW for each port of a 512x32 bank, 0.77 and 1.55 mW for the preamble memory's ports
   * - logic
     - 9.72
     - timing repair buffers 4.8, the report link's head 1.6
   * - registers
     - 8.13
     - engines 1.9 each, back end 0.4
   * - clock network
     - 7.32
     - leaf trees below the taps 3.4, gated trees 2.6, H-tree 0.7

The SRAM views charge 13.8 pJ on every edge of a 512x32 port's clock pin and 9.39 pJ on the 1024x8's, whatever the chip select says, and no other pin carries internal power. Each port's share is that energy times its clock pin's transitions. An idle port whose clock runs therefore costs as much as a busy one.

Busy cycles
~~~~~~~~~~~

A counter bound to the memory models (``make port-busy``) counts, on the sustained workload of revision C, each port's clock edges and the edges at which its chip select is active. The workload has six zones in 49,418 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Port
     - Access
     - Busy edges per zone
     - Busy share of edges
     - Idle share
   * - S0 to S3, port 0
     - correlator write
     - 533
     - 6.5%
     - 93.5%
   * - S0 to S3, port 1
     - correlator read, transform stage 0
     - 704
     - 8.6%
     - 91.4%
   * - P0 to P3, port 0
     - transform write
     - 5,120
     - 62.2%
     - 37.8%
   * - P0 to P3, port 1
     - transform, power pass and estimator read
     - 5,120 to 5,122
     - 62.2%
     - 37.8%
   * - preamble memory, port 0 (``s_axi_aclk``)
     - AXI writes and reads
     - 128
     - 3.1%
     - 96.9%
   * - preamble memory, port 1
     - correlator read
     - 2,133
     - 25.9%
     - 74.1%

The sustained workload writes 768 preamble words and reads none over AXI, so its port 0 count is all writes. AXI reads use the same port and count the same way, one edge each; the testbench's preamble case makes six of them among its 69 writes.

Expected saving
~~~~~~~~~~~~~~~

A port whose clock runs only at its busy edges saves its idle share of its power: 0.935 × 2.26 + 0.914 × 2.26 = 4.18 mW in each sum bank, 2 × 0.378 × 2.28 = 1.72 mW in each profile bank, and 0.969 × 0.77 + 0.741 × 1.55 = 1.90 mW in the preamble memory, 25.5 mW in all. That is 40% of revision C's power, before the gates' own cost and the edges that a gate must pass beyond the accesses. A clock gate (sky130_fd_sc_hd__sdlclkp_4) drew 6.4 uW on the workload and a delay cell 2.8 uW in revision C, so eighteen gates and their balancing cost well under 1 mW. The goal of 54.3 mW asks for 9.6 mW.

Clocking
~~~~~~~~

Each SRAM port's clock pin is driven by a clock gate of its own, eighteen in all, each behind the clock gate wrapper with its test enable on ``scan_en``, so that shift mode clocks every macro as before. The gate's enable is the port's access in the next cycle, loaded into a register beside the gate (``write_open``, ``read_open``, ``port_open``). The units give the next values of the registers that decide each access (the engines' ``issuing``, stage and half, the correlator's pipeline valid bits, bin parity and half, the power pass's and estimator's read request, the register block's port claim), and the bank ports decode them per port as they decode the registered values for the chip selects. A port's own chip select still decides each access, so a gate held open costs only power and a gate held closed stops an access that the testbench sees. Every gate is open while its domain's reset is asserted.

A write port also takes the edge after each write. A macro registers its control inputs at each clock edge, and with the clock stopped after a write its input registers would hold that write; the memory model then takes a later read of the same word on the other port for a collision and returns unknown data. The extra edge registers the deselect. It adds 2,143 edges to each sum bank's port 0 on the workload, where writes alternate between the banks of a pair, and 14 to each profile bank's, whose writes come in bursts.

Read data registers capture only in the cycle after a read (``read_done``, the chip select delayed a cycle). Revision C's captured in every cycle and used the value only in that cycle, so nothing that the logic reads changes.

On the sustained workload, the derivative's eighteen ports see 298,520 clock edges where revision C's saw 864,815:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Revision C edges
     - Derivative edges
     - Busy edges
   * - S0 to S3, port 0
     - 49,418
     - 5,340 to 5,343
     - 3,200
   * - S0 to S3, port 1
     - 49,418
     - 4,232
     - 4,224
   * - P0 to P3, port 0
     - 49,418
     - 30,734
     - 30,720
   * - P0 to P3, port 1
     - 49,418
     - 30,731 to 30,740
     - 30,723 to 30,732
   * - preamble memory, port 0
     - 24,709
     - 1,540
     - 768
   * - preamble memory, port 1
     - 49,418
     - 12,808
     - 12,800

Finer gates on register groups and held operands at the engines' and the estimator's multipliers were not added: the SRAM gates alone bring the derivative well under the goal (see Power), so the figures show no need for them, and registers and logic are left as revision C's.

No change costs a cycle, a register that software reads or a test mode. The transform still takes 5,120 butterfly cycles a sum, the back end's busy time per zone is revision C's (``make low-power-busy``), and the tracker's cycle match holds (``make low-power-cycle-match``).

The reset synchronizers' bypass (``reset_sync``) is the kit's multiplexer, instantiated. As written in revision C it was synthesized here into a multiplexer with a consensus term, through which ``rst_n`` reached every clock gate's enable with ``scan_mode`` low, and sign-off's crossing check failed on it. The function is revision C's.

Power
~~~~~

Sign-off's power of each instance on the sustained workload at ss, summed by ``make power-units`` (revision C from run 036, the derivative from run 038):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Unit or class
     - Revision C, mW
     - Derivative, mW
     - Change, mW
   * - sum banks S0 to S3, each
     - 4.63
     - 0.56
     - −4.07
   * - profile banks P0 to P3, each
     - 4.69
     - 3.02 to 3.03
     - −1.66
   * - preamble memory
     - 2.35
     - 0.51
     - −1.84
   * - clock network
     - 7.32
     - 6.81
     - −0.51
   * - cells added by the layout (repair buffers, spares, port buffers)
     - 6.59
     - 5.32
     - −1.27
   * - engines 0 and 1
     - 3.06, 3.04
     - 3.23, 3.15
     - +0.28
   * - back end
     - 2.26
     - 2.28
     - +0.02
   * - other units
     - 2.01
     - 2.06
     - +0.05
   * - SRAM ports (class)
     - 38.76
     - 13.71
     - −25.05
   * - registers (class)
     - 8.13
     - 8.28
     - +0.15
   * - logic (class)
     - 9.72
     - 8.85
     - −0.87
   * - clock network (class)
     - 7.32
     - 6.88
     - −0.44
   * - all
     - 63.94
     - 37.71
     - −26.23

The SRAM ports save 25.05 mW, close to the 25.06 mW that their clock edges on the workload give. The clock network class holds the eighteen gates and the 170 delay cells of the balancing, 0.42 mW against revision C's 0.13 mW, and less leaf tree. Logic falls with fewer repair buffers in the compact derivative's placement. The goal of 54.3 mW is met with 16.6 mW to spare, so the derivative adds no finer register gates.

Layout
~~~~~~

The floorplan is revision A's, with its core from the settings and every pin copied from revision A's floorplan, so the die, keep-out, pins, grid and feed points are revision A's, and so is the macro arrangement. The synthesized netlist (29,059 cells, 265,694 um² at the floorplan) starts at 44.98% utilization.

Placement is revision A's (see Floorplan). Right after global placement each SRAM port's gate moves into the face channel at the end of its macro nearer its clock pin, 20 um from the side channel's mouth, since port 0's pin faces the side channel under its hard blockage, and the OR of its enable and the enable register stand beside it. The spare cells follow revision A's rules with 40 clusters. The eighteen enable registers, some at the die's edge, are admitted into the face channels and beyond the clusters' 300 um reach, and the floorplan check counts them.

The clock structure is revision A's trunk, root and H-tree of eight taps, with the unit gates on the root. The H-tree's region spans the SRAM gates, as it spanned the pins. Each SRAM gate hangs on a buffer of its own beside the nearest node one level above the taps, so that the gates' wires do not slow the H-tree, and delay cells ahead of each gate bring its pin to the latest group's mean arrival. Delay cells ahead of the root would bring the latest group's mean arrival at placement up to 3.10 ns. It arrives at 3.145 ns without them, and both clocks' routed mean insertion stays within 0.12 ns of revision A's at ss and ff (integration notes, Low-power derivative).
