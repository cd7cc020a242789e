module twiddle_product (
  input  logic               clk,
  input  logic signed [16:0] difference_re,
  input  logic signed [16:0] difference_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic [15:0]        rotated_re,
  output logic [15:0]        rotated_im
);

  logic signed [9:0]  low_re;
  logic signed [9:0]  low_im;
  logic signed [7:0]  high_re;
  logic signed [7:0]  high_im;
  logic signed [25:0] low_re_by_re;
  logic signed [25:0] low_im_by_im;
  logic signed [25:0] low_re_by_im;
  logic signed [25:0] low_im_by_re;
  logic signed [23:0] high_re_by_re;
  logic signed [23:0] high_im_by_im;
  logic signed [23:0] high_re_by_im;
  logic signed [23:0] high_im_by_re;
  logic signed [35:0] re_total;
  logic signed [35:0] im_total;
  logic signed [17:0] re_scaled;
  logic signed [17:0] im_scaled;

  // each difference split at bit 9, so that every product of the first stage is short
  assign low_re = $signed({1'b0, difference_re[8:0]});
  assign low_im = $signed({1'b0, difference_im[8:0]});
  assign high_re = difference_re[16:9];
  assign high_im = difference_im[16:9];

  always_ff @(posedge clk) begin
    low_re_by_re <= low_re * twiddle_re;
    low_im_by_im <= low_im * twiddle_im;
    low_re_by_im <= low_re * twiddle_im;
    low_im_by_re <= low_im * twiddle_re;
    high_re_by_re <= high_re * twiddle_re;
    high_im_by_im <= high_im * twiddle_im;
    high_re_by_im <= high_re * twiddle_im;
    high_im_by_re <= high_im * twiddle_re;
  end

  // complex product with the rounding constant, then the shift by 16
  assign re_total = ((36'(high_re_by_re) - 36'(high_im_by_im)) <<< 9) + 36'(low_re_by_re) - 36'(low_im_by_im) + 36'sd32768;
  assign im_total = ((36'(high_re_by_im) + 36'(high_im_by_re)) <<< 9) + 36'(low_re_by_im) + 36'(low_im_by_re) + 36'sd32768;

  always_ff @(posedge clk) begin
    re_scaled <= 18'(re_total >>> 16);
    im_scaled <= 18'(im_total >>> 16);
  end

  saturate16 u_saturate_re (
    .value (re_scaled),
    .result(rotated_re)
  );

  saturate16 u_saturate_im (
    .value (im_scaled),
    .result(rotated_im)
  );

endmodule
