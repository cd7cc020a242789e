module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 5;
  localparam int Tail = 64;
  localparam real Period = 40.0;

  logic clk;
  logic s_axi_aclk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // functional inputs idle, both resets released
  ranging_detector dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(1'b1),
    .dm_valid(1'b0),
    .dm_i(16'd0),
    .dm_q(16'd0),
    .dm_first(1'b0),
    .dm_half(1'b0),
    .dm_zone_start(1'b0),
    .dm_kind(1'b0),
    .dm_zone_end(1'b0),
    .mac_data(),
    .mac_valid(),
    .mac_ready(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(13'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(13'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(Period / 2);
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  int length [Chains];
  bit [31:0] lfsr [Chains];
  bit sent [Chains][$];
  logic seen [Chains][$];

  function automatic bit step(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) lfsr[chain] ^= 32'h8020_0003;
    return out;
  endfunction

  // the shift count after which the last Tail bits out match the bits in, or -1
  function automatic int lag_of(int chain, int cycles);
    bit match;
    for (int lag = 1; lag <= cycles - Tail + 1; lag++) begin
      match = 1'b1;
      for (int t = cycles - Tail; t < cycles; t++)
        if (seen[chain][t] !== logic'(sent[chain][t + 1 - lag])) match = 1'b0;
      if (match) return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    int errors [Chains];
    string list;

    if (!$value$plusargs("lengths=%s", list)
        || $sscanf(list, "%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4]) != Chains) begin
      $error("SCAN FLUSH FAIL: +lengths needs %0d chain lengths", Chains);
      $finish;
    end
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
      errors[chain] = 0;
    end

    // every chain is shifted long enough to take its own length in pattern bits twice over
    cycles = 2 * longest + Tail;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain].push_back(step(chain));
        scan_in[chain] = sent[chain][t];
      end
      @(posedge clk);
      @(negedge clk);

      // after t + 1 shifts, a chain of length L shows bit t + 1 - L
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (t + 1 >= length[chain] && scan_out[chain] !== logic'(sent[chain][t + 1 - length[chain]])) begin
          if (errors[chain] < 3)
            $display("chain %0d: shift %0d: scan_out %b, expected %b", chain, t + 1, scan_out[chain],
                     sent[chain][t + 1 - length[chain]]);
          errors[chain]++;
        end
      end
    end

    // one row a chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int lag;
      lag = lag_of(chain, cycles);
      $display("CHAIN %0d length %0d shifts %0d mismatches %0d pattern_after %0d %s", chain, length[chain], cycles,
               errors[chain], lag, errors[chain] == 0 && lag == length[chain] ? "flushed" : "FAILED");
      if (errors[chain] != 0 || lag != length[chain]) failed++;
    end
    if (failed == 0) $display("SCAN FLUSH PASS");
    else $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, Chains);
    $finish;
  end
endmodule
