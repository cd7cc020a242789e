Interface
=========

The ranging detector has one core clock (``clk``, 81.92 MHz), one register clock (``s_axi_aclk``, 40.96 MHz, rising on every other rising edge of ``clk``), an input stream from the demapper, a report link to the MAC, an AXI4-Lite slave and scan access. All inputs are sampled and all outputs change on the rising edge of their clock. Behaviour, number formats and budgets are in the specification; this page gives what can be seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 12.207 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted and released through a two-stage synchronizer.
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - Register clock, 24.414 ns, rising edges on every other rising edge of ``clk``.
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - Register reset, active low. Asserted and released through a two-stage synchronizer.
   * - ``dm_valid``
     - in
     - 1
     - clk
     - One subcarrier is present in this cycle. There is no ready.
   * - ``dm_i``, ``dm_q``
     - in
     - 16 each
     - clk
     - In-phase and quadrature value, two's complement.
   * - ``dm_first``
     - in
     - 1
     - clk
     - With ``dm_valid``: first subcarrier (index 0) of a symbol.
   * - ``dm_half``
     - in
     - 1
     - clk
     - With ``dm_first``: the symbol belongs to the second preamble half (B) when 1, the first (A) when 0.
   * - ``dm_zone_start``
     - in
     - 1
     - clk
     - With ``dm_first``: the symbol is the first of a ranging zone.
   * - ``dm_kind``
     - in
     - 1
     - clk
     - With ``dm_zone_start``: zone kind, 0 for initial ranging, 1 for fine ranging.
   * - ``dm_zone_end``
     - in
     - 1
     - clk
     - With ``dm_valid``: last subcarrier of the zone.
   * - ``mac_data``
     - out
     - 64
     - clk
     - Report word (see Report word).
   * - ``mac_valid``
     - out
     - 1
     - clk
     - A report is offered. Once high it stays high, with ``mac_data`` unchanged, until ``mac_ready`` is sampled high.
   * - ``mac_ready``
     - in
     - 1
     - clk
     - The MAC takes the report in a cycle where ``mac_valid`` and ``mac_ready`` are both high.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - s_axi_aclk
     - Write channels: ``awvalid``, ``awready``, ``awaddr[12:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``.
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - s_axi_aclk
     - Read channels: ``arvalid``, ``arready``, ``araddr[12:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``.
   * - ``irq``
     - out
     - 1
     - s_axi_aclk
     - Interrupt, active high, level: any bit set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, registered on ``s_axi_aclk``. It rises one ``s_axi_aclk`` edge after the bits that set it. In revision C this includes bit 4.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - 
     - Scan test mode. Bypasses the reset synchronizers. 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - 
     - Chains 0 to 3 are on ``clk``, chain 4 on ``s_axi_aclk``. The RTL ties ``scan_out`` low and leaves ``scan_in`` unread; the chains are stitched in the layout.

The AXI4-Lite protection signals (``awprot``, ``arprot``) are not present, because every access is treated alike. Address bits [1:0] are ignored.

Demapper stream
---------------

A zone is a sequence of symbols. Each symbol is a run of subcarriers with ``dm_valid`` high, the first of which has ``dm_first`` high. Subcarrier index k counts from 0 at ``dm_first``; the subcarriers of a symbol may be spread over any number of cycles. The first symbol of a zone has ``dm_zone_start`` high on its first subcarrier, together with ``dm_kind``. The zone's last subcarrier has ``dm_zone_end`` high. Every symbol of a zone carries exactly the zone map's subcarrier count N, and each half carries exactly the map's symbol count; the symbols of the two halves may come in any order. A subcarrier outside a zone is ignored, and so is every subcarrier while the core is in reset. ``CTRL.ENABLE`` is checked at zone start: a zone start while it is 0 is ignored, and a zone that has started completes even if ``ENABLE`` is cleared meanwhile.

The stream obeys two spacing rules, which come from the OFDMA frame: the MAC schedules at most one ranging zone per frame, and a frame of at least six symbols lasts more than 10,000 cycles. A zone's last subcarrier comes at least 7,200 cycles after the previous zone's last subcarrier (12,300 with one transform engine), and a zone's first subcarrier comes at least 600 cycles after the previous zone's last subcarrier (1,100 with one engine), because zones lie in different OFDMA symbols, which are at least 20 us (1,638 cycles) apart while the demapper sends at most 1,024 subcarriers of a symbol. A zone that breaks the first rule is processed and flagged late. One that breaks the second may be dropped (see Zone outcomes in the specification).

Report word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - type
     - 0 arrival, 1 no arrival (the zone has none), 2 summary of missing zones, 3 not used.
   * - [61]
     - last
     - 1 on the last report of a zone, and on every summary.
   * - [60]
     - kind
     - Zone kind, 0 initial, 1 fine. 0 in a summary.
   * - [59]
     - late
     - The zone ended less than the minimum spacing after the previous accepted zone. 0 in a summary.
   * - [58]
     - collided
     - Arrival only: a second arrival was seen inside this arrival's collision window, judged against this arrival's reported power (specification, Peak tracker).
   * - [57:55]
     - index
     - Arrival only: position in the zone's list, 0 for the strongest.
   * - [54:47]
     - sequence
     - Zone sequence number. In a summary: the first missing zone's number.
   * - [46:31]
     - delay
     - Arrival only: delay in 1/64 bin, unsigned, modulo 65,536. In a summary, [46:39] is the count of dropped zones and [38:31] the count of malformed zones, each saturating at 255.
   * - [30:15]
     - power
     - Arrival only: bits [23:8] of the compressed power of the peak bin.
   * - [14:3]
     - phase
     - Arrival only: phase of B times the conjugate of A at the peak bin, in units of 2π/4,096, two's complement.
   * - [2:0]
     - 
     - 0.

Fields that do not apply to a report's type are 0.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes. A write updates the bytes whose ``wstrb`` bit is set. Every register resets to 0 on ``s_axi_aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``: the core accepts zones. [1] ``WRAP``: collision windows wrap from bin 1,023 to bin 0. In revision A this bit is reserved: it reads 0 and writes have no effect. In revision B it is implemented and reads back as written.
   * - 0x004
     - ``STATUS``
     - RO
     - [0] a zone is being accumulated. [1] the back end (transform, passes, estimator) is busy. [2] a preamble write is held. [6:3] reports waiting in the queue (0 to 9). [15:8] sequence number that the next zone will get.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - Sticky events, each cleared by writing 1 with ``wstrb[0]`` set: [0] a zone's last report was taken by the MAC, [1] a zone was dropped, [2] a zone was malformed, [3] a zone was late, set at the late zone's end, [4] an arrival report with its collided bit [58] set was taken by the MAC while ``IRQ_ENABLE[4]`` was 1, where the enable that counts is the value held going into the ``s_axi_aclk`` edge that samples the take, so a write of ``IRQ_ENABLE`` that takes effect at that edge counts only from the next event. Bit 4 exists in revision C only and reads 0 in revisions A and B. An event that arrives in the same ``s_axi_aclk`` cycle as a clear of its bit leaves the bit set.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [4:0] enables for the bits of ``IRQ_STATUS``. Bit 4 is reserved in revisions A and B, where it reads 0 and writes have no effect. In revision C it reads back as written, and ``IRQ_STATUS[4]`` can only be set while it is 1.
   * - 0x100 + 0x20·K
     - ``ZONE_SIZE``
     - RW
     - Zone map of kind K (0 initial, 1 fine). [9:0] subcarrier count minus one (N − 1). [18:16] log2 of the symbol count per half (values over 4 act as 4).
   * - 0x104 + 0x20·K
     - ``SEARCH``
     - RW
     - [9:0] first bin of the search window. [26:16] search length in bins (0 to 1,024; the core uses at most 1,023 − W).
   * - 0x108 + 0x20·K
     - ``NOISE``
     - RW
     - [9:0] first bin of the noise window. [19:16] log2 of the noise window length (values over 8 act as 8).
   * - 0x10C + 0x20·K
     - ``THRESHOLD``
     - RW
     - [15:0] threshold factor, unsigned, 8 fractional bits.
   * - 0x110 + 0x20·K
     - ``WINDOW``
     - RW
     - [3:0] collision window half-width W in bins. [10:8] collision shift: a weaker local maximum marks a collision when its power is at least the arrival's reported power divided by 2 to this power.
   * - 0x1000 to 0x1FFC
     - ``PREAMBLE``
     - RW
     - Preamble memory, word w (0 to 1,023) at 0x1000 + 4·w, in bits [7:0]. Words 0 to 511 hold the initial preamble, 512 to 1,023 the fine preamble. Only ``wstrb[0]`` matters.

Any other address reads 0 with an OKAY response and ignores writes. Every response is OKAY.

Preamble words
~~~~~~~~~~~~~~

Bin k of kind K is in word 512·K + k[9:1]. Bits [3:0] of the word belong to the even bin and bits [7:4] to the odd bin. Of each bin's four bits, the lower two give the first half's symbol and the upper two the second half's. Of each two, the lower bit is the sign of the real part and the upper bit the sign of the imaginary part (1 for −1). The preamble value is therefore (1 − 2·s_re) + j(1 − 2·s_im).

Transfers that meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Write to ``CTRL``, a zone map or ``THRESHOLD`` while a zone runs
     - The running zone keeps the map that it sampled at its start. The next zone to start samples the new value. A zone whose first subcarrier is taken before the ``s_axi_aclk`` edge at which the write takes effect samples the old value, and one taken at that edge or later samples the new value.
   * - Read and write of one register, accepted in the same ``s_axi_aclk`` cycle
     - The read returns the value from before the write.
   * - Write and read channels both valid
     - Both are served, each one transfer at a time. The order between a read and a write to different addresses is free.
   * - Preamble write to the kind of the zone being accumulated
     - The write response (and the write itself) is held until the zone's last accumulate has landed, or until the zone ends as malformed. ``STATUS[2]`` is 1 meanwhile. The running zone never sees the new value. Reads and writes to other addresses wait behind it only on the write channel.
   * - Preamble write to the other kind while a zone runs
     - The write lands at once. The running zone does not read those words.
   * - Preamble read while a zone runs
     - Served at once, with the memory's current contents.
   * - Zone start while the previous accepted zone still holds the sums (from its end until its transform's first stage has read them)
     - The new zone is dropped: it gets a sequence number, its subcarriers are ignored, ``IRQ_STATUS[1]`` is set and it is counted in the next summary. The stream's spacing rule excludes this case only after a zone that found the back end free. A zone that waited for the back end frees the sums within 600 cycles (1,100 with one engine) after the previous zone's last report has entered the queue, so a start after that is taken.
   * - Zone end while the back end still works on an earlier zone
     - The zone waits with its sums held, then is transformed. Its reports are late if its end broke the spacing rule.
   * - ``mac_ready`` low with the queue full, or with a summary queued ahead of a zone's first report
     - The estimator stops until its report can enter. No report is lost. A long stall delays the next transform, which can lead to dropped zones.
   * - Core reset during an AXI transfer
     - The AXI transfer completes. A held preamble write is released.
   * - Register reset during a zone
     - The zone completes with the parameters that it sampled. AXI ready outputs are low while the reset lasts; ``irq`` is low.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Clears the zone in progress, the transform, the passes, the estimator, the report queue, the summary counts, the sequence number and any interrupt event still on its way to ``s_axi_aclk``. ``mac_valid`` is low from the third rising ``clk`` edge after ``rst_n`` falls until the queue holds a new report. A report taken at that edge is delivered, and its interrupt event is lost. Subcarriers are ignored until the third rising edge after ``rst_n`` rises, and taken from then on. The AXI side keeps its registers, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` included, and sees ``STATUS`` bits [2:0] and [6:3] at 0.
   * - ``s_axi_aresetn`` alone
     - 4 ``s_axi_aclk`` cycles
     - Clears every register and the AXI channel state, and drops a held preamble write. ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low from the third rising ``s_axi_aclk`` edge after ``s_axi_aresetn`` falls until the third edge after it rises, and an access may start in the cycle after that; ``irq`` is low. The core finishes every zone that it has sampled.
   * - Both
     - 4 ``s_axi_aclk`` cycles
     - Both effects. The preamble memory keeps its contents through any reset.

A reset input may change at any time. Each domain's reset is synchronized in assertion and release and acts through the registers' data inputs, and clock gates are held open while it is asserted, so every clear is a timed path within its own domain and the other domain never samples a register in the middle of a clear.

Faster speed grade
------------------

The faster grade (``ranging_detector_fast``) has revision C's ports, report word, registers, transfer rules and resets, with ``clk`` at 102.4 MHz and ``s_axi_aclk`` at 51.2 MHz. The minimum reset lengths are counted in cycles and stay as above. The one change seen at the ports is the report timing within the 7,200 cycles: the estimator takes 27 cycles an arrival instead of 41, so a zone's reports leave earlier than revision C's (the first 14 cycles later, the second in the same cycle, each later one earlier), and the order of reports, their words and the valid/ready rules are unchanged.

Low-power derivative
--------------------

Nothing changes at the ports of the low-power derivative (``ranging_detector_low_power``): its ports, clocks, report word and timing, registers, transfer rules and resets are revision C's, cycle for cycle.
