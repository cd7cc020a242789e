module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [0:0] wmask0,
  input [9:0] addr0,
  input [7:0] din0,
  output reg [7:0] dout0,
  input clk1,
  input csb1,
  input [9:0] addr1,
  output reg [7:0] dout1
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [7:0] mem [0:1023];

  reg csb0_q, web0_q;
  reg [0:0] wmask0_q;
  reg [9:0] addr0_q;
  reg [7:0] din0_q;
  reg csb1_q;
  reg [9:0] addr1_q;
  integer word;

  // capture
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #1 8'bx;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #1 8'bx;
  end

  // write and read on the falling edge
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      if (^addr0_q === 1'bx)
        for (word = 0; word < 1024; word = word + 1) mem[word] <= 8'bx;
      else begin
        if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
      end
    end else if (csb0_q !== 1'b1 && web0_q !== 1'b1) begin
      // an unknown select or write enable may have written anywhere
      for (word = 0; word < 1024; word = word + 1) mem[word] <= 8'bx;
    end
    if (csb0_q === 1'b0 && web0_q === 1'b1) dout0 <= #3 mem[addr0_q];
  end

  // a read of the word that port 0 writes in the same cycle gives undefined data
  always @(negedge clk1) begin
    if (csb1_q === 1'b0 && csb0_q === 1'b0 && web0_q === 1'b0 && addr0_q === addr1_q)
      dout1 <= #3 8'bx;
    else if (csb1_q === 1'b0)
      dout1 <= #3 mem[addr1_q];
  end
endmodule
