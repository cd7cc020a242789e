module ranging_detector #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        dm_valid,
  input  logic [15:0] dm_i,
  input  logic [15:0] dm_q,
  input  logic        dm_first,
  input  logic        dm_half,
  input  logic        dm_zone_start,
  input  logic        dm_kind,
  input  logic        dm_zone_end,
  output logic [63:0] mac_data,
  output logic        mac_valid,
  input  logic        mac_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [12:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic rst;
  logic axi_rst;

  logic             ctrl_enable;
  logic             ctrl_wrap;
  logic [1:0][9:0]  map_last_bin;
  logic [1:0][2:0]  map_symbol_log2;
  logic [1:0][9:0]  map_search_start;
  logic [1:0][10:0] map_search_length;
  logic [1:0][9:0]  map_noise_start;
  logic [1:0][3:0]  map_noise_log2;
  logic [1:0][15:0] map_threshold;
  logic [1:0][3:0]  map_window;
  logic [1:0][2:0]  map_collision_shift;

  logic        zone_start;
  logic        zone_drop;
  logic        start_kind;
  logic        zone_accept;
  logic        zone_malformed;
  logic        start_malformed;
  logic        input_accumulating;
  logic [1:0]  input_kind_busy;
  logic        sample_valid;
  logic [9:0]  sample_bin;
  logic        sample_half;
  logic        sample_kind;
  logic        sample_first;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  logic [9:0]  front_last_bin;
  logic [2:0]  front_symbol_log2;
  logic        sums_held;
  logic        transform_start;
  logic [9:0]  transform_last_bin;
  logic        transform_sums_read;
  logic        transform_done;
  logic        back_start;
  logic [9:0]  back_noise_start;
  logic [3:0]  back_noise_log2;
  logic [15:0] back_threshold;
  logic [9:0]  back_search_start;
  logic [10:0] back_search_length;
  logic [3:0]  back_window;
  logic [2:0]  back_collision_shift;
  logic [7:0]  back_sequence;
  logic        back_kind;
  logic        back_late;
  logic        back_busy;
  logic        back_reported;
  logic        back_collided;
  logic [3:0]  queue_level;
  logic        missing_dropped;
  logic        missing_malformed;
  logic [7:0]  missing_sequence;
  logic        sequencer_busy;
  logic [7:0]  next_sequence;
  logic        event_reported;
  logic        event_dropped;
  logic        event_malformed;
  logic        event_late;
  logic        event_collided;

  logic        correlator_clk;
  logic        correlator_busy;
  logic [1:0]  correlator_kind_busy;
  logic        preamble_read_next;
  logic        preamble_read_enable;
  logic [9:0]  preamble_read_address;
  logic [7:0]  preamble_read_data;
  logic        sum_read_next;
  logic        sum_read_half_next;
  logic        sum_read_bank_next;
  logic        sum_read_enable;
  logic        sum_read_half;
  logic        sum_read_bank;
  logic [8:0]  sum_read_word;
  logic [3:0][31:0] sum_bank_data;
  logic        sum_write_next;
  logic        sum_write_half_next;
  logic        sum_write_bank_next;
  logic        sum_write_enable;
  logic        sum_write_half;
  logic        sum_write_bank;
  logic [8:0]  sum_write_word;
  logic [31:0] sum_write_data;

  logic             preamble_port_next;
  logic             preamble_port_enable;
  logic             preamble_port_write;
  logic [9:0]       preamble_port_address;
  logic [7:0]       preamble_port_write_data;
  logic [7:0]       preamble_port_read_data;

  logic [ENGINES-1:0]       engine_clk;
  logic [ENGINES-1:0]       engine_busy;
  logic [ENGINES-1:0]       engine_sums_read;
  logic [ENGINES-1:0]       engine_done;
  logic [ENGINES-1:0]       engine_read_next;
  logic [ENGINES-1:0]       engine_read_profile_next;
  logic [ENGINES-1:0]       engine_read_half_next;
  logic [ENGINES-1:0]       engine_read_enable;
  logic [ENGINES-1:0]       engine_read_profile;
  logic [ENGINES-1:0]       engine_read_half;
  logic [ENGINES-1:0][8:0]  engine_read_word0;
  logic [ENGINES-1:0][8:0]  engine_read_word1;
  logic [ENGINES-1:0][31:0] engine_read_data0;
  logic [ENGINES-1:0][31:0] engine_read_data1;
  logic [ENGINES-1:0]       engine_write_next;
  logic [ENGINES-1:0]       engine_write_half_next;
  logic [ENGINES-1:0]       engine_write_enable;
  logic [ENGINES-1:0]       engine_write_half;
  logic [ENGINES-1:0][8:0]  engine_write_word0;
  logic [ENGINES-1:0][8:0]  engine_write_word1;
  logic [ENGINES-1:0][31:0] engine_write_data0;
  logic [ENGINES-1:0][31:0] engine_write_data1;

  logic        prof_rd_en;
  logic [9:0]  prof_rd_bin;
  logic [31:0] prof_rd_a;
  logic [31:0] prof_rd_b;

  logic [3:0]       sum_macro_write_next;
  logic [3:0]       sum_macro_read_next;
  logic [3:0]       profile_macro_write_next;
  logic [3:0]       profile_macro_read_next;
  logic [3:0]       sum_macro_write_enable;
  logic [3:0][8:0]  sum_macro_write_address;
  logic [3:0][31:0] sum_macro_write_data;
  logic [3:0]       sum_macro_read_enable;
  logic [3:0][8:0]  sum_macro_read_address;
  logic [3:0][31:0] sum_macro_read_data;
  logic [3:0]       profile_macro_write_enable;
  logic [3:0][8:0]  profile_macro_write_address;
  logic [3:0][31:0] profile_macro_write_data;
  logic [3:0]       profile_macro_read_enable;
  logic [3:0][8:0]  profile_macro_read_address;
  logic [3:0][31:0] profile_macro_read_data;

  logic unused_scan_in;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  reset_sync u_axi_reset (
    .clk      (s_axi_aclk),
    .rst_n_in (s_axi_aresetn),
    .scan_mode(scan_mode),
    .rst      (axi_rst)
  );

  // registers
  axi_regs u_axi (
    .s_axi_aclk          (s_axi_aclk),
    .axi_rst             (axi_rst),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .ctrl_enable         (ctrl_enable),
    .ctrl_wrap           (ctrl_wrap),
    .map_last_bin        (map_last_bin),
    .map_symbol_log2     (map_symbol_log2),
    .map_search_start    (map_search_start),
    .map_search_length   (map_search_length),
    .map_noise_start     (map_noise_start),
    .map_noise_log2      (map_noise_log2),
    .map_threshold       (map_threshold),
    .map_window          (map_window),
    .map_collision_shift (map_collision_shift),
    .status_accumulating (input_accumulating | sample_valid | correlator_busy),
    .status_busy         (sequencer_busy),
    .status_queue_level  (queue_level),
    .status_next_sequence(next_sequence),
    .event_reported      (event_reported),
    .event_dropped       (event_dropped),
    .event_malformed     (event_malformed),
    .event_late          (event_late),
    .event_collided      (event_collided),
    .preamble_busy       (input_kind_busy | correlator_kind_busy),
    .preamble_next       (preamble_port_next),
    .preamble_enable     (preamble_port_enable),
    .preamble_write      (preamble_port_write),
    .preamble_address    (preamble_port_address),
    .preamble_write_data (preamble_port_write_data),
    .preamble_read_data  (preamble_port_read_data)
  );

  // zone tracking
  demapper_input u_input (
    .clk            (clk),
    .rst            (rst),
    .dm_valid       (dm_valid),
    .dm_i           (dm_i),
    .dm_q           (dm_q),
    .dm_first       (dm_first),
    .dm_half        (dm_half),
    .dm_zone_start  (dm_zone_start),
    .dm_kind        (dm_kind),
    .dm_zone_end    (dm_zone_end),
    .enable         (ctrl_enable),
    .sums_held      (sums_held),
    .last_bin       (front_last_bin),
    .symbol_log2    (front_symbol_log2),
    .zone_start     (zone_start),
    .zone_drop      (zone_drop),
    .start_kind     (start_kind),
    .zone_accept    (zone_accept),
    .zone_malformed (zone_malformed),
    .start_malformed(start_malformed),
    .accumulating   (input_accumulating),
    .kind_busy      (input_kind_busy),
    .sample_valid   (sample_valid),
    .sample_bin     (sample_bin),
    .sample_half    (sample_half),
    .sample_kind    (sample_kind),
    .sample_first   (sample_first),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  zone_sequencer #(
    .ENGINES(ENGINES)
  ) u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .zone_start          (zone_start),
    .zone_drop           (zone_drop),
    .start_kind          (start_kind),
    .zone_accept         (zone_accept),
    .zone_malformed      (zone_malformed),
    .start_malformed     (start_malformed),
    .accumulate_idle     (~sample_valid & ~correlator_busy),
    .map_last_bin        (map_last_bin),
    .map_symbol_log2     (map_symbol_log2),
    .map_search_start    (map_search_start),
    .map_search_length   (map_search_length),
    .map_noise_start     (map_noise_start),
    .map_noise_log2      (map_noise_log2),
    .map_threshold       (map_threshold),
    .map_window          (map_window),
    .map_collision_shift (map_collision_shift),
    .front_last_bin      (front_last_bin),
    .front_symbol_log2   (front_symbol_log2),
    .sums_held           (sums_held),
    .transform_start     (transform_start),
    .transform_last_bin  (transform_last_bin),
    .transform_sums_read (transform_sums_read),
    .transform_done      (transform_done),
    .back_start          (back_start),
    .back_noise_start    (back_noise_start),
    .back_noise_log2     (back_noise_log2),
    .back_threshold      (back_threshold),
    .back_search_start   (back_search_start),
    .back_search_length  (back_search_length),
    .back_window         (back_window),
    .back_collision_shift(back_collision_shift),
    .back_sequence       (back_sequence),
    .back_kind           (back_kind),
    .back_late           (back_late),
    .back_busy           (back_busy),
    .back_reported       (back_reported),
    .back_collided       (back_collided),
    .missing_dropped     (missing_dropped),
    .missing_malformed   (missing_malformed),
    .missing_sequence    (missing_sequence),
    .status_busy         (sequencer_busy),
    .next_sequence       (next_sequence),
    .event_reported      (event_reported),
    .event_dropped       (event_dropped),
    .event_malformed     (event_malformed),
    .event_late          (event_late),
    .event_collided      (event_collided)
  );

  // wrap bits of the front and back sets, moved with the zone map
  // transform_start comes a cycle after the back set moves, and the held sums keep any zone from starting meanwhile
  (* keep *) logic front_wrap;
  (* keep *) logic back_wrap;

  always_ff @(posedge clk) begin
    if (zone_start) begin
      front_wrap <= ctrl_wrap;
    end
    if (transform_start) begin
      back_wrap <= front_wrap;
    end
  end

  // correlator
  clock_gate u_correlator_gate (
    .clk        (clk),
    .enable     (sample_valid | correlator_busy | rst),
    .test_enable(scan_en),
    .gated_clk  (correlator_clk)
  );

  correlator u_correlator (
    .clk                  (correlator_clk),
    .rst                  (rst),
    .sample_valid         (sample_valid),
    .sample_bin           (sample_bin),
    .sample_half          (sample_half),
    .sample_kind          (sample_kind),
    .sample_first         (sample_first),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .symbol_log2          (front_symbol_log2),
    .preamble_read_next   (preamble_read_next),
    .preamble_read_enable (preamble_read_enable),
    .preamble_read_address(preamble_read_address),
    .preamble_read_data   (preamble_read_data),
    .sum_read_next        (sum_read_next),
    .sum_read_half_next   (sum_read_half_next),
    .sum_read_bank_next   (sum_read_bank_next),
    .sum_read_enable      (sum_read_enable),
    .sum_read_half        (sum_read_half),
    .sum_read_bank        (sum_read_bank),
    .sum_read_word        (sum_read_word),
    .sum_bank_data        (sum_bank_data),
    .sum_write_next       (sum_write_next),
    .sum_write_half_next  (sum_write_half_next),
    .sum_write_bank_next  (sum_write_bank_next),
    .sum_write_enable     (sum_write_enable),
    .sum_write_half       (sum_write_half),
    .sum_write_bank       (sum_write_bank),
    .sum_write_word       (sum_write_word),
    .sum_write_data       (sum_write_data),
    .busy                 (correlator_busy),
    .kind_busy            (correlator_kind_busy)
  );

  // transform engines
  clock_gate u_engine0_gate (
    .clk        (clk),
    .enable     (transform_start | engine_busy[0] | rst),
    .test_enable(scan_en),
    .gated_clk  (engine_clk[0])
  );

  transform_engine #(
    .BOTH(ENGINES == 1),
    .HALF(1'b0)
  ) u_engine0 (
    .clk         (engine_clk[0]),
    .rst         (rst),
    .start       (transform_start),
    .last_bin    (transform_last_bin),
    .busy        (engine_busy[0]),
    .sums_read   (engine_sums_read[0]),
    .done        (engine_done[0]),
    .read_next   (engine_read_next[0]),
    .read_profile_next(engine_read_profile_next[0]),
    .read_half_next(engine_read_half_next[0]),
    .read_enable (engine_read_enable[0]),
    .read_profile(engine_read_profile[0]),
    .read_half   (engine_read_half[0]),
    .read_word0  (engine_read_word0[0]),
    .read_word1  (engine_read_word1[0]),
    .read_data0  (engine_read_data0[0]),
    .read_data1  (engine_read_data1[0]),
    .write_next  (engine_write_next[0]),
    .write_half_next(engine_write_half_next[0]),
    .write_enable(engine_write_enable[0]),
    .write_half  (engine_write_half[0]),
    .write_word0 (engine_write_word0[0]),
    .write_word1 (engine_write_word1[0]),
    .write_data0 (engine_write_data0[0]),
    .write_data1 (engine_write_data1[0])
  );

  if (ENGINES == 2) begin : g_engine1
    clock_gate u_engine1_gate (
      .clk        (clk),
      .enable     (transform_start | engine_busy[ENGINES-1] | rst),
      .test_enable(scan_en),
      .gated_clk  (engine_clk[ENGINES-1])
    );

    transform_engine #(
      .BOTH(1'b0),
      .HALF(1'b1)
    ) u_engine1 (
      .clk         (engine_clk[ENGINES-1]),
      .rst         (rst),
      .start       (transform_start),
      .last_bin    (transform_last_bin),
      .busy        (engine_busy[ENGINES-1]),
      .sums_read   (engine_sums_read[ENGINES-1]),
      .done        (engine_done[ENGINES-1]),
      .read_next   (engine_read_next[ENGINES-1]),
      .read_profile_next(engine_read_profile_next[ENGINES-1]),
      .read_half_next(engine_read_half_next[ENGINES-1]),
      .read_enable (engine_read_enable[ENGINES-1]),
      .read_profile(engine_read_profile[ENGINES-1]),
      .read_half   (engine_read_half[ENGINES-1]),
      .read_word0  (engine_read_word0[ENGINES-1]),
      .read_word1  (engine_read_word1[ENGINES-1]),
      .read_data0  (engine_read_data0[ENGINES-1]),
      .read_data1  (engine_read_data1[ENGINES-1]),
      .write_next  (engine_write_next[ENGINES-1]),
      .write_half_next(engine_write_half_next[ENGINES-1]),
      .write_enable(engine_write_enable[ENGINES-1]),
      .write_half  (engine_write_half[ENGINES-1]),
      .write_word0 (engine_write_word0[ENGINES-1]),
      .write_word1 (engine_write_word1[ENGINES-1]),
      .write_data0 (engine_write_data0[ENGINES-1]),
      .write_data1 (engine_write_data1[ENGINES-1])
    );
  end

  // both engines run in step, so their pulses coincide
  assign transform_sums_read = &engine_sums_read;
  assign transform_done = &engine_done;

  // bank ports and memories
  bank_ports #(
    .ENGINES(ENGINES)
  ) u_banks (
    .clk                        (clk),
    .rst                        (rst),
    .sum_read_next              (sum_read_next),
    .sum_read_half_next         (sum_read_half_next),
    .sum_read_bank_next         (sum_read_bank_next),
    .sum_read_enable            (sum_read_enable),
    .sum_read_half              (sum_read_half),
    .sum_read_bank              (sum_read_bank),
    .sum_read_word              (sum_read_word),
    .sum_write_next             (sum_write_next),
    .sum_write_half_next        (sum_write_half_next),
    .sum_write_bank_next        (sum_write_bank_next),
    .sum_write_enable           (sum_write_enable),
    .sum_write_half             (sum_write_half),
    .sum_write_bank             (sum_write_bank),
    .sum_write_word             (sum_write_word),
    .sum_write_data             (sum_write_data),
    .sum_bank_data              (sum_bank_data),
    .engine_read_next           (engine_read_next),
    .engine_read_profile_next   (engine_read_profile_next),
    .engine_read_half_next      (engine_read_half_next),
    .engine_read_enable         (engine_read_enable),
    .engine_read_profile        (engine_read_profile),
    .engine_read_half           (engine_read_half),
    .engine_read_word0          (engine_read_word0),
    .engine_read_word1          (engine_read_word1),
    .engine_read_data0          (engine_read_data0),
    .engine_read_data1          (engine_read_data1),
    .engine_write_next          (engine_write_next),
    .engine_write_half_next     (engine_write_half_next),
    .engine_write_enable        (engine_write_enable),
    .engine_write_half          (engine_write_half),
    .engine_write_word0         (engine_write_word0),
    .engine_write_word1         (engine_write_word1),
    .engine_write_data0         (engine_write_data0),
    .engine_write_data1         (engine_write_data1),
    .prof_rd_en                 (prof_rd_en),
    .prof_rd_bin                (prof_rd_bin),
    .prof_rd_a                  (prof_rd_a),
    .prof_rd_b                  (prof_rd_b),
    .sum_macro_write_next       (sum_macro_write_next),
    .sum_macro_read_next        (sum_macro_read_next),
    .profile_macro_write_next   (profile_macro_write_next),
    .profile_macro_read_next    (profile_macro_read_next),
    .sum_macro_write_enable     (sum_macro_write_enable),
    .sum_macro_write_address    (sum_macro_write_address),
    .sum_macro_write_data       (sum_macro_write_data),
    .sum_macro_read_enable      (sum_macro_read_enable),
    .sum_macro_read_address     (sum_macro_read_address),
    .sum_macro_read_data        (sum_macro_read_data),
    .profile_macro_write_enable (profile_macro_write_enable),
    .profile_macro_write_address(profile_macro_write_address),
    .profile_macro_write_data   (profile_macro_write_data),
    .profile_macro_read_enable  (profile_macro_read_enable),
    .profile_macro_read_address (profile_macro_read_address),
    .profile_macro_read_data    (profile_macro_read_data)
  );

  sram_512x32 u_sum_bank0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (sum_macro_write_next[0]),
    .write_enable (sum_macro_write_enable[0]),
    .write_address(sum_macro_write_address[0]),
    .write_data   (sum_macro_write_data[0]),
    .read_next    (sum_macro_read_next[0]),
    .read_enable  (sum_macro_read_enable[0]),
    .read_address (sum_macro_read_address[0]),
    .read_data    (sum_macro_read_data[0])
  );

  sram_512x32 u_sum_bank1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (sum_macro_write_next[1]),
    .write_enable (sum_macro_write_enable[1]),
    .write_address(sum_macro_write_address[1]),
    .write_data   (sum_macro_write_data[1]),
    .read_next    (sum_macro_read_next[1]),
    .read_enable  (sum_macro_read_enable[1]),
    .read_address (sum_macro_read_address[1]),
    .read_data    (sum_macro_read_data[1])
  );

  sram_512x32 u_sum_bank2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (sum_macro_write_next[2]),
    .write_enable (sum_macro_write_enable[2]),
    .write_address(sum_macro_write_address[2]),
    .write_data   (sum_macro_write_data[2]),
    .read_next    (sum_macro_read_next[2]),
    .read_enable  (sum_macro_read_enable[2]),
    .read_address (sum_macro_read_address[2]),
    .read_data    (sum_macro_read_data[2])
  );

  sram_512x32 u_sum_bank3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (sum_macro_write_next[3]),
    .write_enable (sum_macro_write_enable[3]),
    .write_address(sum_macro_write_address[3]),
    .write_data   (sum_macro_write_data[3]),
    .read_next    (sum_macro_read_next[3]),
    .read_enable  (sum_macro_read_enable[3]),
    .read_address (sum_macro_read_address[3]),
    .read_data    (sum_macro_read_data[3])
  );

  sram_512x32 u_prof_bank0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (profile_macro_write_next[0]),
    .write_enable (profile_macro_write_enable[0]),
    .write_address(profile_macro_write_address[0]),
    .write_data   (profile_macro_write_data[0]),
    .read_next    (profile_macro_read_next[0]),
    .read_enable  (profile_macro_read_enable[0]),
    .read_address (profile_macro_read_address[0]),
    .read_data    (profile_macro_read_data[0])
  );

  sram_512x32 u_prof_bank1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (profile_macro_write_next[1]),
    .write_enable (profile_macro_write_enable[1]),
    .write_address(profile_macro_write_address[1]),
    .write_data   (profile_macro_write_data[1]),
    .read_next    (profile_macro_read_next[1]),
    .read_enable  (profile_macro_read_enable[1]),
    .read_address (profile_macro_read_address[1]),
    .read_data    (profile_macro_read_data[1])
  );

  sram_512x32 u_prof_bank2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (profile_macro_write_next[2]),
    .write_enable (profile_macro_write_enable[2]),
    .write_address(profile_macro_write_address[2]),
    .write_data   (profile_macro_write_data[2]),
    .read_next    (profile_macro_read_next[2]),
    .read_enable  (profile_macro_read_enable[2]),
    .read_address (profile_macro_read_address[2]),
    .read_data    (profile_macro_read_data[2])
  );

  sram_512x32 u_prof_bank3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_next   (profile_macro_write_next[3]),
    .write_enable (profile_macro_write_enable[3]),
    .write_address(profile_macro_write_address[3]),
    .write_data   (profile_macro_write_data[3]),
    .read_next    (profile_macro_read_next[3]),
    .read_enable  (profile_macro_read_enable[3]),
    .read_address (profile_macro_read_address[3]),
    .read_data    (profile_macro_read_data[3])
  );

  sram_1024x8 u_preamble (
    .port_clk       (s_axi_aclk),
    .port_rst       (axi_rst),
    .port_next      (preamble_port_next),
    .port_enable    (preamble_port_enable),
    .port_write     (preamble_port_write),
    .port_address   (preamble_port_address),
    .port_write_data(preamble_port_write_data),
    .port_read_data (preamble_port_read_data),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read_next      (preamble_read_next),
    .read_enable    (preamble_read_enable),
    .read_address   (preamble_read_address),
    .read_data      (preamble_read_data)
  );

  // power pass, tracker, estimator and report link
  back_end #(
    .ENGINES(ENGINES)
  ) u_back (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (back_start),
    .noise_start     (back_noise_start),
    .noise_log2len   (back_noise_log2),
    .thresh_factor   (back_threshold),
    .search_start    (back_search_start),
    .search_len      (back_search_length),
    .window          (back_window),
    .coll_shift      (back_collision_shift),
    .wrap            (back_wrap),
    .zone_seq        (back_sequence),
    .zone_kind       (back_kind),
    .zone_late       (back_late),
    .busy            (back_busy),
    .prof_rd_en      (prof_rd_en),
    .prof_rd_bin     (prof_rd_bin),
    .prof_rd_a       (prof_rd_a),
    .prof_rd_b       (prof_rd_b),
    .zone_dropped    (missing_dropped),
    .zone_malformed  (missing_malformed),
    .zone_missing_seq(missing_sequence),
    .mac_data        (mac_data),
    .mac_valid       (mac_valid),
    .mac_ready       (mac_ready),
    .zone_reported   (back_reported),
    .zone_collided   (back_collided),
    .queue_level     (queue_level)
  );

  // scan chains are stitched in the layout
  assign scan_out = 5'd0;
  assign unused_scan_in = ^scan_in;

endmodule
