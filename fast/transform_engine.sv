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
  output logic        read_enable,
  output logic        read_profile,
  output logic        read_half,
  output logic [8:0]  read_word0,
  output logic [8:0]  read_word1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        write_enable,
  output logic        write_half,
  output logic [8:0]  write_word0,
  output logic [8:0]  write_word1,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1
);

  // cycles from a butterfly's read request to its write, six as the testbench's bank port checks expect;
  // stage s + 1 reads what stage s wrote at least 256 cycles earlier only while this stays below 256
  localparam int LATENCY = 6;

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

  logic [LATENCY-1:1] valid_line;
  logic [LATENCY-1:0] swap_line;
  logic [LATENCY-1:0] last_line;
  logic [LATENCY-1:1] half_line;
  logic [17:0]        words_line [1:LATENCY-1];
  logic [1:0]         zero0_line;
  logic [1:0]         zero1_line;
  logic [1:0]         zero0_2;
  logic [1:0]         zero1_2;

  logic [8:0]         twiddle_index;
  logic [7:0]         twiddle_fold0;
  logic               twiddle_upper0;
  logic               twiddle_upper1;
  logic               twiddle_upper2;
  logic               twiddle_quarter0;
  logic               twiddle_quarter1;
  logic signed [15:0] rom_re;
  logic signed [15:0] rom_im;
  logic [15:0]        rom_re1;
  logic [15:0]        rom_im1;
  logic [15:0]        cosine1;
  logic [15:0]        sine1;
  logic [15:0]        cosine2;
  logic [15:0]        sine2;
  logic [8:0]         cosine_multiple_low2;
  logic [13:0]        cosine_multiple_high2;
  logic [8:0]         sine_multiple_low2;
  logic [13:0]        sine_multiple_high2;

  logic [15:0]        bank0_re;
  logic [15:0]        bank0_im;
  logic [15:0]        bank1_re;
  logic [15:0]        bank1_im;
  logic [7:0]         difference_low_re;
  logic [7:0]         difference_low_im;
  logic [6:0]         difference_middle_re;
  logic [6:0]         difference_middle_im;
  logic [3:0]         difference_high_re;
  logic [3:0]         difference_high_im;
  logic [3:0][16:0]   difference_re3;
  logic [3:0][16:0]   difference_im3;
  logic [1:0][1:0]    borrow_re3;
  logic [1:0][1:0]    borrow_im3;
  logic [5:0]         sum_low_re3;
  logic [5:0]         sum_low_im3;
  logic [4:0]         sum_middle_re3;
  logic [4:0]         sum_middle_im3;
  logic [4:0]         sum_high_re3;
  logic [4:0]         sum_high_im3;
  logic [3:0]         sum_top_re3;
  logic [3:0]         sum_top_im3;
  logic [4:0]         mean_middle_re;
  logic [4:0]         mean_middle_im;
  logic [4:0]         mean_high_re;
  logic [4:0]         mean_high_im;
  logic [31:0]        mean4;
  logic [31:0]        mean5;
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

  always_ff @(posedge clk) begin
    read_profile <= stage != 4'd0;
    read_half <= half;
    read_word0 <= parity ? word_y : word_x;
    read_word1 <= parity ? word_x : word_y;
    swap_line[0] <= parity;
    zero0_line[0] <= (stage == 4'd0) & ({parity, butterfly} > last_bin);
    zero1_line[0] <= (stage == 4'd0) & ({~parity, butterfly} > last_bin);
    last_line[0] <= last_butterfly & final_pass;
  end

  // request tags, carried to the write
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      write_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:1], read_enable};
      write_enable <= valid_line[LATENCY-1];
      done <= valid_line[LATENCY-1] & last_line[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    swap_line[LATENCY-1:1] <= swap_line[LATENCY-2:0];
    last_line[LATENCY-1:1] <= last_line[LATENCY-2:0];
    half_line <= {half_line[LATENCY-2:1], read_half};
    zero0_line[1] <= zero0_line[0];
    zero1_line[1] <= zero1_line[0];
    zero0_2 <= {2{zero0_line[1]}};
    zero1_2 <= {2{zero1_line[1]}};
    words_line[1] <= {read_word1, read_word0};
    for (int k = 2; k < LATENCY; k++) begin
      words_line[k] <= words_line[k-1];
    end
  end

  // twiddle index m = o * 2^s, folded into the first quarter wave so that the table sees eight bits and no
  // sign; past a quarter wave the folded table gives -C and S, and m = 256 folds to 0 and is set apart
  assign twiddle_index = butterfly << stage;

  always_ff @(posedge clk) begin
    twiddle_upper0 <= twiddle_index[8] & (|twiddle_index[7:0]);
    twiddle_quarter0 <= twiddle_index[8] & ~(|twiddle_index[7:0]);
    twiddle_fold0 <= twiddle_index[8] ? 8'd0 - twiddle_index[7:0] : twiddle_index[7:0];
  end

  twiddle_rom u_twiddle (
    .m   ({1'b0, twiddle_fold0}),
    .w_re(rom_re),
    .w_im(rom_im)
  );

  always_ff @(posedge clk) begin
    rom_re1 <= rom_re;
    rom_im1 <= rom_im;
    twiddle_upper1 <= twiddle_upper0;
    twiddle_quarter1 <= twiddle_quarter0;
  end

  // magnitudes, W(256) = (0, 32767), and 65 times them in two parts split at bit 8, joined in the product
  assign cosine1 = twiddle_quarter1 ? 16'd0 : rom_re1;
  assign sine1 = twiddle_quarter1 ? 16'd32767 : rom_im1;

  always_ff @(posedge clk) begin
    cosine2 <= cosine1;
    sine2 <= sine1;
    cosine_multiple_low2 <= 9'(cosine1[7:0]) + 9'({cosine1[1:0], 6'd0});
    cosine_multiple_high2 <= 14'(cosine1[15:8]) + 14'(cosine1[15:2]);
    sine_multiple_low2 <= 9'(sine1[7:0]) + 9'({sine1[1:0], 6'd0});
    sine_multiple_high2 <= 14'(sine1[15:8]) + 14'(sine1[15:2]);
    twiddle_upper2 <= twiddle_upper1;
  end

  // operands, with bins past the zone read as zero in stage 0; each flag comes in a copy for re (1) and for
  // im (0)
  assign bank0_re = zero0_2[1] ? 16'd0 : read_data0[31:16];
  assign bank0_im = zero0_2[0] ? 16'd0 : read_data0[15:0];
  assign bank1_re = zero1_2[1] ? 16'd0 : read_data1[31:16];
  assign bank1_im = zero1_2[0] ? 16'd0 : read_data1[15:0];

  // the difference in three parts split at bits 7 and 13, each without the borrow from below; the product
  // takes the borrows apart. The difference is registered four times, once for each half of the product rows
  // of each output, to spread its load.
  assign difference_low_re = 8'(bank0_re[6:0]) - 8'(bank1_re[6:0]);
  assign difference_low_im = 8'(bank0_im[6:0]) - 8'(bank1_im[6:0]);
  assign difference_middle_re = 7'(bank0_re[12:7]) - 7'(bank1_re[12:7]);
  assign difference_middle_im = 7'(bank0_im[12:7]) - 7'(bank1_im[12:7]);
  assign difference_high_re = 4'($signed(bank0_re[15:13])) - 4'($signed(bank1_re[15:13]));
  assign difference_high_im = 4'($signed(bank0_im[15:13])) - 4'($signed(bank1_im[15:13]));

  always_ff @(posedge clk) begin
    difference_re3 <= {4{difference_high_re, difference_middle_re[5:0], difference_low_re[6:0]}};
    difference_im3 <= {4{difference_high_im, difference_middle_im[5:0], difference_low_im[6:0]}};
    borrow_re3 <= {2{difference_middle_re[6], difference_low_re[7]}};
    borrow_im3 <= {2{difference_middle_im[6], difference_low_im[7]}};
  end

  // the sum x + y + 1 in four parts, split at bits 5, 9 and 13 with no carry between them, joined in the next
  // cycle into the mean (x + y + 1) >> 1
  always_ff @(posedge clk) begin
    sum_low_re3 <= 6'(bank0_re[4:0]) + 6'(bank1_re[4:0]) + 6'd1;
    sum_low_im3 <= 6'(bank0_im[4:0]) + 6'(bank1_im[4:0]) + 6'd1;
    sum_middle_re3 <= 5'(bank0_re[8:5]) + 5'(bank1_re[8:5]);
    sum_middle_im3 <= 5'(bank0_im[8:5]) + 5'(bank1_im[8:5]);
    sum_high_re3 <= 5'(bank0_re[12:9]) + 5'(bank1_re[12:9]);
    sum_high_im3 <= 5'(bank0_im[12:9]) + 5'(bank1_im[12:9]);
    sum_top_re3 <= 4'($signed(bank0_re[15:13])) + 4'($signed(bank1_re[15:13]));
    sum_top_im3 <= 4'($signed(bank0_im[15:13])) + 4'($signed(bank1_im[15:13]));
  end

  assign mean_middle_re = sum_middle_re3 + 5'(sum_low_re3[5]);
  assign mean_middle_im = sum_middle_im3 + 5'(sum_low_im3[5]);
  assign mean_high_re = sum_high_re3 + 5'(mean_middle_re[4]);
  assign mean_high_im = sum_high_im3 + 5'(mean_middle_im[4]);

  always_ff @(posedge clk) begin
    mean4 <= {sum_top_re3 + 4'(mean_high_re[4]), mean_high_re[3:0], mean_middle_re[3:0], sum_low_re3[4:1],
              sum_top_im3 + 4'(mean_high_im[4]), mean_high_im[3:0], mean_middle_im[3:0], sum_low_im3[4:1]};
    mean5 <= mean4;
  end

  // the product takes bank 0 less bank 1, which is y - x where x lies in bank 1, so the twiddle is negated
  // there
  twiddle_product u_product (
    .clk              (clk),
    .cosine           (cosine2),
    .sine             (sine2),
    .cosine_multiple  ({cosine_multiple_high2, cosine_multiple_low2}),
    .sine_multiple    ({sine_multiple_high2, sine_multiple_low2}),
    .negate_cosine    (twiddle_upper2 ^ swap_line[2]),
    .negate_sine      (swap_line[2]),
    .difference_re    (difference_re3),
    .difference_im    (difference_im3),
    .borrow_re        (borrow_re3),
    .borrow_im        (borrow_im3),
    .rotated_re       (rotated_re),
    .rotated_im       (rotated_im)
  );

  // writes in place, each result to its operand's bank
  always_ff @(posedge clk) begin
    write_half <= half_line[LATENCY-1];
    write_word0 <= words_line[LATENCY-1][8:0];
    write_word1 <= words_line[LATENCY-1][17:9];
    write_data0 <= swap_line[LATENCY-1] ? {rotated_re, rotated_im} : mean5;
    write_data1 <= swap_line[LATENCY-1] ? mean5 : {rotated_re, rotated_im};
  end

  assign busy = issuing | read_enable | (|valid_line) | write_enable;

  // no profile read may reach a word whose write is still on its way, nor meet a write in one cycle
  always_ff @(posedge clk) begin
    if (!rst && read_enable && read_profile) begin
      for (int k = 1; k < LATENCY; k++) begin
        assert (!(valid_line[k] && half_line[k] == read_half
                  && (words_line[k][8:0] == read_word0 || words_line[k][17:9] == read_word1)));
      end
      assert (!(write_enable && write_half == read_half && (write_word0 == read_word0 || write_word1 == read_word1)));
    end
  end

endmodule
