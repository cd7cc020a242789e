module fraction_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        numerator_negative,
  input  logic [32:0] numerator_magnitude,
  input  logic [34:0] denominator,
  output logic        busy,
  output logic [6:0]  fraction
);

  logic        checking;
  logic        negative;
  logic [33:0] magnitude;
  logic [34:0] divisor;
  logic [34:0] doubled;
  logic [5:0]  quotient;
  logic [2:0]  count;

  assign doubled = {magnitude, 1'b0};

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      checking <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      checking <= 1'b1;
    end else if (checking) begin
      checking <= 1'b0;
      if ($signed(divisor) <= 35'sd0 || {1'b0, magnitude} >= divisor) begin
        busy <= 1'b0;
      end
    end else if (busy && count == 3'd4) begin
      busy <= 1'b0;
    end
  end

  // restoring division, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      negative <= numerator_negative;
      magnitude <= {1'b0, numerator_magnitude};
      divisor <= denominator;
      count <= 3'd0;
    end else if (checking) begin
      if ($signed(divisor) <= 35'sd0) begin
        quotient <= 6'd0;
      end else if ({1'b0, magnitude} >= divisor) begin
        quotient <= 6'd32;
      end else begin
        quotient <= 6'd0;
      end
    end else if (busy) begin
      count <= count + 3'd1;
      if (doubled >= divisor) begin
        magnitude <= 34'(doubled - divisor);
        quotient <= {quotient[4:0], 1'b1};
      end else begin
        magnitude <= doubled[33:0];
        quotient <= {quotient[4:0], 1'b0};
      end
    end
  end

  assign fraction = negative ? 7'd0 - {1'b0, quotient} : {1'b0, quotient};

endmodule
