module transform_engine #(
  parameter bit BOTH = 1'b0,
  parameter bit HALF = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [9:0]  last_bin,
  output logic        busy,
  output logic        sums_read,
  output logic        done,
  output logic        read_next,
  output logic        read_profile_next,
  output logic        read_half_next,
  output logic        read_enable,
  output logic        read_profile,
  output logic        read_half,
  output logic [8:0]  read_word0,
  output logic [8:0]  read_word1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        write_next,
  output logic        write_half_next,
  output logic        write_enable,
  output logic        write_half,
  output logic [8:0]  write_word0,
  output logic [8:0]  write_word1,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1
);

  logic        issuing;
  logic [3:0]  stage;
  logic [8:0]  butterfly;
  logic        half;
  logic        last_butterfly;
  logic        final_pass;
  logic        sum_pass_end;

  logic [8:0]  low_mask;
  logic [8:0]  word_x;
  logic [8:0]  word_y;
  logic        parity;

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        swap0;
  logic        swap1;
  logic        swap2;
  logic        swap3;
  logic        swap4;
  logic        swap5;
  logic        zero_x0;
  logic        zero_x1;
  logic        zero_x2;
  logic        zero_y0;
  logic        zero_y1;
  logic        zero_y2;
  logic        last0;
  logic        last1;
  logic        last2;
  logic        last3;
  logic        last4;
  logic        last5;
  logic        half1;
  logic        half2;
  logic        half3;
  logic        half4;
  logic        half5;
  logic [8:0]  twiddle_index0;
  logic [8:0]  twiddle_index1;
  logic [17:0] words1;
  logic [17:0] words2;
  logic [17:0] words3;
  logic [17:0] words4;
  logic [17:0] words5;

  logic [31:0]        x_word;
  logic [31:0]        y_word;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [15:0]        mean_re;
  logic [15:0]        mean_im;
  logic               unused_round_re;
  logic               unused_round_im;
  logic [15:0]        mean_re3;
  logic [15:0]        mean_im3;
  logic [15:0]        mean_re4;
  logic [15:0]        mean_im4;
  logic [15:0]        mean_re5;
  logic [15:0]        mean_im5;
  logic signed [16:0] difference_re3;
  logic signed [16:0] difference_im3;
  logic signed [15:0] rom_re;
  logic signed [15:0] rom_im;
  logic signed [15:0] twiddle_re2;
  logic signed [15:0] twiddle_im2;
  logic signed [15:0] twiddle_re3;
  logic signed [15:0] twiddle_im3;
  logic [15:0]        rotated_re;
  logic [15:0]        rotated_im;

  // butterfly order
  assign last_butterfly = butterfly == 9'd511;
  assign final_pass = (stage == 4'd9) & (~BOTH | half);
  assign sum_pass_end = (stage == 4'd0) & (~BOTH | half);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issuing & last_butterfly & final_pass) begin
      issuing <= 1'b0;
    end
  end

  // a single engine runs stage 0 of sum A, stage 0 of sum B, then the other stages of A and of B
  always_ff @(posedge clk) begin
    if (start) begin
      stage <= 4'd0;
      butterfly <= 9'd0;
      half <= BOTH ? 1'b0 : HALF;
    end else if (issuing) begin
      butterfly <= butterfly + 9'd1;
      if (last_butterfly) begin
        if (BOTH & (stage == 4'd0) & ~half) begin
          half <= 1'b1;
        end else if (BOTH & (stage == 4'd0)) begin
          half <= 1'b0;
          stage <= 4'd1;
        end else if (BOTH & (stage == 4'd9) & ~half) begin
          half <= 1'b1;
          stage <= 4'd1;
        end else begin
          stage <= stage + 4'd1;
        end
      end
    end
  end

  // element x is the butterfly index with a zero inserted at bit 9 - stage and element y has a one
  // there, so x lies in the bank of the index's parity and y in the other
  assign low_mask = 9'h1ff >> stage;
  assign word_x = (butterfly & ~low_mask) | ((butterfly & low_mask) >> 1);
  assign word_y = word_x | (9'h100 >> stage);
  assign parity = ^butterfly;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      sums_read <= 1'b0;
    end else begin
      read_enable <= issuing;
      sums_read <= issuing & last_butterfly & sum_pass_end;
    end
  end

  // the bank request of the next cycle, for the memories' clock gates
  assign read_next = issuing;
  assign read_profile_next = stage != 4'd0;
  assign read_half_next = half;
  assign write_next = valid5;
  assign write_half_next = half5;

  always_ff @(posedge clk) begin
    read_profile <= stage != 4'd0;
    read_half <= half;
    read_word0 <= parity ? word_y : word_x;
    read_word1 <= parity ? word_x : word_y;
    swap0 <= parity;
    zero_x0 <= (stage == 4'd0) & ({1'b0, butterfly} > last_bin);
    zero_y0 <= (stage == 4'd0) & ({1'b1, butterfly} > last_bin);
    last0 <= last_butterfly & final_pass;
    twiddle_index0 <= butterfly << stage;
  end

  // request tags, while the banks read
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      write_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      valid1 <= read_enable;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      write_enable <= valid5;
      done <= valid5 & last5;
    end
  end

  always_ff @(posedge clk) begin
    swap1 <= swap0;
    swap2 <= swap1;
    swap3 <= swap2;
    swap4 <= swap3;
    swap5 <= swap4;
    zero_x1 <= zero_x0;
    zero_x2 <= zero_x1;
    zero_y1 <= zero_y0;
    zero_y2 <= zero_y1;
    last1 <= last0;
    last2 <= last1;
    last3 <= last2;
    last4 <= last3;
    last5 <= last4;
    half1 <= read_half;
    half2 <= half1;
    half3 <= half2;
    half4 <= half3;
    half5 <= half4;
    twiddle_index1 <= twiddle_index0;
    words1 <= {read_word1, read_word0};
    words2 <= words1;
    words3 <= words2;
    words4 <= words3;
    words5 <= words4;
  end

  // operands, with bins past the zone read as zero in stage 0
  assign x_word = swap2 ? read_data1 : read_data0;
  assign y_word = swap2 ? read_data0 : read_data1;
  assign x_re = zero_x2 ? 16'sd0 : $signed(x_word[31:16]);
  assign x_im = zero_x2 ? 16'sd0 : $signed(x_word[15:0]);
  assign y_re = zero_y2 ? 16'sd0 : $signed(y_word[31:16]);
  assign y_im = zero_y2 ? 16'sd0 : $signed(y_word[15:0]);
  assign {mean_re, unused_round_re} = x_re + y_re + 17'sd1;
  assign {mean_im, unused_round_im} = x_im + y_im + 17'sd1;

  twiddle_rom u_twiddle (
    .m   (twiddle_index1),
    .w_re(rom_re),
    .w_im(rom_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re2 <= rom_re;
    twiddle_im2 <= rom_im;
  end

  always_ff @(posedge clk) begin
    mean_re3 <= mean_re;
    mean_im3 <= mean_im;
    difference_re3 <= x_re - y_re;
    difference_im3 <= x_im - y_im;
    twiddle_re3 <= twiddle_re2;
    twiddle_im3 <= twiddle_im2;
    mean_re4 <= mean_re3;
    mean_im4 <= mean_im3;
    mean_re5 <= mean_re4;
    mean_im5 <= mean_im4;
  end

  twiddle_product u_product (
    .clk          (clk),
    .difference_re(difference_re3),
    .difference_im(difference_im3),
    .twiddle_re   (twiddle_re3),
    .twiddle_im   (twiddle_im3),
    .rotated_re   (rotated_re),
    .rotated_im   (rotated_im)
  );

  // writes in place, each result to its operand's bank
  always_ff @(posedge clk) begin
    write_half <= half5;
    write_word0 <= words5[8:0];
    write_word1 <= words5[17:9];
    write_data0 <= swap5 ? {rotated_re, rotated_im} : {mean_re5, mean_im5};
    write_data1 <= swap5 ? {mean_re5, mean_im5} : {rotated_re, rotated_im};
  end

  assign busy = issuing | read_enable | valid1 | valid2 | valid3 | valid4 | valid5 | write_enable;

endmodule
