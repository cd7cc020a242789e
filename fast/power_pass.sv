module power_pass (
  input  logic        clk,
  input  logic        rst,
  input  logic        go,
  input  logic [9:0]  noise_start,
  input  logic [3:0]  noise_log2len,
  input  logic [15:0] thresh_factor,
  input  logic [9:0]  search_start,
  input  logic [10:0] search_len,
  input  logic [2:0]  coll_shift,
  output logic        active,
  output logic        rd_en,
  output logic [9:0]  rd_bin,
  input  logic [31:0] rd_a,
  input  logic [31:0] rd_b,
  output logic        tracker_clear,
  output logic        bin_valid,
  output logic [9:0]  bin,
  output logic [23:0] bin_power,
  output logic        bin_over,
  output logic        bin_peak,
  output logic [23:0] bin_reference,
  output logic [1:0][9:0]  next_bin,
  output logic [1:0][23:0] next_power,
  output logic [1:0][23:0] next_reference
);

  localparam int ADDER_WIDTH [3] = '{33, 34, 41};

  typedef enum logic [2:0] {
    IDLE,
    NOISE,
    NOISE_DRAIN,
    MEAN,
    MULTIPLY,
    COMPRESS,
    SEARCH,
    SEARCH_DRAIN
  } state_t;

  state_t      state;
  logic [10:0] remaining;
  logic [1:0]  skip;
  logic [3:0]  step;
  logic [8:1]  noise_tag;
  logic [7:1]  emit_tag;
  logic        in_flight;
  logic        bin_valid_next;
  logic [8:0]  noise_last;

  logic [31:0]            sample_a;
  logic [31:0]            sample_b;
  logic [3:0][15:0][32:0] square_rows;
  logic [3:0][2:0][32:0]  square_partial;
  logic [3:0][2:0][32:0]  square_partial_next;
  logic [11:0][32:0]      power_rows;
  logic [1:0][32:0]       power_partial;
  logic [1:0][32:0]       power_partial_next;
  logic [2:0][40:0]       adder_left;
  logic [2:0][40:0]       adder_right;
  logic [2:0][40:0]       adder_sum;

  logic [32:0] power_sum;
  logic [32:0] power;
  logic [32:0] power_previous;
  logic        power_rising;
  logic        rising;
  logic [32:0] compress_input;
  logic        compress_threshold;
  logic        threshold_compressed;
  logic [5:0]  leading_zeros;
  logic [32:0] normal;
  logic [5:0]  exponent_field;
  logic [23:0] compressed;
  logic [23:0] code;
  logic [23:0] code_copy;
  logic [23:0] reference;
  logic [23:0] reference_copy;

  logic [40:0] noise_sum;
  logic [40:0] noise_next;
  logic [32:0] mean;
  logic [48:0] product;
  logic [32:0] addend;
  logic [33:0] partial_sum;
  logic [32:0] threshold;
  logic [23:0] threshold_code;
  logic [6:0]  reference_exponent;

  // Compares are written as trees, because synthesis builds a plain compare as a ripple chain wherever its
  // estimate shows time to spare, and the pass, which spans the die from the profile banks to the tracker,
  // then misses the clock at placement.
  function automatic logic at_least(input logic [32:0] left, input logic [32:0] right);
    logic [32:0] greater;
    logic [32:0] equal;
    greater = left & ~right;
    equal = ~(left ^ right);
    for (int span = 1; span < 33; span = 2 * span) begin
      for (int i = 0; i + span < 33; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // The leading one of a 33-bit word, found by a tree that chooses among constants: the leading zeros, the
  // exponent field and the reference exponent (the exponent field plus the collision shift), so that no sum
  // follows the search. The word is placed at bits 33 to 1, and a zero word takes the constants of bit 0.
  function automatic logic [18:0] leading_one(input logic [32:0] value, input logic [2:0] shift);
    logic [63:0]       found;
    logic [63:0][18:0] fields;
    found = {30'd0, value, 1'b0};
    for (int i = 0; i < 64; i++) begin
      fields[i] = {6'(33 - i), 6'(i), 7'(i) + {4'd0, shift}};
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        fields[i] = found[2 * i + 1] ? fields[2 * i + 1] : fields[2 * i];
        found[i] = found[2 * i + 1] | found[2 * i];
      end
    end
    return fields[0];
  endfunction

  // rows left after each level of full adders, three rows to two
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  assign noise_last = (9'd1 << noise_log2len) - 9'd1;

  // read sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      active <= 1'b0;
      rd_en <= 1'b0;
      tracker_clear <= 1'b0;
    end else begin
      tracker_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (go) begin
            state <= NOISE;
            active <= 1'b1;
            rd_en <= 1'b1;
            tracker_clear <= 1'b1;
          end
        end
        NOISE: begin
          if (remaining == 11'd0) begin
            state <= NOISE_DRAIN;
            rd_en <= 1'b0;
          end
        end
        NOISE_DRAIN: begin
          if (!in_flight) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          if (step == 4'd0) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step == 4'd15) begin
            state <= COMPRESS;
          end
        end
        COMPRESS: begin
          if (search_len == 11'd0) begin
            state <= SEARCH_DRAIN;
          end else begin
            state <= SEARCH;
            rd_en <= 1'b1;
          end
        end
        SEARCH: begin
          if (remaining == 11'd0) begin
            state <= SEARCH_DRAIN;
            rd_en <= 1'b0;
          end
        end
        SEARCH_DRAIN: begin
          // the edge that ends the pass is the one on which the tracker writes the last bin into its list
          if (!in_flight && !bin_valid) begin
            state <= IDLE;
            active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // addresses and counts
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        rd_bin <= noise_start;
        remaining <= {2'd0, noise_last};
        noise_sum <= 41'd0;
      end
      NOISE: begin
        rd_bin <= rd_bin + 10'd1;
        remaining <= remaining - 11'd1;
      end
      NOISE_DRAIN: begin
        step <= noise_log2len;
      end
      MEAN: begin
        if (step != 4'd0) begin
          step <= step - 4'd1;
        end
      end
      MULTIPLY: begin
        step <= step + 4'd1;
      end
      COMPRESS: begin
        rd_bin <= search_start - 10'd1;
        remaining <= search_len + 11'd1;
        skip <= 2'd2;
        next_bin <= {2{search_start}};
      end
      SEARCH: begin
        rd_bin <= rd_bin + 10'd1;
        remaining <= remaining - 11'd1;
        if (skip != 2'd0) begin
          skip <= skip - 2'd1;
        end
      end
      default: begin
      end
    endcase
    if (noise_tag[8]) begin
      noise_sum <= noise_next;
    end
    if (state == MEAN && step != 4'd0) begin
      noise_sum <= {1'b0, noise_sum[40:1]};
    end
    // two copies of the next bin's number, each driving half of the tracker's window tests
    if (bin_valid_next) begin
      next_bin[0] <= next_bin[0] + 10'd1;
      next_bin[1] <= next_bin[1] + 10'd1;
    end
  end

  // tags follow each read to the power register, and a noise read one register further
  always_ff @(posedge clk) begin
    if (rst) begin
      noise_tag <= 8'd0;
      emit_tag <= 7'd0;
    end else begin
      noise_tag <= {noise_tag[7:1], rd_en & (state == NOISE)};
      emit_tag <= {emit_tag[6:1], rd_en & (state == SEARCH) & (skip == 2'd0)};
    end
  end

  assign in_flight = rd_en | (|noise_tag) | (|emit_tag);

  // power of each bin, from the sign and the magnitude x ^ s of each part
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      sample_a[16 * part +: 16] <= {rd_a[16 * part + 15], rd_a[16 * part +: 15] ^ {15{rd_a[16 * part + 15]}}};
      sample_b[16 * part +: 16] <= {rd_b[16 * part + 15], rd_b[16 * part +: 15] ^ {15{rd_b[16 * part + 15]}}};
    end
  end

  // The squares and the sums are built by hand with their levels as kept nets, because synthesis sizes its own
  // operators by an estimate that the pass, which spans the die from the profile banks to the tracker, misses
  // at placement. Each square is reduced to three rows in its own cycle, the twelve rows of the four to two in
  // the next, and one Kogge-Stone adder adds the last two. A square is taken from the magnitude m = x ^ s of
  // the sign s, as m * m + s * (2m + 1), whose rows are the upper triangle of m * m and the row of the sign.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [15:0] value;
      value = part[1] ? (part[0] ? sample_b[15:0] : sample_b[31:16]) : (part[0] ? sample_a[15:0] : sample_a[31:16]);
      for (int i = 0; i < 15; i++) begin
        square_rows[part][i] = value[i] ? (((33'(value[14:0]) >> (i + 1)) << (2 * i + 2)) | (33'd1 << (2 * i))) : 33'd0;
      end
      square_rows[part][15] = value[15] ? {17'd0, value[14:0], 1'b1} : 33'd0;
    end
  end

  // four squares of 16 rows, then their sum of 12 rows; all 33 bits wide, so that the rows left of each stay
  // exact modulo 2^33
  for (genvar tree = 0; tree < 5; tree++) begin : g_tree
    localparam int ROWS = (tree < 4) ? 16 : 12;
    localparam int LEVELS = (tree < 4) ? levels_to(ROWS, 3) : levels_to(ROWS, 2);

    logic [ROWS-1:0][32:0] tree_rows;

    if (tree < 4) begin : g_square_rows
      assign tree_rows = square_rows[tree % 4];
    end else begin : g_power_rows
      assign tree_rows = power_rows;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN = rows_after(ROWS, level);
      localparam int GROUPS = IN / 3;
      localparam int OUT = IN - GROUPS;

      logic [ROWS-1:0][32:0]             rows_in;
      (* keep *) logic [2*GROUPS-1:0][32:0] reduced;
      logic [ROWS-1:0][32:0]             rows_out;

      if (level == 0) begin : g_first
        assign rows_in = tree_rows;
      end else begin : g_next
        assign rows_in = g_level[level - 1].rows_out;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [32:0] first;
        logic [32:0] second;
        logic [32:0] third;
        logic [32:0] majority;

        assign first = rows_in[3 * group];
        assign second = rows_in[3 * group + 1];
        assign third = rows_in[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign reduced[2 * group] = first ^ second ^ third;
        assign reduced[2 * group + 1] = {majority[31:0], 1'b0};
      end

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        if (row < 2 * GROUPS) begin : g_reduced
          assign rows_out[row] = reduced[row];
        end else if (row < OUT) begin : g_passed
          assign rows_out[row] = rows_in[row + GROUPS];
        end else begin : g_empty
          assign rows_out[row] = 33'd0;
        end
      end
    end

    if (tree < 4) begin : g_square
      assign square_partial_next[tree % 4] = g_level[LEVELS - 1].rows_out[2:0];
    end else begin : g_power
      assign power_partial_next = g_level[LEVELS - 1].rows_out[1:0];
    end
  end

  assign power_rows = {square_partial[3], square_partial[2], square_partial[1], square_partial[0]};

  // Kogge-Stone adders: the power, the threshold's product and the noise sum
  assign adder_left[0] = {8'd0, power_partial[0]};
  assign adder_right[0] = {8'd0, power_partial[1]};
  assign adder_left[1] = {8'd0, product[48:16]};
  assign adder_right[1] = {8'd0, addend};
  assign adder_left[2] = noise_sum;
  assign adder_right[2] = {8'd0, power_previous};

  for (genvar adder = 0; adder < 3; adder++) begin : g_adder
    localparam int WIDTH = ADDER_WIDTH[adder];
    localparam int LEVELS = $clog2(WIDTH - 1);

    logic [WIDTH-1:0]             half_sum;
    logic [LEVELS:0][WIDTH-1:0]   carry_out;
    logic [LEVELS:0][WIDTH-1:0]   carry_through;

    assign half_sum = adder_left[adder][WIDTH-1:0] ^ adder_right[adder][WIDTH-1:0];
    assign carry_out[0] = adder_left[adder][WIDTH-1:0] & adder_right[adder][WIDTH-1:0];
    assign carry_through[0] = half_sum;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);
      (* keep *) logic [WIDTH-2:SPAN] carry;

      assign carry = carry_out[level - 1][WIDTH-2:SPAN] |
                     (carry_through[level - 1][WIDTH-2:SPAN] & carry_out[level - 1][WIDTH-2-SPAN:0]);
      assign carry_out[level] = {1'b0, carry, carry_out[level - 1][SPAN-1:0]};
      assign carry_through[level] = {carry_through[level - 1][WIDTH-1:SPAN] & carry_through[level - 1][WIDTH-1-SPAN:0],
                                     {SPAN{1'b0}}};
    end

    assign adder_sum[adder] = 41'(half_sum ^ {carry_out[LEVELS][WIDTH-2:0], 1'b0});
  end

  assign power_sum = adder_sum[0][32:0];
  assign partial_sum = adder_sum[1][33:0];
  assign noise_next = adder_sum[2];

  // The compressor takes its own copy of the power, and the threshold in the cycle after COMPRESS. The threshold's
  // code is taken from the code register a cycle later still, long before the first bin reaches it.
  always_ff @(posedge clk) begin
    square_partial <= square_partial_next;
    power_partial <= power_partial_next;
    power <= power_sum;
    power_previous <= power;
    compress_input <= (state == COMPRESS) ? threshold : power_sum;
    compress_threshold <= state == COMPRESS;
    threshold_compressed <= compress_threshold;
  end

  // threshold from the noise mean
  assign threshold = (product[48:41] != 8'd0) ? {33{1'b1}} : product[40:8];

  // the mean is the sum shifted right one place a cycle
  assign mean = noise_sum[32:0];

  always_ff @(posedge clk) begin
    if (state == MEAN) begin
      product <= {33'd0, thresh_factor};
      addend <= thresh_factor[0] ? mean : 33'd0;
    end
    if (state == MULTIPLY) begin
      product <= {partial_sum, product[15:1]};
      addend <= product[1] ? mean : 33'd0;
    end
    if (threshold_compressed) begin
      threshold_code <= code;
    end
  end

  // one compressor for the bins and the threshold: the leading one moves to bit 32
  assign {leading_zeros, exponent_field, reference_exponent} = leading_one(compress_input, coll_shift);

  always_comb begin
    normal = compress_input;
    for (int k = 5; k >= 0; k--) begin
      if (leading_zeros[k]) begin
        normal = normal << (1 << k);
      end
    end
  end

  assign compressed = {exponent_field, normal[31:14]};

  // The reference is registered beside the code, because both go to the tracker a cycle ahead of the bin,
  // each in two copies that share the tracker's compares. The collision shift holds for the whole pass.
  always_ff @(posedge clk) begin
    code <= compressed;
    code_copy <= compressed;
    reference <= reference_exponent[6] ? 24'hffffff : {reference_exponent[5:0], compressed[17:0]};
    reference_copy <= reference_exponent[6] ? 24'hffffff : {reference_exponent[5:0], compressed[17:0]};
  end

  assign next_power = {code_copy, code};
  assign next_reference = {reference_copy, reference};

  // local maximum: the bin rose from the one before and the one after does not rise from it
  assign power_rising = ~at_least(power_previous, power);

  always_ff @(posedge clk) begin
    rising <= power_rising;
  end

  // bin to the tracker, once its neighbours are known
  assign bin_valid_next = emit_tag[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= bin_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    bin <= next_bin[0];
    bin_power <= code;
    bin_over <= ~at_least({9'd0, threshold_code}, {9'd0, code});
    bin_peak <= rising & ~power_rising;
    bin_reference <= reference;
  end

endmodule
