module tracker_match (
  input logic        clk,
  input logic        clear,
  input logic        bin_valid,
  input logic [9:0]  bin,
  input logic [23:0] bin_power,
  input logic        bin_over,
  input logic        bin_peak,
  input logic [23:0] bin_reference,
  input logic [3:0]  window,
  input logic [2:0]  coll_shift
);

  logic         rst = 1'b1;
  logic         last_valid = 1'b0;
  logic [9:0]   last_bin;
  logic [3:0]   first_window;
  logic [2:0]   first_shift;
  logic [10:0]  count = 11'd0;
  logic [79:0]  bins;
  logic [79:0]  base_bins;
  logic [191:0] powers;
  logic [191:0] base_powers;
  logic [7:0]   collided;
  logic [7:0]   base_collided;
  logic [7:0]   valid;
  logic [7:0]   base_valid;

  always_ff @(posedge clk) begin
    rst <= 1'b0;
    last_bin <= bin;
    last_valid <= bin_valid & ~clear & ~rst;
    if (rst) begin
      first_window <= window;
      first_shift <= coll_shift;
    end
    if (rst || clear) begin
      count <= 11'd0;
    end else if (bin_valid) begin
      count <= count + 11'd1;
    end
  end

  // the power pass feeds one unbroken run of consecutive bins after each clear, shorter than 1,024 - W
  always_comb begin
    if (!rst) begin
      assume (window == first_window);
      assume (coll_shift == first_shift);
      if (bin_valid && last_valid) assume (bin == last_bin + 10'd1);
      if (bin_valid && !last_valid) assume (count == 11'd0);
      if (bin_valid) assume (count < 11'd1023 - {7'd0, window});
    end
  end

  peak_tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .bin_valid      (bin_valid),
    .bin            (bin),
    .bin_power      (bin_power),
    .bin_over       (bin_over),
    .bin_peak       (bin_peak),
    .bin_reference  (bin_reference),
    .window         (window),
    .coll_shift     (coll_shift),
    .wrap           (1'b0),
    .entry_bins     (bins),
    .entry_powers   (powers),
    .entry_collided (collided),
    .entry_valid    (valid)
  );

  peak_tracker_base u_base (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .bin_valid      (bin_valid),
    .bin            (bin),
    .bin_power      (bin_power),
    .bin_over       (bin_over),
    .bin_peak       (bin_peak),
    .bin_reference  (bin_reference),
    .window         (window),
    .coll_shift     (coll_shift),
    .wrap           (1'b0),
    .entry_bins     (base_bins),
    .entry_powers   (base_powers),
    .entry_collided (base_collided),
    .entry_valid    (base_valid)
  );

  // the same list in every cycle
  always_comb begin
    if (!rst) begin
      assert (valid == base_valid);
      for (int i = 0; i < 8; i++) begin
        if (valid[i]) begin
          assert (bins[10*i +: 10] == base_bins[10*i +: 10]);
          assert (powers[24*i +: 24] == base_powers[24*i +: 24]);
          assert (collided[i] == base_collided[i]);
        end
      end
    end
  end

endmodule
