module cordic_phase (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [32:0] real_part,
  input  logic [32:0] imaginary_part,
  output logic        busy,
  output logic [11:0] phase
);

  logic signed [35:0] x;
  logic signed [35:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic [15:0]        angle;
  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;

  // arctangent of 2^-i in units of 2*pi/65536
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (iteration == 4'd13) begin
      busy <= 1'b0;
    end
  end

  // rotate towards the positive real axis
  always_ff @(posedge clk) begin
    if (start) begin
      iteration <= 4'd0;
      if (real_part[32]) begin
        x <= 36'sd0 - {{3{real_part[32]}}, real_part};
        y <= 36'sd0 - {{3{imaginary_part[32]}}, imaginary_part};
        z <= 16'd32768;
      end else begin
        x <= {{3{real_part[32]}}, real_part};
        y <= {{3{imaginary_part[32]}}, imaginary_part};
        z <= 16'd0;
      end
    end else if (busy) begin
      iteration <= iteration + 4'd1;
      if (!y[35]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  assign phase = z[15:4];

endmodule
