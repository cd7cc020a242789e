module back_end #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINES = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  noise_start,
  input  logic [3:0]  noise_log2len,
  input  logic [15:0] thresh_factor,
  input  logic [9:0]  search_start,
  input  logic [10:0] search_len,
  input  logic [3:0]  window,
  input  logic [2:0]  coll_shift,
  input  logic        wrap,
  input  logic [7:0]  zone_seq,
  input  logic        zone_kind,
  input  logic        zone_late,
  output logic        busy,
  output logic        prof_rd_en,
  output logic [9:0]  prof_rd_bin,
  input  logic [31:0] prof_rd_a,
  input  logic [31:0] prof_rd_b,
  input  logic        zone_dropped,
  input  logic        zone_malformed,
  input  logic [7:0]  zone_missing_seq,
  output logic [63:0] mac_data,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic        zone_reported,
  output logic        zone_collided,
  output logic [3:0]  queue_level
);

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    ESTIMATE
  } stage_t;

  stage_t         stage;
  logic           pass_go;
  logic           pass_active;
  logic           pass_clk;
  logic           estimator_go;
  logic           estimator_active;
  logic           estimator_clk;

  logic           pass_rd_en;
  logic [9:0]     pass_rd_bin;
  logic           estimator_rd_en;
  logic [9:0]     estimator_rd_bin;

  logic           tracker_clear;
  logic           bin_valid;
  logic [9:0]     bin;
  logic [23:0]    bin_power;
  logic           bin_over;
  logic           bin_peak;
  logic [23:0]    bin_reference;
  logic [1:0][9:0] next_bin;
  logic [1:0][23:0] next_power;
  logic [1:0][23:0] next_reference;
  logic [79:0]    entry_bins;
  logic [191:0]   entry_powers;
  logic [7:0]     entry_collided;
  logic [7:0]     entry_valid;

  logic           report_valid;
  logic [63:0]    report_data;
  logic           report_first;
  logic           report_ready;

  // the profiles are free once the zone's last report is queued
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= IDLE;
      pass_go <= 1'b0;
      estimator_go <= 1'b0;
    end else begin
      pass_go <= 1'b0;
      estimator_go <= 1'b0;
      case (stage)
        IDLE: begin
          if (start) begin
            stage <= PASS;
            pass_go <= 1'b1;
          end
        end
        PASS: begin
          if (!pass_go && !pass_active) begin
            stage <= ESTIMATE;
            estimator_go <= 1'b1;
          end
        end
        default: begin
          if (!estimator_go && !estimator_active) begin
            stage <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = stage != IDLE;

  // power pass and tracker
  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_go | pass_active | rst),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  power_pass u_power_pass (
    .clk           (pass_clk),
    .rst           (rst),
    .go            (pass_go),
    .noise_start   (noise_start),
    .noise_log2len (noise_log2len),
    .thresh_factor (thresh_factor),
    .search_start  (search_start),
    .search_len    (search_len),
    .coll_shift    (coll_shift),
    .active        (pass_active),
    .rd_en         (pass_rd_en),
    .rd_bin        (pass_rd_bin),
    .rd_a          (prof_rd_a),
    .rd_b          (prof_rd_b),
    .tracker_clear (tracker_clear),
    .bin_valid     (bin_valid),
    .bin           (bin),
    .bin_power     (bin_power),
    .bin_over      (bin_over),
    .bin_peak      (bin_peak),
    .bin_reference (bin_reference),
    .next_bin      (next_bin),
    .next_power    (next_power),
    .next_reference(next_reference)
  );

  peak_tracker u_tracker (
    .clk            (pass_clk),
    .rst            (rst),
    .clear          (tracker_clear),
    .bin_valid      (bin_valid),
    .bin            (bin),
    .bin_power      (bin_power),
    .bin_over       (bin_over),
    .bin_peak       (bin_peak),
    .bin_reference  (bin_reference),
    .next_bin       (next_bin),
    .next_power     (next_power),
    .next_reference (next_reference),
    .window         (window),
    .coll_shift     (coll_shift),
    .wrap           (wrap),
    .entry_bins     (entry_bins),
    .entry_powers   (entry_powers),
    .entry_collided (entry_collided),
    .entry_valid    (entry_valid)
  );

  // estimator
  clock_gate u_estimator_gate (
    .clk         (clk),
    .enable      (estimator_go | estimator_active | rst),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  estimator u_estimator (
    .clk            (estimator_clk),
    .rst            (rst),
    .go             (estimator_go),
    .active         (estimator_active),
    .zone_seq       (zone_seq),
    .zone_kind      (zone_kind),
    .zone_late      (zone_late),
    .entry_bins     (entry_bins),
    .entry_powers   (entry_powers),
    .entry_collided (entry_collided),
    .entry_valid    (entry_valid),
    .rd_en          (estimator_rd_en),
    .rd_bin         (estimator_rd_bin),
    .rd_a           (prof_rd_a),
    .rd_b           (prof_rd_b),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_first   (report_first),
    .report_ready   (report_ready)
  );

  // profile reads, one unit at a time
  assign prof_rd_en = pass_rd_en | estimator_rd_en;
  assign prof_rd_bin = pass_rd_en ? pass_rd_bin : estimator_rd_bin;

  // report queue
  report_link u_report_link (
    .clk              (clk),
    .rst              (rst),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_first     (report_first),
    .report_ready     (report_ready),
    .zone_dropped     (zone_dropped),
    .zone_malformed   (zone_malformed),
    .zone_missing_seq (zone_missing_seq),
    .mac_data         (mac_data),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .zone_reported    (zone_reported),
    .zone_collided    (zone_collided),
    .queue_level      (queue_level)
  );

endmodule
