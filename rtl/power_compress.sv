module power_compress (
  input  logic [32:0] power,
  output logic [23:0] code
);

  logic [5:0]  leading_zeros;
  logic [32:0] normal;
  logic [5:0]  exponent_field;

  // normalize so that the leading one lands on bit 32
  always_comb begin
    normal = power;
    leading_zeros = 6'd0;
    if (normal[32:1] == 32'd0) begin
      normal = {normal[0], 32'd0};
      leading_zeros[5] = 1'b1;
    end
    if (normal[32:17] == 16'd0) begin
      normal = {normal[16:0], 16'd0};
      leading_zeros[4] = 1'b1;
    end
    if (normal[32:25] == 8'd0) begin
      normal = {normal[24:0], 8'd0};
      leading_zeros[3] = 1'b1;
    end
    if (normal[32:29] == 4'd0) begin
      normal = {normal[28:0], 4'd0};
      leading_zeros[2] = 1'b1;
    end
    if (normal[32:31] == 2'd0) begin
      normal = {normal[30:0], 2'd0};
      leading_zeros[1] = 1'b1;
    end
    if (normal[32] == 1'b0) begin
      normal = {normal[31:0], 1'b0};
      leading_zeros[0] = 1'b1;
    end
  end

  // exponent plus one is 33 minus the leading zeros
  assign exponent_field = 6'd33 - leading_zeros;

  assign code = normal[32] ? {exponent_field, normal[31:14]} : 24'd0;

endmodule
