module twiddle_product (
  input  logic               clk,
  input  logic [15:0]        cosine,
  input  logic [15:0]        sine,
  input  logic [22:0]        cosine_multiple,
  input  logic [22:0]        sine_multiple,
  input  logic               negate_cosine,
  input  logic               negate_sine,
  input  logic [3:0][16:0]   difference_re,
  input  logic [3:0][16:0]   difference_im,
  input  logic [1:0][1:0]    borrow_re,
  input  logic [1:0][1:0]    borrow_im,
  output logic [15:0]        rotated_re,
  output logic [15:0]        rotated_im
);

  // The product is built by hand in carry-save form over three cycles, because synthesis sizes its own
  // multipliers to the clock by its estimate and they end up late after placement. The twiddle comes a cycle
  // ahead of the difference, as magnitudes with their signs and 65 times them (bits 22 to 9 hold the sum of
  // the upper parts, bits 8 to 0 that of the lower eight bits). The difference comes without the borrows out
  // of its bits 6 and 12, which count -128 and -8192, in four copies (re rows 0 to 3 and 4 to 7, then im) to
  // spread its load, and the borrows come in a copy for each output. Below, output 0 is re and 1 is im, and
  // in each, product 0 takes d.re and product 1 d.im.
  localparam int WIDTH = 34;
  localparam int ROWS = 19;

  // each product row carries its sign bit inverted, and the constant row takes back 2^(17 + 2i) for every
  // row, adds 2^15 for the rounding, and has bits 16 to 14 free for the ones of the last two digits and bits
  // 8 and 7 for the ones of the two borrow rows
  localparam logic [WIDTH-1:0] CONSTANT = 34'h2_aaac_8000;

  logic [15:0]      magnitude [2][2];
  logic             negated [2][2];
  logic [7:0]       digit_one [2][2];
  logic [7:0]       digit_two [2][2];
  logic [7:0]       digit_negative [2][2];
  logic [15:0]      cosine3;
  logic [15:0]      sine3;
  logic [21:0]      cosine_multiple3;
  logic [21:0]      sine_multiple3;
  logic [21:0]      multiple3 [2][2];
  logic             negate_cosine3;
  logic             negate_sine3;
  logic [15:0]      magnitude3 [2][2];
  logic             negated3 [2][2];
  logic [16:0]      multiplicand [2][2][2];
  logic [1:0]       borrow [2][2];

  logic [WIDTH-1:0] rows [2][ROWS];
  logic [WIDTH-1:0] level1 [2][13];
  logic [WIDTH-1:0] level2 [2][9];
  logic [WIDTH-1:0] level3 [2][6];
  logic [WIDTH-1:0] level4 [2][4];
  logic [WIDTH-1:0] partial [2][4];
  logic [WIDTH-1:0] level5 [2][3];
  logic [WIDTH-1:0] level6 [2][2];

  logic [35:0]      wide [2][2];
  logic [1:0]       low_block [2][4];
  logic [9:0]       high_block [2][5];
  logic [2:0]       low_carries [2];
  logic [9:0]       high_blocks [2][5];
  logic [1:0]       pair_carries [2][2];
  logic [4:0]       block_carries [2];
  logic [17:0]      scaled [2];

  // re = d.re * C - d.im * S and im = d.re * S + d.im * C; a negated twiddle has its digits negated
  assign magnitude[0][0] = cosine;
  assign magnitude[0][1] = sine;
  assign magnitude[1][0] = sine;
  assign magnitude[1][1] = cosine;
  assign negated[0][0] = negate_cosine;
  assign negated[0][1] = ~negate_sine;
  assign negated[1][0] = negate_sine;
  assign negated[1][1] = negate_cosine;

  // radix-4 digits of the twiddle, a copy for each output to halve the load on them
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int operand = 0; operand < 2; operand++) begin
        {digit_one[part][operand], digit_two[part][operand], digit_negative[part][operand]}
          <= recode(magnitude[part][operand], negated[part][operand]);
      end
    end
    cosine3 <= cosine;
    sine3 <= sine;
    cosine_multiple3 <= join_multiple(cosine_multiple);
    sine_multiple3 <= join_multiple(sine_multiple);
    negate_cosine3 <= negate_cosine;
    negate_sine3 <= negate_sine;
  end

  assign magnitude3[0][0] = cosine3;
  assign magnitude3[0][1] = sine3;
  assign magnitude3[1][0] = sine3;
  assign magnitude3[1][1] = cosine3;
  assign multiple3[0][0] = cosine_multiple3;
  assign multiple3[0][1] = sine_multiple3;
  assign multiple3[1][0] = sine_multiple3;
  assign multiple3[1][1] = cosine_multiple3;
  assign negated3[0][0] = negate_cosine3;
  assign negated3[0][1] = ~negate_sine3;
  assign negated3[1][0] = negate_sine3;
  assign negated3[1][1] = negate_cosine3;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int copy = 0; copy < 2; copy++) begin
        multiplicand[part][0][copy] = difference_re[2*part+copy];
        multiplicand[part][1][copy] = difference_im[2*part+copy];
      end
      borrow[part][0] = borrow_re[part];
      borrow[part][1] = borrow_im[part];
    end
  end

  // 19 rows for each output: eight for each product, a borrow row for each, and the constant. The last row
  // passes the first two levels, so it takes product 1's borrow row, which is late.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int operand = 0; operand < 2; operand++) begin
        for (int i = 0; i < 8; i++) begin
          rows[part][8*operand+i] = product_row(multiplicand[part][operand][i/4], digit_one[part][operand][i],
                                                digit_two[part][operand][i], digit_negative[part][operand], i);
        end
        rows[part][16+2*operand] = borrow_row(borrow[part][operand], magnitude3[part][operand],
                                              multiple3[part][operand], negated3[part][operand]);
      end
      rows[part][17] = constant_row(digit_negative[part][0][7], digit_negative[part][1][7],
                                    (|borrow[part][0]) & ~negated3[part][0], (|borrow[part][1]) & ~negated3[part][1]);
    end
  end

  // 19 rows to 13, 9, 6 and 4
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int g = 0; g < 6; g++) begin
        level1[part][2*g] = sum3(rows[part][3*g], rows[part][3*g+1], rows[part][3*g+2]);
        level1[part][2*g+1] = carry3(rows[part][3*g], rows[part][3*g+1], rows[part][3*g+2]);
      end
      level1[part][12] = rows[part][18];
      for (int g = 0; g < 4; g++) begin
        level2[part][2*g] = sum3(level1[part][3*g], level1[part][3*g+1], level1[part][3*g+2]);
        level2[part][2*g+1] = carry3(level1[part][3*g], level1[part][3*g+1], level1[part][3*g+2]);
      end
      level2[part][8] = level1[part][12];
      for (int g = 0; g < 3; g++) begin
        level3[part][2*g] = sum3(level2[part][3*g], level2[part][3*g+1], level2[part][3*g+2]);
        level3[part][2*g+1] = carry3(level2[part][3*g], level2[part][3*g+1], level2[part][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        level4[part][2*g] = sum3(level3[part][3*g], level3[part][3*g+1], level3[part][3*g+2]);
        level4[part][2*g+1] = carry3(level3[part][3*g], level3[part][3*g+1], level3[part][3*g+2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= level4;
  end

  // two more levels, then the sum in blocks of four bits, each without a carry in (bits 4 to 0 of a block)
  // and with one (bits 9 to 5), and the carries out of pairs of blocks. Below bit 16 only the carry into bit 8
  // and the carries out of bits 15 to 8 are kept, and above it the carries out of bits 23 to 16 and 31 to 24.
  // The top block holds bits 33 and 32 and two bits above them that are dropped.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      level5[part][0] = sum3(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][1] = carry3(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][2] = partial[part][3];
      level6[part][0] = sum3(level5[part][0], level5[part][1], level5[part][2]);
      level6[part][1] = carry3(level5[part][0], level5[part][1], level5[part][2]);
      wide[part][0] = 36'(level6[part][0]);
      wide[part][1] = 36'(level6[part][1]);
      for (int j = 0; j < 4; j++) begin
        low_block[part][j] = {carry_out(wide[part][0][4*j +: 4], wide[part][1][4*j +: 4], 1'b1),
                              carry_out(wide[part][0][4*j +: 4], wide[part][1][4*j +: 4], 1'b0)};
      end
      for (int j = 0; j < 5; j++) begin
        high_block[part][j] = {block_sum(wide[part][0][16+4*j +: 4], wide[part][1][16+4*j +: 4], 1'b1),
                               block_sum(wide[part][0][16+4*j +: 4], wide[part][1][16+4*j +: 4], 1'b0)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      low_carries[part][0] <= low_block[part][0][0] ? low_block[part][1][1] : low_block[part][1][0];
      low_carries[part][1] <= low_block[part][2][0] ? low_block[part][3][1] : low_block[part][3][0];
      low_carries[part][2] <= low_block[part][2][1] ? low_block[part][3][1] : low_block[part][3][0];
      for (int k = 0; k < 2; k++) begin
        pair_carries[part][k][0] <= high_block[part][2*k][4] ? high_block[part][2*k+1][9] : high_block[part][2*k+1][4];
        pair_carries[part][k][1] <= high_block[part][2*k][9] ? high_block[part][2*k+1][9] : high_block[part][2*k+1][4];
      end
    end
    high_blocks <= high_block;
  end

  // (p + 2^15) >> 16: the carries into the blocks from the pairs, then the sums
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      block_carries[part][0] = low_carries[part][0] ? low_carries[part][2] : low_carries[part][1];
      block_carries[part][1] = block_carries[part][0] ? high_blocks[part][0][9] : high_blocks[part][0][4];
      block_carries[part][2] = block_carries[part][0] ? pair_carries[part][0][1] : pair_carries[part][0][0];
      block_carries[part][3] = block_carries[part][2] ? high_blocks[part][2][9] : high_blocks[part][2][4];
      block_carries[part][4] = block_carries[part][2] ? pair_carries[part][1][1] : pair_carries[part][1][0];
      for (int j = 0; j < 4; j++) begin
        scaled[part][4*j +: 4] = block_carries[part][j] ? high_blocks[part][j][8:5] : high_blocks[part][j][3:0];
      end
      scaled[part][17:16] = block_carries[part][4] ? high_blocks[part][4][6:5] : high_blocks[part][4][1:0];
    end
  end

  saturate16 u_saturate_re (
    .value (scaled[0]),
    .result(rotated_re)
  );

  saturate16 u_saturate_im (
    .value (scaled[1]),
    .result(rotated_im)
  );

  // digit i from bits 2i + 1, 2i and 2i - 1
  function automatic logic [23:0] recode(input logic [15:0] value, input logic negate);
    logic [7:0] high;
    logic [7:0] middle;
    logic [7:0] low;
    high = {value[15], value[13], value[11], value[9], value[7], value[5], value[3], value[1]};
    middle = {value[14], value[12], value[10], value[8], value[6], value[4], value[2], value[0]};
    low = {value[13], value[11], value[9], value[7], value[5], value[3], value[1], 1'b0};
    return {middle ^ low, (high & ~middle & ~low) | (~high & middle & low), high ^ {8{negate}}};
  endfunction

  // row i is the digit times d at 4^i, inverted when negative, with the one that completes the negation of
  // row i - 1 in the two free bits below it
  function automatic logic [WIDTH-1:0] product_row(input logic [16:0] value, input logic one, input logic two,
                                                   input logic [7:0] negative, input int i);
    logic [17:0]      multiple;
    logic [WIDTH-1:0] row;
    multiple = ({18{one}} & {value[16], value}) | ({18{two}} & {value, 1'b0});
    multiple = multiple ^ {18{negative[i]}};
    row = WIDTH'({~multiple[17], multiple[16:0]}) << (2 * i);
    if (i > 0) begin
      row[2*i-2] = negative[i-1];
    end
    return row;
  endfunction

  // the borrows out of bits 6 and 12 take 128 W (b7 + 64 b13) off the product. With W the magnitude negated
  // when negative is set, the multiple 0, 1, 64 or 65 of the magnitude goes in as itself or its inversion,
  // times 128, and the one that completes the inversion goes into the constant row.
  function automatic logic [WIDTH-1:0] borrow_row(input logic [1:0] borrows, input logic [15:0] value,
                                                  input logic [21:0] multiple, input logic negative);
    logic [21:0] chosen;
    chosen = borrows[1] ? (borrows[0] ? multiple : {value, 6'd0}) : 22'(value);
    return (|borrows) ? WIDTH'(signed'({~negative, chosen ^ {22{~negative}}})) << 7 : '0;
  endfunction

  // 65 W from the sums of its upper and lower parts
  function automatic logic [21:0] join_multiple(input logic [22:0] parts);
    logic [13:0] high;
    high = parts[22:9] + 14'(parts[8]);
    return {high, parts[7:0]};
  endfunction

  // 2 + a + b in bits 16 to 14, where the constant holds 2, and c + d in bits 8 and 7
  function automatic logic [WIDTH-1:0] constant_row(input logic first, input logic second, input logic third,
                                                    input logic fourth);
    logic [WIDTH-1:0] row;
    row = CONSTANT;
    row[16:14] = {first & second, ~(first & second), first ^ second};
    row[8:7] = {third & fourth, third ^ fourth};
    return row;
  endfunction

  // full adders across the word
  function automatic logic [WIDTH-1:0] sum3(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                            input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                              input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [4:0] block_sum(input logic [3:0] a, input logic [3:0] b, input logic carry_in);
    return 5'(a) + 5'(b) + 5'(carry_in);
  endfunction

  function automatic logic carry_out(input logic [3:0] a, input logic [3:0] b, input logic carry_in);
    logic [4:0] sum;
    sum = 5'(a) + 5'(b) + 5'(carry_in);
    return sum[4];
  endfunction

endmodule
