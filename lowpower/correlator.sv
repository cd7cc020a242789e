module correlator (
  input  logic            clk,
  input  logic            rst,
  input  logic            sample_valid,
  input  logic [9:0]      sample_bin,
  input  logic            sample_half,
  input  logic            sample_kind,
  input  logic            sample_first,
  input  logic [15:0]     sample_i,
  input  logic [15:0]     sample_q,
  input  logic [2:0]      symbol_log2,
  output logic            preamble_read_next,
  output logic            preamble_read_enable,
  output logic [9:0]      preamble_read_address,
  input  logic [7:0]      preamble_read_data,
  output logic            sum_read_next,
  output logic            sum_read_half_next,
  output logic            sum_read_bank_next,
  output logic            sum_read_enable,
  output logic            sum_read_half,
  output logic            sum_read_bank,
  output logic [8:0]      sum_read_word,
  input  logic [3:0][31:0] sum_bank_data,
  output logic            sum_write_next,
  output logic            sum_write_half_next,
  output logic            sum_write_bank_next,
  output logic            sum_write_enable,
  output logic            sum_write_half,
  output logic            sum_write_bank,
  output logic [8:0]      sum_write_word,
  output logic [31:0]     sum_write_data,
  output logic            busy,
  output logic [1:0]      kind_busy
);

  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  logic        valid7;
  logic [9:0]  bin2;
  logic [9:0]  bin3;
  logic [9:0]  bin4;
  logic [9:0]  bin5;
  logic [9:0]  bin6;
  logic [9:0]  bin7;
  logic        half2;
  logic        half3;
  logic        half4;
  logic        half5;
  logic        half6;
  logic        half7;
  logic        kind2;
  logic        kind3;
  logic        kind4;
  logic        kind5;
  logic        kind6;
  logic        kind7;
  logic        kind8;
  logic        first2;
  logic        first3;
  logic        first4;
  logic        first5;
  logic        first6;
  logic        first7;
  logic [15:0] i2;
  logic [15:0] i3;
  logic [15:0] i4;
  logic [15:0] i5;
  logic [15:0] q2;
  logic [15:0] q3;
  logic [15:0] q4;
  logic [15:0] q5;

  logic [2:0]  match4;
  logic [2:0]  match5;
  logic [2:0]  match6;
  logic [2:0]  match7;

  logic [3:0]         nibble;
  logic               sign_re;
  logic               sign_im;
  logic signed [17:0] plus_i;
  logic signed [17:0] plus_q;
  logic signed [17:0] strip_re;
  logic signed [17:0] strip_im;
  logic signed [17:0] strip_re6;
  logic signed [17:0] strip_im6;
  logic signed [17:0] round_step;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;
  logic signed [16:0] term_re7;
  logic signed [16:0] term_im7;

  logic [31:0]        read_word;
  logic [31:0]        base_word;
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;
  logic [31:0]        history1;
  logic [31:0]        history2;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      sum_write_enable <= 1'b0;
    end else begin
      valid2 <= sample_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      sum_write_enable <= valid7;
    end
  end

  // subcarrier pipeline
  always_ff @(posedge clk) begin
    bin2 <= sample_bin;
    bin3 <= bin2;
    bin4 <= bin3;
    bin5 <= bin4;
    bin6 <= bin5;
    bin7 <= bin6;
    half2 <= sample_half;
    half3 <= half2;
    half4 <= half3;
    half5 <= half4;
    half6 <= half5;
    half7 <= half6;
    kind2 <= sample_kind;
    kind3 <= kind2;
    kind4 <= kind3;
    kind5 <= kind4;
    kind6 <= kind5;
    kind7 <= kind6;
    kind8 <= kind7;
    first2 <= sample_first;
    first3 <= first2;
    first4 <= first3;
    first5 <= first4;
    first6 <= first5;
    first7 <= first6;
    i2 <= sample_i;
    i3 <= i2;
    i4 <= i3;
    i5 <= i4;
    q2 <= sample_q;
    q3 <= q2;
    q4 <= q3;
    q5 <= q4;
  end

  // the preamble is read four edges after the input register, so that a register-port write
  // committed before the zone start was seen has finished by then
  always_ff @(posedge clk) begin
    if (rst) begin
      preamble_read_enable <= 1'b0;
    end else begin
      preamble_read_enable <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    preamble_read_address <= {kind2, bin2[9:1]};
  end

  // pending writes to the same bin, one to three cycles ahead
  // the third is presented to the bank in this read's cycle, so the read is dropped and its value
  // comes from the write
  assign match4[0] = valid5 & (bin5 == bin4) & (half5 == half4);
  assign match4[1] = valid6 & (bin6 == bin4) & (half6 == half4);
  assign match4[2] = valid7 & (bin7 == bin4) & (half7 == half4);

  // the memory accesses of the next cycle, for the memories' clock gates
  assign preamble_read_next = valid2;
  assign sum_read_next = valid4 & ~first4 & ~(|match4);
  assign sum_read_half_next = half4;
  assign sum_read_bank_next = ^bin4;
  assign sum_write_next = valid7;
  assign sum_write_half_next = half7;
  assign sum_write_bank_next = ^bin7;

  // sum read, skipped when the value comes from a pending write or is not needed
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_read_enable <= 1'b0;
    end else begin
      sum_read_enable <= valid4 & ~first4 & ~(|match4);
    end
  end

  always_ff @(posedge clk) begin
    sum_read_half <= half4;
    sum_read_bank <= ^bin4;
    sum_read_word <= bin4[9:1];
    match5 <= match4;
    match6 <= match5;
    match7 <= match6;
  end

  // preamble strip
  assign nibble = bin5[0] ? preamble_read_data[7:4] : preamble_read_data[3:0];
  assign sign_re = half5 ? nibble[2] : nibble[0];
  assign sign_im = half5 ? nibble[3] : nibble[1];
  assign plus_i = {{2{i5[15]}}, i5};
  assign plus_q = {{2{q5[15]}}, q5};
  assign strip_re = (sign_re ? -plus_i : plus_i) + (sign_im ? -plus_q : plus_q);
  assign strip_im = (sign_re ? -plus_q : plus_q) - (sign_im ? -plus_i : plus_i);

  always_ff @(posedge clk) begin
    strip_re6 <= strip_re;
    strip_im6 <= strip_im;
  end

  // symbol scaling with rounding
  assign round_step = 18'sd1 <<< symbol_log2;
  assign rounded_re = strip_re6 + round_step;
  assign rounded_im = strip_im6 + round_step;
  assign shifted_re = 17'(rounded_re >>> (symbol_log2 + 3'd1));
  assign shifted_im = 17'(rounded_im >>> (symbol_log2 + 3'd1));

  always_ff @(posedge clk) begin
    term_re7 <= shifted_re;
    term_im7 <= shifted_im;
  end

  // accumulate with forwarding
  assign read_word = sum_bank_data[{half7, ^bin7}];

  always_comb begin
    if (first7) begin
      base_word = 32'd0;
    end else if (match7[0]) begin
      base_word = sum_write_data;
    end else if (match7[1]) begin
      base_word = history1;
    end else if (match7[2]) begin
      base_word = history2;
    end else begin
      base_word = read_word;
    end
  end

  assign total_re = {{2{base_word[31]}}, base_word[31:16]} + {term_re7[16], term_re7};
  assign total_im = {{2{base_word[15]}}, base_word[15:0]} + {term_im7[16], term_im7};

  saturate16 u_saturate_re (
    .value (total_re),
    .result(result_re)
  );

  saturate16 u_saturate_im (
    .value (total_im),
    .result(result_im)
  );

  always_ff @(posedge clk) begin
    sum_write_half <= half7;
    sum_write_bank <= ^bin7;
    sum_write_word <= bin7[9:1];
    sum_write_data <= {result_re, result_im};
    history1 <= sum_write_data;
    history2 <= history1;
  end

  assign busy = valid2 | valid3 | valid4 | valid5 | valid6 | valid7 | sum_write_enable;

  assign kind_busy[0] = (valid2 & ~kind2) | (valid3 & ~kind3) | (valid4 & ~kind4) | (valid5 & ~kind5) | (valid6 & ~kind6) | (valid7 & ~kind7) | (sum_write_enable & ~kind8);
  assign kind_busy[1] = (valid2 & kind2) | (valid3 & kind3) | (valid4 & kind4) | (valid5 & kind5) | (valid6 & kind6) | (valid7 & kind7) | (sum_write_enable & kind8);

endmodule
