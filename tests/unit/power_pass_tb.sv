module power_pass_tb;

  localparam int PASSES = 320;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        go = 1'b0;
  logic [9:0]  noise_start = '0;
  logic [3:0]  noise_log2len = '0;
  logic [15:0] thresh_factor = '0;
  logic [9:0]  search_start = '0;
  logic [10:0] search_len = '0;
  logic [2:0]  coll_shift = '0;
  logic        active;
  logic        rd_en;
  logic [9:0]  rd_bin;
  logic [31:0] rd_a;
  logic [31:0] rd_b;
  logic        tracker_clear;
  logic        bin_valid;
  logic [9:0]  bin;
  logic [23:0] bin_power;
  logic        bin_over;
  logic        bin_peak;
  logic [23:0] bin_reference;
  logic [1:0][9:0]  next_bin;
  logic [1:0][23:0] next_power;
  logic [1:0][23:0] next_reference;

  logic [31:0] profile_a [1024];
  logic [31:0] profile_b [1024];
  longint      power [1024];
  longint      threshold;
  int          pass = 0;
  int          received = 0;
  int          clears = 0;
  logic        failed = 1'b0;
  longint      checked = 0;

  always #5 clk = ~clk;

  power_pass dut (
    .clk           (clk),
    .rst           (rst),
    .go            (go),
    .noise_start   (noise_start),
    .noise_log2len (noise_log2len),
    .thresh_factor (thresh_factor),
    .search_start  (search_start),
    .search_len    (search_len),
    .coll_shift    (coll_shift),
    .active        (active),
    .rd_en         (rd_en),
    .rd_bin        (rd_bin),
    .rd_a          (rd_a),
    .rd_b          (rd_b),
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

  // profile port: request in cycle t, data in cycle t + 3, nonsense otherwise
  logic [2:0] read_valid = '0;
  logic [9:0] read_bin [3];

  always @(posedge clk) begin
    read_valid <= {read_valid[1:0], rd_en};
    read_bin[0] <= rd_bin;
    read_bin[1] <= read_bin[0];
    read_bin[2] <= read_bin[1];
  end

  always_comb begin
    if (read_valid[2]) begin
      rd_a = profile_a[read_bin[2]];
      rd_b = profile_b[read_bin[2]];
    end else begin
      rd_a = 32'h8000_7fff;
      rd_b = 32'h7fff_8000;
    end
  end

  function automatic longint square(input logic [15:0] part);
    longint value;
    value = longint'($signed(part));
    return value * value;
  endfunction

  function automatic longint power_of(input logic [31:0] a, input logic [31:0] b);
    return square(a[31:16]) + square(a[15:0]) + square(b[31:16]) + square(b[15:0]);
  endfunction

  function automatic logic [23:0] compress(input longint p);
    int exponent;
    longint mantissa;
    if (p == 0) return 24'd0;
    exponent = 0;
    while ((p >> (exponent + 1)) != 0) exponent++;
    mantissa = (exponent >= 18) ? (p >> (exponent - 18)) : (p << (18 - exponent));
    return {6'(exponent + 1), 18'(mantissa)};
  endfunction

  function automatic logic [23:0] reference_of(input longint p, input int shift);
    longint sum;
    sum = longint'(compress(p)) + (longint'(shift) << 18);
    return (sum > 24'hffffff) ? 24'hffffff : 24'(sum);
  endfunction

  // every bin of the search window in order, with its lookahead in the cycle before
  logic [9:0]  ahead_bin [2];
  logic [23:0] ahead_power [2];
  logic [23:0] ahead_reference [2];

  always @(posedge clk) begin
    if (!rst && !failed && tracker_clear) begin
      if (received != 0) begin
        $display("UNIT FAIL pass %0d: tracker clear after %0d bins", pass, received);
        failed = 1'b1;
      end
      clears++;
    end
    if (!rst && !failed && bin_valid) begin
      int d;
      logic [23:0] code;
      logic [23:0] reference;
      logic over;
      logic peak;
      d = (int'(search_start) + received) % 1024;
      code = compress(power[d]);
      reference = reference_of(power[d], int'(coll_shift));
      over = code > compress(threshold);
      peak = power[d] > power[(d + 1023) % 1024] && power[d] >= power[(d + 1) % 1024];
      if (received >= int'(search_len)) begin
        $display("UNIT FAIL pass %0d: bin %0d past the search length of %0d", pass, bin, search_len);
        failed = 1'b1;
      end else if (clears != 1) begin
        $display("UNIT FAIL pass %0d: %0d tracker clears before the first bin", pass, clears);
        failed = 1'b1;
      end else if (bin != 10'(d)) begin
        $display("UNIT FAIL pass %0d: bin %0d of the window is %0d, expected %0d", pass, received, bin, d);
        failed = 1'b1;
      end else if (bin_power != code) begin
        $display("UNIT FAIL pass %0d bin %0d: power code %h, expected %h for power %0d", pass, d, bin_power, code, power[d]);
        failed = 1'b1;
      end else if (bin_over != over) begin
        $display("UNIT FAIL pass %0d bin %0d: over %b, expected %b (power code %h, threshold %0d of code %h)", pass, d, bin_over,
                 over, code, threshold, compress(threshold));
        failed = 1'b1;
      end else if (bin_peak != peak) begin
        $display("UNIT FAIL pass %0d bin %0d: peak %b, expected %b (powers %0d, %0d, %0d)", pass, d, bin_peak, peak,
                 power[(d + 1023) % 1024], power[d], power[(d + 1) % 1024]);
        failed = 1'b1;
      end else if (bin_reference != reference) begin
        $display("UNIT FAIL pass %0d bin %0d: reference %h, expected %h", pass, d, bin_reference, reference);
        failed = 1'b1;
      end
      for (int copy = 0; copy < 2 && !failed; copy++) begin
        if (ahead_bin[copy] != 10'(d) || ahead_power[copy] != code || ahead_reference[copy] != reference) begin
          $display("UNIT FAIL pass %0d bin %0d: lookahead copy %0d gave bin %0d, power code %h, reference %h a cycle before",
                   pass, d, copy, ahead_bin[copy], ahead_power[copy], ahead_reference[copy]);
          failed = 1'b1;
        end
      end
      received++;
      checked++;
    end
    for (int copy = 0; copy < 2; copy++) begin
      ahead_bin[copy] = next_bin[copy];
      ahead_power[copy] = next_power[copy];
      ahead_reference[copy] = next_reference[copy];
    end
  end

  // profile values by pattern
  function automatic logic [15:0] component(input int pattern, input int d);
    int magnitude;
    case (pattern)
      1: magnitude = int'($urandom_range(32767) >> $urandom_range(15));
      2: magnitude = $urandom_range(3);
      3: magnitude = 32768;
      4: magnitude = (d / 4) * 8;
      5: magnitude = int'(2.0 ** (15.0 * (d % 256) / 256.0)) + $urandom_range(1);
      default: magnitude = $urandom_range(32768);
    endcase
    return ($urandom_range(1) != 0 || magnitude == 0) ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  function automatic logic [15:0] factor(input int choice);
    case (choice)
      0: return 16'($urandom_range(511) * 2 + 1);
      1: return 16'd0;
      2: return 16'hffff;
      3: return 16'd256;
      default: return 16'($urandom);
    endcase
  endfunction

  // passes one after the other, with random windows and factors; pattern 3 gives every bin the largest power,
  // pattern 4 plateaus of four bins and pattern 5 a ramp of about 8% a bin
  initial begin
    int seed;
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (pass = 0; pass < PASSES && !failed; pass++) begin
      int pattern;
      int noise_length;
      longint noise_sum;
      @(negedge clk);
      pattern = pass % 6;
      for (int d = 0; d < 1024; d++) begin
        profile_a[d] = {component(pattern, d), component(pattern, d)};
        profile_b[d] = {component(pattern, d), component(pattern, d)};
        power[d] = power_of(profile_a[d], profile_b[d]);
      end
      noise_start = 10'($urandom);
      noise_log2len = 4'($urandom_range(8));
      thresh_factor = factor($urandom_range(5));
      search_start = 10'($urandom);
      search_len = (pass % 16 == 15) ? 11'd0 : 11'($urandom_range(1023));
      coll_shift = 3'($urandom);

      noise_length = 1 << noise_log2len;
      noise_sum = 0;
      for (int k = 0; k < noise_length; k++) begin
        noise_sum += power[(int'(noise_start) + k) % 1024];
      end
      threshold = ((noise_sum >> noise_log2len) * thresh_factor) >> 8;
      if (threshold > 64'h1_ffff_ffff) threshold = 64'h1_ffff_ffff;

      received = 0;
      clears = 0;
      go = 1'b1;
      @(negedge clk);
      go = 1'b0;
      timeout = 0;
      while (!active && timeout < 4) begin
        @(negedge clk);
        timeout++;
      end
      if (!failed && !active) begin
        $display("UNIT FAIL pass %0d: not active after go", pass);
        failed = 1'b1;
      end
      while (active && timeout < 2000) begin
        @(negedge clk);
        timeout++;
      end
      if (!failed && active) begin
        $display("UNIT FAIL pass %0d: still active after %0d cycles", pass, timeout);
        failed = 1'b1;
      end else if (!failed && received != int'(search_len)) begin
        $display("UNIT FAIL pass %0d: %0d bins, expected %0d", pass, received, search_len);
        failed = 1'b1;
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end

    if (!failed) begin
      $display("%0d bins in %0d passes", checked, PASSES);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
