module butterfly_tb;

  localparam int TRANSFORMS = 64;
  localparam int BUTTERFLIES = 5120;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [9:0]  last_bin = 10'd1023;
  logic        busy;
  logic        sums_read;
  logic        done;
  logic        read_enable;
  logic        read_profile;
  logic        read_half;
  logic [8:0]  read_word0;
  logic [8:0]  read_word1;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic        write_enable;
  logic        write_half;
  logic [8:0]  write_word0;
  logic [8:0]  write_word1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;

  logic [31:0] sum_bank [2][512];
  logic [31:0] profile_bank [2][512];
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;

  int          quarter [257];
  int          element_re [1024];
  int          element_im [1024];
  int          transform = 0;
  int          writes = 0;
  logic        failed = 1'b0;
  longint      checked = 0;

  always #5 clk = ~clk;

  transform_engine #(
    .BOTH(1'b0),
    .HALF(1'b1)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .last_bin    (last_bin),
    .busy        (busy),
    .sums_read   (sums_read),
    .done        (done),
    .read_enable (read_enable),
    .read_profile(read_profile),
    .read_half   (read_half),
    .read_word0  (read_word0),
    .read_word1  (read_word1),
    .read_data0  (read_data0),
    .read_data1  (read_data1),
    .write_enable(write_enable),
    .write_half  (write_half),
    .write_word0 (write_word0),
    .write_word1 (write_word1),
    .write_data0 (write_data0),
    .write_data1 (write_data1)
  );

  // banks with registered read data, two cycles after the request
  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_data0 <= read_profile ? profile_bank[0][read_word0] : sum_bank[0][read_word0];
      macro_data1 <= read_profile ? profile_bank[1][read_word1] : sum_bank[1][read_word1];
    end
    read_data0 <= macro_data0;
    read_data1 <= macro_data1;
    if (write_enable) begin
      profile_bank[0][write_word0] <= write_data0;
      profile_bank[1][write_word1] <= write_data1;
    end
  end

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int rotate(input longint product);
    return sat16((product + 64'sd32768) >>> 16);
  endfunction

  function automatic int word_re(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_im(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  // one butterfly a write, in the order of stages and butterflies, against the elements as the previous
  // stage left them
  always @(posedge clk) begin
    if (!rst && !failed && (read_enable && read_half !== 1'b1 || write_enable && write_half !== 1'b1)) begin
      $display("UNIT FAIL transform %0d: engine 1 used half 0 (read %b, write %b)", transform, read_half, write_half);
      failed = 1'b1;
    end
    if (!rst && write_enable && !failed && writes >= BUTTERFLIES) begin
      $display("UNIT FAIL transform %0d: more than %0d butterflies written", transform, BUTTERFLIES);
      failed = 1'b1;
    end
    if (!rst && write_enable && !failed) begin
      int stage, index, span, group, offset, x_at, y_at, m;
      int cosine, sine, x_re, x_im, y_re, y_im, d_re, d_im;
      int mean_re, mean_im, rotated_re, rotated_im;
      int got_x_re, got_x_im, got_y_re, got_y_im;
      logic [8:0]  x_word;
      logic [8:0]  y_word;
      logic [31:0] x_data;
      logic [31:0] y_data;

      stage = writes / 512;
      index = writes % 512;
      span = 512 >> stage;
      group = index >> (9 - stage);
      offset = index % span;
      x_at = 2 * span * group + offset;
      y_at = x_at + span;
      m = offset << stage;

      if (m <= 256) begin
        cosine = quarter[m];
        sine = quarter[256 - m];
      end else begin
        cosine = -quarter[512 - m];
        sine = quarter[m - 256];
      end

      x_re = element_re[x_at];
      x_im = element_im[x_at];
      y_re = element_re[y_at];
      y_im = element_im[y_at];
      mean_re = (x_re + y_re + 1) >>> 1;
      mean_im = (x_im + y_im + 1) >>> 1;
      d_re = x_re - y_re;
      d_im = x_im - y_im;
      rotated_re = rotate(longint'(d_re) * cosine - longint'(d_im) * sine);
      rotated_im = rotate(longint'(d_re) * sine + longint'(d_im) * cosine);

      if ($countones(10'(x_at)) % 2 == 0) begin
        x_word = write_word0;
        y_word = write_word1;
        x_data = write_data0;
        y_data = write_data1;
      end else begin
        x_word = write_word1;
        y_word = write_word0;
        x_data = write_data1;
        y_data = write_data0;
      end
      got_x_re = word_re(x_data);
      got_x_im = word_im(x_data);
      got_y_re = word_re(y_data);
      got_y_im = word_im(y_data);

      if (x_word != 9'(x_at >> 1) || y_word != 9'(y_at >> 1)) begin
        $display("UNIT FAIL transform %0d stage %0d butterfly %0d: written at words %0d and %0d, expected %0d and %0d",
                 transform, stage, index, x_word, y_word, x_at >> 1, y_at >> 1);
        failed = 1'b1;
      end else if (got_x_re != mean_re || got_x_im != mean_im) begin
        $display("UNIT FAIL transform %0d stage %0d butterfly %0d: x (%0d, %0d) and y (%0d, %0d) give x' (%0d, %0d), expected (%0d, %0d)",
                 transform, stage, index, x_re, x_im, y_re, y_im, got_x_re, got_x_im, mean_re, mean_im);
        failed = 1'b1;
      end else if (got_y_re != rotated_re || got_y_im != rotated_im) begin
        $display("UNIT FAIL transform %0d stage %0d butterfly %0d: d (%0d, %0d) and W(%0d) (%0d, %0d) give y' (%0d, %0d), expected (%0d, %0d)",
                 transform, stage, index, d_re, d_im, m, cosine, sine, got_y_re, got_y_im, rotated_re, rotated_im);
        failed = 1'b1;
      end

      element_re[x_at] = mean_re;
      element_im[x_at] = mean_im;
      element_re[y_at] = rotated_re;
      element_im[y_at] = rotated_im;
      writes++;
      checked++;
    end
  end

  // operands by pattern: 1 corners, 2 opposed extremes, 3 small, 4 all magnitudes, 5 and 7 fewer bins
  function automatic int operand(input int pattern);
    int corners [14] = '{32767, -32768, -32767, 0, 1, -1, 2, -2, 16384, -16384, 16383, -16385, 21845, -21846};
    int value;
    case (pattern)
      1: value = corners[$urandom_range(13)];
      2: value = ($urandom_range(1) != 0) ? 32767 : -32768;
      3: value = $urandom_range(16) - 8;
      4: begin
        value = int'($urandom_range(32767) >> $urandom_range(15));
        if ($urandom_range(1) != 0) value = -value - 1;
      end
      default: value = $urandom_range(65535) - 32768;
    endcase
    return value;
  endfunction

  // The first stage pairs element k with k + 512 under W(k). A difference of 52,000 to 65,535 turned against
  // W(k) takes one part of the product to within a fifth of full scale, of either sign.
  task automatic extreme_products();
    for (int k = 0; k < 512; k++) begin
      real angle;
      real radius;
      int  d_re;
      int  d_im;
      angle = 3.14159265358979323846 * (real'($urandom_range(3)) / 2.0 - real'(k) / 512.0)
              + (real'($urandom_range(200)) - 100.0) / 1000.0;
      radius = 52000.0 + real'($urandom_range(13535));
      d_re = int'(radius * $cos(angle));
      d_im = int'(radius * $sin(angle));
      element_re[k] = d_re >>> 1;
      element_im[k] = d_im >>> 1;
      element_re[k + 512] = element_re[k] - d_re;
      element_im[k + 512] = element_im[k] - d_im;
    end
  endtask

  initial begin
    int seed;
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int j = 0; j <= 256; j++) begin
      quarter[j] = int'(32767.0 * $cos(2.0 * 3.14159265358979323846 * j / 1024.0));
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (transform = 0; transform < TRANSFORMS && !failed; transform++) begin
      int pattern;
      @(negedge clk);
      pattern = transform % 8;
      last_bin = (pattern == 5) ? 10'($urandom_range(1023)) : (pattern == 7) ? 10'($urandom_range(63)) : 10'd1023;
      for (int k = 0; k < 1024; k++) begin
        element_re[k] = operand(pattern);
        element_im[k] = operand(pattern);
        if (pattern == 2 && k >= 512) begin
          element_re[k] = (element_re[k - 512] > 0) ? -32768 : 32767;
          element_im[k] = (element_im[k - 512] > 0) ? -32768 : 32767;
        end
      end
      if (pattern == 6) extreme_products();
      for (int k = 0; k < 1024; k++) begin
        sum_bank[$countones(10'(k)) % 2][k >> 1] = {16'(element_re[k]), 16'(element_im[k])};
      end
      for (int k = int'(last_bin) + 1; k < 1024; k++) begin
        element_re[k] = 0;
        element_im[k] = 0;
      end

      writes = 0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      timeout = 0;
      while (!done && timeout < 2 * BUTTERFLIES) begin
        @(negedge clk);
        timeout++;
      end
      @(negedge clk);
      if (!failed && writes != BUTTERFLIES) begin
        $display("UNIT FAIL transform %0d: %0d butterflies written before done, expected %0d", transform, writes,
                 BUTTERFLIES);
        failed = 1'b1;
      end
    end

    if (!failed) begin
      $display("%0d butterflies in %0d transforms", checked, TRANSFORMS);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
