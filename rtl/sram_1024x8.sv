module sram_1024x8 (
  input  logic       port_clk,
  input  logic       port_enable,
  input  logic       port_write,
  input  logic [9:0] port_address,
  input  logic [7:0] port_write_data,
  output logic [7:0] port_read_data,
  input  logic       clk,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] macro_port_data;
  logic [7:0] macro_read_data;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (port_clk),
    .csb0  (~port_enable),
    .web0  (~port_write),
    .wmask0(1'b1),
    .addr0 (port_address),
    .din0  (port_write_data),
    .dout0 (macro_port_data),
    .clk1  (clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_read_data)
  );

  // data is valid after the falling edge, so each port captures it at the pins first
  always_ff @(posedge port_clk) begin
    port_read_data <= macro_port_data;
  end

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
