module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [31:0] mem [0:511];

  reg csb0_q, web0_q;
  reg [3:0] wmask0_q;
  reg [8:0] addr0_q;
  reg [31:0] din0_q;
  reg csb1_q;
  reg [8:0] addr1_q;
  integer word;

  // capture
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #1 32'bx;
  end

  // write and read on the falling edge
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      if (^addr0_q === 1'bx)
        for (word = 0; word < 512; word = word + 1) mem[word] <= 32'bx;
      else begin
        if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
        if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
        if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
        if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
      end
    end else if (csb0_q !== 1'b1 && web0_q !== 1'b1) begin
      // an unknown select or write enable may have written anywhere
      for (word = 0; word < 512; word = word + 1) mem[word] <= 32'bx;
    end
    if (csb0_q === 1'b0 && web0_q === 1'b1) dout0 <= #3 mem[addr0_q];
  end

  always @(negedge clk1) begin
    if (csb1_q === 1'b0) dout1 <= #3 mem[addr1_q];
    if (csb1_q === 1'b0 && csb0_q === 1'b0 && web0_q === 1'b0 && addr0_q === addr1_q)
      $error("%m: port 0 writes word %0d while port 1 reads it", addr0_q);
  end
endmodule
