module ranging_detector_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int StimDepth = 131072;
  localparam int ExpectDepth = 16384;
  localparam int LatencyLimit = 7200;

  localparam bit [7:0] OpSubcarrier = 8'h01;
  localparam bit [7:0] OpWrite = 8'h02;
  localparam bit [7:0] OpRead = 8'h03;
  localparam bit [7:0] OpReady = 8'h04;
  localparam bit [7:0] OpCoreReset = 8'h05;
  localparam bit [7:0] OpAxiReset = 8'h06;
  localparam bit [7:0] OpMark = 8'h07;
  localparam bit [7:0] OpIrq = 8'h08;
  localparam bit [7:0] OpEnd = 8'hff;

  logic clk;
  logic rst_n;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic dm_valid;
  logic [15:0] dm_i;
  logic [15:0] dm_q;
  logic dm_first;
  logic dm_half;
  logic dm_zone_start;
  logic dm_kind;
  logic dm_zone_end;
  logic [63:0] mac_data;
  logic mac_valid;
  logic mac_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [12:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [12:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  ranging_detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .dm_valid(dm_valid),
    .dm_i(dm_i),
    .dm_q(dm_q),
    .dm_first(dm_first),
    .dm_half(dm_half),
    .dm_zone_start(dm_zone_start),
    .dm_kind(dm_kind),
    .dm_zone_end(dm_zone_end),
    .mac_data(mac_data),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin : clocks
    real period;
    real low;
    real high;
    period = 12.207;
    void'($value$plusargs("period_ns=%f", period));
    low = $floor(period * 500.0) / 1000.0;
    high = period - low;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(low);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(high);
      clk = 1'b0;
    end
  end

  typedef struct {
    bit write;
    bit [12:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [31:0] mask;
    int cycle;
    bit hold;
    bit race;
  } axi_op_t;

  logic [127:0] stim [StimDepth];
  logic [63:0] expected [ExpectDepth];
  string case_name;
  string case_dir;
  int stim_count;
  int stim_pos;
  int report_count;
  int taken_count;
  int axi_count;
  int axi_cut;

  int phase;
  int stall_pct;
  int seed;
  bit trace;
  bit keep_going;
  int mismatches;
  string first_mismatch;
  bit irq_service;
  bit scan_test;
  int sync_edges;
  int epilogue;
  bit read_held;
  bit failed;
  bit [31:0] random_state;

  int edge_next;
  int cycle0_edge;
  int cycle;

  // core side
  bit ready_level;
  bit stall_low;
  int stall_left;
  int last_ready_low;
  int core_reset_end;
  int core_reset_fall;
  bit quiet;
  int quiet_from;
  bit offer_waiting;
  logic [63:0] offer_data;

  // latency marks
  int mark_cycle [256];
  bit mark_pending [256];
  bit mark_free [256];
  int marks_pending;
  int zones_measured;
  int worst_latency;

  bit end_seen;
  bit finished;
  int end_limit;
  int drain;

  // preamble write hold
  bit zone_open;
  bit zone_kind;
  int zone_start_cycle;
  bit early_answer;
  bit judge_answer;
  int op_accepted;

  // register side
  bit arst_pending;
  int arst_cycle;
  int arst_length;
  int axi_reset_end;
  int axi_quiet_from;
  int axi_quiet_to;
  int axi_allowed_from;
  axi_op_t axi_queue [$];
  axi_op_t op;
  bit op_active;
  int op_start;
  int aw_delay;
  int w_delay;
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_waiting;
  logic [1:0] b_held;
  bit r_waiting;
  logic [33:0] r_held;

  // interrupt mirror
  bit [4:0] irq_enable;
  bit enable_known;
  int enable_settle;
  bit status_set;
  bit status_known;
  int status_settle;
  bit clear_active;
  bit clear_queued;
  int last_report_edge;
  bit mirror_reset_pending;
  bit take_in_reset;

  // a clear of IRQ_STATUS that meets a collided report's take
  bit race_waiting;
  bit race_go;

  // a core reset placed against a collided report's take
  bit placed_armed;
  int placed_clear;
  bit placed_aligned;
  int placed_length;
  int placed_take;

  // a register reset placed against a collided report's take
  bit axi_placed_armed;
  int axi_placed_sampled;
  int axi_placed_between;
  int axi_placed_length;
  int axi_placed_take;
  int axi_placed_clear;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (type %0d last %0d kind %0d late %0d collided %0d index %0d sequence %0d delay %0d power %0d phase %0d)",
                     word, word[63:62], word[61], word[60], word[59], word[58], word[57:55], word[54:47],
                     word[46:31], word[30:15], $signed(word[14:3]));
  endfunction

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // case files
  task automatic load_case();
    string path;
    bit [7:0] opcode;
    for (int i = 0; i < StimDepth; i++) stim[i] = '0;
    for (int i = 0; i < ExpectDepth; i++) expected[i] = '0;
    path = {case_dir, "/", case_name, "/stim.mem"};
    $readmemh(path, stim);
    path = {case_dir, "/", case_name, "/expected.mem"};
    $readmemh(path, expected);

    stim_count = 0;
    while (stim_count < StimDepth && stim[stim_count][95:88] !== OpEnd) begin
      opcode = stim[stim_count][95:88];
      if ($isunknown(stim[stim_count]) || !(opcode inside {[OpSubcarrier:OpIrq]})) begin
        fail($sformatf("%s: stimulus line %0d is not a record", case_name, stim_count + 1));
        return;
      end
      if (irq_service && opcode inside {OpWrite, OpRead} && stim[stim_count][44:34] inside {11'd2, 11'd3}) begin
        fail($sformatf("%s: the case accesses the interrupt registers, which +irq drives", case_name));
        return;
      end
      stim_count++;
    end
    if (stim_count == StimDepth) begin
      fail($sformatf("%s: no END record", case_name));
      return;
    end
    stim_count++;

    if ($isunknown(expected[0]) || expected[0] >= ExpectDepth) begin
      fail($sformatf("%s: bad report count", case_name));
      return;
    end
    report_count = int'(expected[0]);
  endtask

  // core side, once for each clk edge
  task automatic core_step(input logic valid_now, input logic [63:0] data_now);
    logic [127:0] record;
    bit subcarrier;
    bit taken;
    int latency;
    bit [7:0] sequence_number;
    bit [31:0] noise;
    string message;
    int lead;

    rst_n = edge_next >= core_reset_end;
    if (!s_axi_aresetn && edge_next >= axi_reset_end) s_axi_aresetn = 1'b1;

    // records of this cycle
    subcarrier = 1'b0;
    judge_answer = 1'b0;
    while (!end_seen && cycle >= 0 && stim_pos < stim_count && stim[stim_pos][127:96] <= cycle) begin
      record = stim[stim_pos];
      stim_pos++;
      if (record[127:96] != cycle) fail($sformatf("stimulus record %0d is out of order", stim_pos));
      case (record[95:88])
        OpSubcarrier: begin
          if (subcarrier) fail($sformatf("two subcarriers in cycle %0d", cycle));
          subcarrier = 1'b1;
          dm_valid = 1'b1;
          dm_i = record[31:16];
          dm_q = record[15:0];
          dm_first = record[32];
          dm_half = record[33];
          dm_zone_start = record[34];
          dm_zone_end = record[35];
          dm_kind = record[36];
          if (record[32] && record[34]) begin
            zone_open = 1'b1;
            zone_kind = record[36];
            zone_start_cycle = cycle;
            early_answer = 1'b0;
          end
          if (record[35] && zone_open) begin
            zone_open = 1'b0;
            judge_answer = early_answer;
            early_answer = 1'b0;
          end
        end
        OpWrite: axi_queue.push_back('{1'b1, record[44:32], record[31:0], record[51:48], 32'hffffffff, cycle, 1'b0,
                                       record[45]});
        OpRead: axi_queue.push_back('{1'b0, record[44:32], record[31:0], 4'h0, record[87:56], cycle, 1'b0, 1'b0});
        OpIrq:
          if (irq !== record[0]) fail($sformatf("irq is %b, expected %0d", irq, record[0]));
        OpReady: ready_level = record[0];
        OpCoreReset:
          if (record[45]) begin
            placed_armed = 1'b1;
            placed_clear = int'(record[17:16]);
            placed_aligned = record[18];
            placed_length = int'(record[15:0]);
            placed_take = -1;
          end else start_core_reset(int'(record[15:0]));
        OpAxiReset:
          if (record[45]) begin
            axi_placed_armed = 1'b1;
            axi_placed_sampled = int'(record[18:16]);
            axi_placed_between = int'(record[19]);
            axi_placed_length = int'(record[15:0]);
            axi_placed_take = -1;
          end else begin
            arst_pending = 1'b1;
            arst_cycle = cycle;
            arst_length = int'(record[15:0]);
          end
        OpMark: begin
          if (judge_answer)
            fail("a preamble write to the kind of the running zone was answered before the zone ended");
          sequence_number = record[7:0];
          if (!mark_pending[sequence_number]) marks_pending++;
          mark_pending[sequence_number] = 1'b1;
          mark_cycle[sequence_number] = cycle;
          mark_free[sequence_number] = marks_pending == 1 && rst_n;
          if (rst_n) quiet = 1'b0;
        end
        OpEnd: begin
          end_seen = 1'b1;
          end_limit = int'(record[31:0]);
        end
        default: ;
      endcase
    end

    // idle subcarrier inputs carry noise
    if (!subcarrier) begin
      noise = next_random();
      dm_valid = 1'b0;
      dm_i = noise[15:0];
      dm_q = noise[31:16];
      noise = next_random();
      dm_first = noise[0];
      dm_half = noise[1];
      dm_zone_start = noise[2];
      dm_zone_end = noise[3];
      dm_kind = noise[4];
    end

    // mac_ready with optional random stalls
    if (stall_pct > 0) begin
      if (stall_left == 0) begin
        stall_low = (next_random() % 100) < stall_pct;
        stall_left = 1 + int'(next_random() % 24);
      end
      stall_left--;
    end
    if (scan_test && epilogue == 0 && edge_next >= 3 && valid_now === 1'b1 && taken_count == report_count - 1) begin
      if (data_now !== expected[report_count])
        fail($sformatf("report %0d of %0d differs\n  expected %s\n  got      %s", report_count, report_count,
                       describe(expected[report_count]), describe(data_now)));
      epilogue = 1;
      axi_queue.push_back('{1'b0, 13'h000, 32'h0, 4'h0, 32'h0, cycle, 1'b1, 1'b0});
    end
    mac_ready = ready_level && !stall_low && epilogue != 1;

    // a waiting race write lets a collided arrival report go only on an s_axi_aclk edge, where the write starts
    // too, so that the clear and the event reach IRQ_STATUS at the same edge
    race_waiting = axi_queue.size() > 0 && axi_queue[0].race && axi_queue[0].cycle <= cycle && !op_active
                   && s_axi_aresetn && edge_next >= axi_allowed_from;
    race_go = 1'b0;
    if (race_waiting && edge_next >= 3 && valid_now === 1'b1 && data_now[63:62] == 2'd0 && data_now[58]) begin
      if (edge_next % 2 != 0) mac_ready = 1'b0;
      race_go = mac_ready;
    end

    // A placed core reset takes the next collided arrival report alone, at an edge of the chosen phase, and lowers
    // rst_n so that the core's clear lands placed_clear edges after the take. The clear shows as mac_valid falling
    // with the zone's next report still queued.
    if (placed_armed && placed_take < 0 && edge_next >= 3 && valid_now === 1'b1 && data_now[63:62] == 2'd0
        && data_now[58]) begin
      placed_take = edge_next + ((sync_edges - 1 > placed_clear) ? sync_edges - 1 - placed_clear : 0);
      if ((placed_take % 2 == 0) != placed_aligned) placed_take++;
    end
    if (placed_take >= 0) begin
      mac_ready = edge_next == placed_take;
      if (edge_next == placed_take + placed_clear - sync_edges + 1) start_core_reset(placed_length);
      if (edge_next == placed_take && !(valid_now === 1'b1 && data_now[63:62] == 2'd0 && data_now[58]))
        fail("the collided report was not on offer at its placed take");
      if (edge_next == placed_take + placed_clear && valid_now !== 1'b1)
        fail($sformatf("the core reset cleared the report link before edge %0d after the placed take", placed_clear));
      if (edge_next == placed_take + placed_clear + 1 && valid_now !== 1'b0)
        fail($sformatf("the core reset did not clear the report link at edge %0d after the placed take", placed_clear));
      if (edge_next > placed_take + placed_clear + 1 && edge_next >= core_reset_end) begin
        placed_armed = 1'b0;
        placed_take = -1;
      end
    end

    // A placed register reset takes the next collided arrival report alone on an s_axi_aclk edge, whose event is
    // sampled two clk edges later, or between two edges, three clk edges ahead of its sampling. It lowers
    // s_axi_aresetn so that the sampling edge lies axi_placed_sampled s_axi_aclk edges after the last one before
    // the clear. The clear shows as arready falling.
    if (axi_placed_armed && axi_placed_take < 0 && edge_next >= 3 && valid_now === 1'b1 && data_now[63:62] == 2'd0
        && data_now[58]) begin
      axi_placed_take = edge_next;
      lead = 2 * axi_placed_sampled + 2 * sync_edges - 6 - axi_placed_between;
      if (lead > 0) axi_placed_take += lead;
      if (axi_placed_take % 2 != axi_placed_between) axi_placed_take++;
      axi_placed_clear = axi_placed_take + 4 + axi_placed_between - 2 * axi_placed_sampled;
    end
    if (axi_placed_take >= 0) begin
      mac_ready = edge_next == axi_placed_take;
      if (edge_next == axi_placed_clear - 2 * (sync_edges - 1)) start_axi_reset(axi_placed_length);
      if (edge_next == axi_placed_take && !(valid_now === 1'b1 && data_now[63:62] == 2'd0 && data_now[58]))
        fail("the collided report was not on offer at the take placed against the register reset");
      if (edge_next == axi_placed_clear && s_axi_arready !== 1'b1)
        fail("the register reset cleared arready before its placed edge");
      if (edge_next == axi_placed_clear + 2 && s_axi_arready !== 1'b0)
        fail("the register reset did not clear arready at its placed edge");
      if (edge_next > axi_placed_take && edge_next > axi_placed_clear + 2 && edge_next >= axi_allowed_from) begin
        axi_placed_armed = 1'b0;
        axi_placed_take = -1;
      end
    end
    if (!mac_ready) last_ready_low = cycle;

    // report link rules
    if (edge_next >= 3 && $isunknown(valid_now)) fail("mac_valid is unknown");
    if (quiet && edge_next >= quiet_from && valid_now !== 1'b0)
      fail("mac_valid high during or right after a core reset");
    if (valid_now === 1'b1 && $isunknown(data_now)) fail("mac_data is unknown while mac_valid is high");
    if (offer_waiting && !(edge_next > core_reset_fall && edge_next <= core_reset_end + 3)) begin
      if (valid_now !== 1'b1) fail($sformatf("mac_valid fell before the report was taken: %s", describe(offer_data)));
      else if (data_now !== offer_data)
        fail($sformatf("mac_data changed while waiting: %s became %s", describe(offer_data), describe(data_now)));
    end
    taken = edge_next >= 3 && valid_now === 1'b1 && mac_ready;
    offer_waiting = edge_next >= 3 && valid_now === 1'b1 && !mac_ready;
    offer_data = data_now;

    // reports taken
    if (taken) begin
      if (trace) $display("TRACE %0d %016h", cycle, data_now);
      if (taken_count >= report_count) fail($sformatf("extra report %0d: %s", taken_count + 1, describe(data_now)));
      else if (data_now !== expected[taken_count + 1]) begin
        message = $sformatf("report %0d of %0d differs\n  expected %s\n  got      %s", taken_count + 1, report_count,
                            describe(expected[taken_count + 1]), describe(data_now));
        if (keep_going) begin
          if (mismatches == 0) first_mismatch = message;
          mismatches++;
          $display("cycle %0d: %s", cycle, message);
        end else fail(message);
      end
      taken_count++;
      if (data_now[63:62] != 2'd2 && data_now[61]) begin
        last_report_edge = edge_next;
        if (mirror_reset_pending || clear_active) begin
          status_known = 1'b0;
          take_in_reset = mirror_reset_pending;
        end else begin
          status_set = 1'b1;
          status_known = 1'b1;
          status_settle = edge_next + 12;
        end
        sequence_number = data_now[54:47];
        if (mark_pending[sequence_number]) begin
          latency = cycle - mark_cycle[sequence_number];
          mark_pending[sequence_number] = 1'b0;
          marks_pending--;
          if (mark_free[sequence_number] && last_ready_low < mark_cycle[sequence_number]) begin
            zones_measured++;
            if (latency > worst_latency) worst_latency = latency;
            if (latency > LatencyLimit)
              fail($sformatf("zone %0d took %0d cycles from its end to its last report", sequence_number, latency));
          end
        end
      end
    end else if (valid_now === 1'b1 && end_seen && taken_count == report_count) begin
      fail($sformatf("extra report offered: %s", describe(data_now)));
    end

    // end of the case
    if (end_seen && !failed) begin
      if (taken_count == report_count && !op_active && axi_queue.size() == 0 && !arst_pending && !clear_queued
          && !placed_armed && !axi_placed_armed && rst_n && s_axi_aresetn && edge_next >= axi_allowed_from && cycle >= 0) begin
        finished = 1'b1;
        drain++;
        if (drain == 32) begin
          if (marks_pending > 0) $display("note: %0d zone end marks had no last report", marks_pending);
          $display("case %s: %0d reports, %0d register accesses (%0d cut by reset), %0d zones measured, %0d cycles",
                   case_name, taken_count, axi_count, axi_cut, zones_measured, cycle);
          if (zones_measured > 0) $display("FIGURE report_latency %0d", worst_latency);
          if (mismatches > 0) fail($sformatf("%0d reports differ, the first: %s", mismatches, first_mismatch));
          else $display("BENCH PASS");
          $finish;
        end
      end else begin
        finished = 1'b0;
        drain = 0;
      end
      if (cycle > end_limit && !finished)
        fail($sformatf("watchdog: %0d of %0d reports taken by cycle %0d, %0d register accesses waiting",
                       taken_count, report_count, end_limit, axi_queue.size() + int'(op_active)));
    end
  endtask

  task automatic start_core_reset(input int length);
    if (rst_n) begin
      core_reset_fall = edge_next;
      quiet = 1'b1;
      quiet_from = edge_next + sync_edges;
      for (int s = 0; s < 256; s++) mark_pending[s] = 1'b0;
      marks_pending = 0;
    end
    rst_n = 1'b0;
    zone_open = 1'b0;
    early_answer = 1'b0;
    if (edge_next + length > core_reset_end) core_reset_end = edge_next + length;
  endtask

  // only on an s_axi_aclk edge
  task automatic start_axi_reset(input int length);
    s_axi_aresetn = 1'b0;
    axi_reset_end = edge_next + 2 * length;
    axi_quiet_from = edge_next + 2 * sync_edges;
    axi_quiet_to = axi_reset_end + 2 * sync_edges - 2;
    axi_allowed_from = axi_reset_end + 2 * sync_edges;
    if (op_active) axi_cut++;
    op_active = 1'b0;
    clear_active = 1'b0;
    clear_queued = 1'b0;
    enable_known = 1'b0;
    status_known = 1'b0;
    mirror_reset_pending = 1'b1;
    take_in_reset = 1'b0;
  endtask

  // register side, once for each s_axi_aclk edge
  task automatic axi_step();
    bit allowed;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    bit in_quiet;
    bit [31:0] noise;
    int first;

    // reset
    if (arst_pending && cycle >= arst_cycle) begin
      arst_pending = 1'b0;
      start_axi_reset(arst_length);
    end

    // scan-mode reset of both domains while a report and a read response wait
    if (epilogue == 1 && read_held) begin
      epilogue = 2;
      taken_count++;
      start_core_reset(8);
      start_axi_reset(4);
    end
    allowed = s_axi_aresetn && edge_next >= axi_allowed_from;
    in_quiet = edge_next >= axi_quiet_from && edge_next <= axi_quiet_to;

    if (allowed && mirror_reset_pending) begin
      mirror_reset_pending = 1'b0;
      irq_enable = 5'h0;
      enable_known = 1'b1;
      enable_settle = edge_next;
      status_set = 1'b0;
      status_known = !take_in_reset;
      status_settle = edge_next;
    end

    // outputs while the register reset acts
    if (in_quiet) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("an AXI ready or valid output is high during a register reset");
      if (irq !== 1'b0) fail("irq is high during a register reset");
    end else if (edge_next >= 6) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("an AXI handshake output or irq is unknown");
    end

    // interrupt service
    if (irq_service && allowed && irq === 1'b1 && !clear_queued) begin
      axi_queue.push_back('{1'b1, 13'h008, 32'h1, 4'h1, 32'hffffffff, cycle, 1'b0, 1'b0});
      clear_queued = 1'b1;
    end

    // next transfer
    if (allowed && !op_active && axi_queue.size() > 0 && axi_queue[0].cycle <= cycle && (!axi_queue[0].race || race_go))
    begin
      op = axi_queue.pop_front();
      op_active = 1'b1;
      op_start = edge_next;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      first = int'(next_random() % 3);
      aw_delay = 0;
      w_delay = 0;
      if (first == 1) w_delay = 1 + int'(next_random() % 3);
      if (first == 2) aw_delay = 1 + int'(next_random() % 3);
      if (op.race) begin
        aw_delay = 0;
        w_delay = 0;
      end
      if (op.write && op.address[12:2] == 11'd3) enable_known = 1'b0;
      if (op.write && op.address[12:2] == 11'd2 && op.strobe[0] && op.data[0]) clear_active = 1'b1;
    end

    // drive the master
    noise = next_random();
    s_axi_awvalid = allowed && op_active && op.write && !aw_done && edge_next >= op_start + 2 * aw_delay;
    s_axi_wvalid = allowed && op_active && op.write && !w_done && edge_next >= op_start + 2 * w_delay;
    s_axi_arvalid = allowed && op_active && !op.write && !ar_done;
    s_axi_bready = allowed && noise[1:0] != 2'b00;
    s_axi_rready = allowed && noise[3:2] != 2'b00 && !(op_active && op.hold);
    if (op_active && op.hold && ar_done && s_axi_rvalid === 1'b1) read_held = 1'b1;
    noise = next_random();
    s_axi_awaddr = s_axi_awvalid ? op.address : noise[12:0];
    s_axi_araddr = s_axi_arvalid ? op.address : noise[28:16];
    noise = next_random();
    s_axi_wdata = s_axi_wvalid ? op.data : noise;
    s_axi_wstrb = s_axi_wvalid ? op.strobe : noise[7:4];

    // slave rules
    if (allowed) begin
      if (s_axi_bvalid === 1'b1 && !(op_active && op.write && aw_done && w_done))
        fail("bvalid without a write whose address and data were taken");
      if (s_axi_rvalid === 1'b1 && !(op_active && !op.write && ar_done))
        fail("rvalid without a read whose address was taken");
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        fail("the write response changed before it was taken");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("the read response changed before it was taken");
    end

    aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    b_handshake = allowed && op_active && op.write && aw_done && w_done && s_axi_bready && s_axi_bvalid === 1'b1;
    r_handshake = allowed && op_active && !op.write && ar_done && s_axi_rready && s_axi_rvalid === 1'b1;
    b_waiting = allowed && s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held = s_axi_bresp;
    r_waiting = allowed && s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held = {s_axi_rresp, s_axi_rdata};

    if (op_active && op.race && edge_next == op_start && !(aw_handshake && w_handshake))
      fail("the race write's address and data were not taken at the edge of the collided report's take");
    if (aw_handshake) aw_done = 1'b1;
    if (w_handshake) w_done = 1'b1;
    if (aw_handshake || w_handshake) op_accepted = cycle;
    if (ar_handshake) ar_done = 1'b1;

    if (b_handshake) begin
      if (s_axi_bresp !== 2'b00)
        fail($sformatf("write of %08h to %04h from cycle %0d answered %b", op.data, op.address, op.cycle, s_axi_bresp));
      op_active = 1'b0;
      axi_count++;

      // a write to the running zone's kind is held until the zone's last accumulate
      if (op.address[12] && op.strobe[0] && zone_open && zone_kind == op.address[11]
          && op_accepted >= zone_start_cycle + 8)
        early_answer = 1'b1;

      if (op.address[12:2] == 11'd3 && op.strobe[0]) begin
        irq_enable = op.data[4:0];
        enable_known = 1'b1;
        enable_settle = edge_next + 4;
      end
      if (clear_active) begin
        clear_active = 1'b0;
        clear_queued = 1'b0;
        if (last_report_edge >= op_start - 12) status_known = 1'b0;
        else begin
          status_set = 1'b0;
          status_known = 1'b1;
          status_settle = edge_next + 4;
        end
      end
    end
    if (r_handshake) begin
      if (s_axi_rresp !== 2'b00)
        fail($sformatf("read of %04h from cycle %0d answered %b", op.address, op.cycle, s_axi_rresp));
      else if ((s_axi_rdata & op.mask) !== (op.data & op.mask))
        fail($sformatf("read of %04h from cycle %0d gave %08h, expected %08h under mask %08h",
                       op.address, op.cycle, s_axi_rdata, op.data, op.mask));
      op_active = 1'b0;
      axi_count++;
    end

    // interrupt level
    // irq may fall as soon as a clear's address and data are in, before its response, so an open clear is not judged
    if (allowed && !in_quiet && enable_known && edge_next >= enable_settle) begin
      if (irq_enable == 5'h0 && irq !== 1'b0) fail("irq is high with IRQ_ENABLE at 0");
      if (irq_enable[0] && !clear_active && status_known && status_set && edge_next >= status_settle && irq !== 1'b1)
        fail("irq is low after a last report was taken with IRQ_ENABLE[0] set");
      if (irq_enable == 5'h1 && status_known && !status_set && edge_next >= status_settle && irq !== 1'b0)
        fail("irq is high with IRQ_STATUS[0] cleared and only IRQ_ENABLE[0] set");
    end
  endtask

  task automatic tick();
    logic valid_now;
    logic [63:0] data_now;
    cycle = edge_next - cycle0_edge;
    valid_now = mac_valid;
    data_now = mac_data;
    core_step(valid_now, data_now);
    if (edge_next % 2 == 0) axi_step();
    edge_next++;
  endtask

  initial begin : bench
    failed = 1'b0;
    case_dir = "tests/cases";
    case_name = "";
    phase = 0;
    stall_pct = 0;
    seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    mismatches = 0;
    first_mismatch = "";
    irq_service = $test$plusargs("irq");
    scan_test = $test$plusargs("scan_mode");
    sync_edges = scan_test ? 1 : 3;
    epilogue = 0;
    read_held = 1'b0;
    random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 32'h1;

    edge_next = 0;
    cycle0_edge = 8 + (phase & 1);
    cycle = -cycle0_edge;
    stim_pos = 0;
    taken_count = 0;
    axi_count = 0;
    axi_cut = 0;
    ready_level = 1'b1;
    stall_low = 1'b0;
    stall_left = 0;
    last_ready_low = -1;
    core_reset_end = cycle0_edge;
    core_reset_fall = 0;
    quiet = 1'b1;
    quiet_from = sync_edges;
    offer_waiting = 1'b0;
    offer_data = '0;
    for (int s = 0; s < 256; s++) begin
      mark_pending[s] = 1'b0;
      mark_free[s] = 1'b0;
      mark_cycle[s] = 0;
    end
    marks_pending = 0;
    zones_measured = 0;
    worst_latency = 0;
    end_seen = 1'b0;
    finished = 1'b0;
    zone_open = 1'b0;
    zone_kind = 1'b0;
    zone_start_cycle = 0;
    early_answer = 1'b0;
    judge_answer = 1'b0;
    op_accepted = 0;
    end_limit = 0;
    drain = 0;

    // both resets from time zero, released together for cycle 0
    arst_pending = 1'b0;
    arst_cycle = 0;
    arst_length = 0;
    axi_reset_end = cycle0_edge;
    axi_quiet_from = 2 * sync_edges;
    axi_quiet_to = cycle0_edge + (cycle0_edge & 1) + 2 * sync_edges - 2;
    axi_allowed_from = axi_quiet_to + 2;
    op_active = 1'b0;
    op_start = 0;
    aw_delay = 0;
    w_delay = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_waiting = 1'b0;
    b_held = '0;
    r_waiting = 1'b0;
    r_held = '0;
    irq_enable = 5'h0;
    enable_known = 1'b0;
    enable_settle = 0;
    status_set = 1'b0;
    status_known = 1'b0;
    status_settle = 0;
    clear_active = 1'b0;
    clear_queued = 1'b0;
    last_report_edge = -100;
    mirror_reset_pending = 1'b1;
    take_in_reset = 1'b0;
    race_waiting = 1'b0;
    race_go = 1'b0;
    placed_armed = 1'b0;
    placed_clear = 0;
    placed_aligned = 1'b0;
    placed_length = 0;
    placed_take = -1;
    axi_placed_armed = 1'b0;
    axi_placed_sampled = 0;
    axi_placed_between = 0;
    axi_placed_length = 0;
    axi_placed_take = -1;
    axi_placed_clear = 0;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = scan_test;
    scan_in = '0;
    mac_ready = 1'b1;
    dm_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    if (case_name == "") fail("no case given (+case=NAME)");
    else load_case();
    if (irq_service) axi_queue.push_back('{1'b1, 13'h00c, 32'h1, 4'h1, 32'hffffffff, 0, 1'b0, 1'b0});

    tick();
    while (!failed) begin
      @(negedge clk);
      tick();
    end
  end
endmodule
