module signed_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic signed [24:0] low_part;
  logic signed [23:0] high_part;

  // two partial products, then their sum
  always_ff @(posedge clk) begin
    low_part <= $signed(a) * $signed({1'b0, b[7:0]});
    high_part <= $signed(a) * $signed(b[15:8]);
    product <= {high_part, 8'd0} + {{7{low_part[24]}}, low_part};
  end

endmodule
