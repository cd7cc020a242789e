module tracker_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [71:0]  stimulus [0:300000];
  logic [287:0] expected [0:300000];
  logic [71:0]  current;
  logic         bin_valid;
  logic         clear;
  logic [9:0]   bin;
  logic [23:0]  bin_power;
  logic         bin_over;
  logic         bin_peak;
  logic [23:0]  bin_reference;
  logic [3:0]   window;
  logic [2:0]   coll_shift;
  logic [79:0]  entry_bins;
  logic [191:0] entry_powers;
  logic [7:0]   entry_collided;
  logic [7:0]   entry_valid;
  logic [287:0] seen;
  string        folder;
  int           cycles;
  int           errors = 0;

  always #5 clk = ~clk;

  peak_tracker dut (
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
    .entry_bins     (entry_bins),
    .entry_powers   (entry_powers),
    .entry_collided (entry_collided),
    .entry_valid    (entry_valid)
  );

  // valid entries only, as the model lists them
  always_comb begin
    seen = '0;
    for (int i = 0; i < 8; i++) begin
      if (entry_valid[i]) begin
        seen[36*i +: 36] = {entry_powers[24*i +: 24], entry_bins[10*i +: 10], entry_collided[i], 1'b1};
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/tracker_in.mem"}, stimulus);
    $readmemh({folder, "/tracker_out.mem"}, expected);
    cycles = int'(stimulus[0]);
    {bin_valid, clear, bin, bin_power, bin_over, bin_peak, bin_reference, window, coll_shift} = '0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      current = stimulus[c + 1];
      bin_valid = current[0];
      clear = current[1];
      bin = current[11:2];
      bin_power = current[35:12];
      bin_over = current[36];
      bin_peak = current[37];
      bin_reference = current[61:38];
      window = current[65:62];
      coll_shift = current[68:66];
      #1;
      if (seen !== expected[c]) begin
        if (errors < 10) $display("cycle %0d: list %h, expected %h", c, seen, expected[c]);
        errors++;
      end
      @(posedge clk);
      #1;
    end
    $display("%0d cycles, %0d lists differ", cycles, errors);
    if (errors == 0) $display("TRACKER PASS"); else $display("TRACKER FAIL");
    $finish;
  end

endmodule
