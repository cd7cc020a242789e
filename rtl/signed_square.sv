module signed_square (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [30:0] square
);

  logic signed [30:0] extended;

  // a square is at most 2^30, so 31 bits of the product hold it
  assign extended = {{15{value[15]}}, value};

  always_ff @(posedge clk) begin
    square <= extended * extended;
  end

endmodule
