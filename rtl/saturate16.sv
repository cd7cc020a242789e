module saturate16 (
  input  logic signed [17:0] value,
  output logic [15:0]        result
);

  always_comb begin
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
  end

endmodule
