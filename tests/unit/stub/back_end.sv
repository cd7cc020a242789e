module back_end #(
  parameter int ENGINES = 2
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
  output logic [3:0]  queue_level
);

  int          cycle = 0;
  logic [10:0] count;
  logic [2:0]  valid_delay;
  logic [9:0]  bin_delay [3];

  assign mac_data = 64'd0;
  assign mac_valid = 1'b0;
  assign zone_reported = 1'b0;
  assign queue_level = 4'd0;

  // every bin of both profiles in turn, each read three cycles after its request
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      busy <= 1'b0;
      prof_rd_en <= 1'b0;
      valid_delay <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        count <= 11'd0;
        $display("BACK %0d start seq %0d kind %0d late %0d noise %0d %0d thr %0d search %0d %0d win %0d shift %0d wrap %0d",
                 cycle, zone_seq, zone_kind, zone_late, noise_start, noise_log2len, thresh_factor, search_start, search_len,
                 window, coll_shift, wrap);
      end
      prof_rd_en <= busy && count < 11'd1024;
      prof_rd_bin <= count[9:0];
      if (busy && count < 11'd1024) begin
        count <= count + 11'd1;
      end
      valid_delay <= {valid_delay[1:0], prof_rd_en};
      bin_delay[0] <= prof_rd_bin;
      bin_delay[1] <= bin_delay[0];
      bin_delay[2] <= bin_delay[1];
      if (valid_delay[2]) begin
        $display("PROF %0d %0d %08h %08h", zone_seq, bin_delay[2], prof_rd_a, prof_rd_b);
      end
      if (busy && count == 11'd1024 && valid_delay == 3'd0 && !prof_rd_en) begin
        busy <= 1'b0;
      end
      if (zone_dropped) begin
        $display("MISSING %0d dropped %0d", cycle, zone_missing_seq);
      end
      if (zone_malformed) begin
        $display("MISSING %0d malformed %0d", cycle, zone_missing_seq);
      end
    end
  end

endmodule
