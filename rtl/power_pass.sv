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
  output logic [23:0] bin_reference
);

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
  logic [6:1]  noise_tag;
  logic [6:1]  emit_tag;
  logic        in_flight;
  logic        bin_valid_next;
  logic [8:0]  noise_last;
  logic        bin_valid_delayed;

  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic [30:0] square_a_re;
  logic [30:0] square_a_im;
  logic [30:0] square_b_re;
  logic [30:0] square_b_im;
  logic [32:0] power;
  logic [32:0] power_previous;
  logic [32:0] power_before;
  logic [23:0] code;
  logic [32:0] compress_input;
  logic [23:0] compressed;

  logic [40:0] noise_sum;
  logic [32:0] mean;
  logic [48:0] product;
  logic [33:0] partial_sum;
  logic [32:0] threshold;
  logic [23:0] threshold_code;
  logic [6:0]  reference_exponent;
  logic [9:0]  next_bin;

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
          if (!in_flight && !bin_valid && !bin_valid_delayed) begin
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
        next_bin <= search_start;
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
    if (noise_tag[6]) begin
      noise_sum <= noise_sum + {8'd0, power};
    end
    if (state == MEAN && step != 4'd0) begin
      noise_sum <= {1'b0, noise_sum[40:1]};
    end
    if (bin_valid_next) begin
      next_bin <= next_bin + 10'd1;
    end
  end

  // tags follow each read to the power register
  always_ff @(posedge clk) begin
    if (rst) begin
      noise_tag <= 6'd0;
      emit_tag <= 6'd0;
    end else begin
      noise_tag <= {noise_tag[5:1], rd_en & (state == NOISE)};
      emit_tag <= {emit_tag[5:1], rd_en & (state == SEARCH) & (skip == 2'd0)};
    end
  end

  assign in_flight = rd_en | (|noise_tag) | (|emit_tag);

  // power of each bin
  always_ff @(posedge clk) begin
    sample_a <= rd_a;
    sample_b <= rd_b;
  end

  signed_square u_square_a_re (
    .clk    (clk),
    .value  (sample_a[31:16]),
    .square (square_a_re)
  );

  signed_square u_square_a_im (
    .clk    (clk),
    .value  (sample_a[15:0]),
    .square (square_a_im)
  );

  signed_square u_square_b_re (
    .clk    (clk),
    .value  (sample_b[31:16]),
    .square (square_b_re)
  );

  signed_square u_square_b_im (
    .clk    (clk),
    .value  (sample_b[15:0]),
    .square (square_b_im)
  );

  always_ff @(posedge clk) begin
    power <= {2'd0, square_a_re} + {2'd0, square_a_im} + {2'd0, square_b_re} + {2'd0, square_b_im};
    power_previous <= power;
    power_before <= power_previous;
    code <= compressed;
  end

  // threshold from the noise mean
  assign partial_sum = {1'b0, product[48:16]} + (product[0] ? {1'b0, mean} : 34'd0);
  assign threshold = (product[48:41] != 8'd0) ? {33{1'b1}} : product[40:8];

  // the mean is the sum shifted right one place a cycle
  assign mean = noise_sum[32:0];

  always_ff @(posedge clk) begin
    if (state == MEAN) begin
      product <= {33'd0, thresh_factor};
    end
    if (state == MULTIPLY) begin
      product <= {partial_sum, product[15:1]};
    end
    if (state == COMPRESS) begin
      threshold_code <= compressed;
    end
  end

  // one compressor for the bins and the threshold
  assign compress_input = (state == COMPRESS) ? threshold : power;

  power_compress u_compress (
    .power (compress_input),
    .code  (compressed)
  );

  // bin to the tracker, once its neighbours are known
  assign bin_valid_next = emit_tag[6];
  assign reference_exponent = {1'b0, code[23:18]} + {4'd0, coll_shift};

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_valid_delayed <= 1'b0;
    end else begin
      bin_valid <= bin_valid_next;
      bin_valid_delayed <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin <= next_bin;
    bin_power <= code;
    bin_over <= code > threshold_code;
    bin_peak <= (power_previous > power_before) && (power_previous >= power);
    bin_reference <= reference_exponent[6] ? 24'hffffff : {reference_exponent[5:0], code[17:0]};
  end

endmodule
