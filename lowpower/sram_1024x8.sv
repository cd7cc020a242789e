module sram_1024x8 (
  input  logic       port_clk,
  input  logic       port_rst,
  input  logic       port_next,
  input  logic       port_enable,
  input  logic       port_write,
  input  logic [9:0] port_address,
  input  logic [7:0] port_write_data,
  output logic [7:0] port_read_data,
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       read_next,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic       port_open;
  logic       port_done;
  logic       read_open;
  logic       read_done;
  logic       port_gated_clk;
  logic       read_clk;
  logic [7:0] macro_port_data;
  logic [7:0] macro_read_data;

  // each port's clock runs in the cycles of its accesses only, and the register port's also in the cycle
  // after each write, as in the 512-word banks
  always_ff @(posedge port_clk) begin
    port_open <= port_next | (port_enable & port_write);
  end

  always_ff @(posedge clk) begin
    read_open <= read_next;
  end

  clock_gate u_port_gate (
    .clk        (port_clk),
    .enable     (port_open | port_rst),
    .test_enable(scan_en),
    .gated_clk  (port_gated_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_open | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (port_gated_clk),
    .csb0  (~port_enable),
    .web0  (~port_write),
    .wmask0(1'b1),
    .addr0 (port_address),
    .din0  (port_write_data),
    .dout0 (macro_port_data),
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_read_data)
  );

  // data is valid after the falling edge of a read, so each port captures it at the pins in the cycle after it,
  // and only then
  always_ff @(posedge port_clk) begin
    port_done <= port_enable & ~port_write;
    if (port_done) begin
      port_read_data <= macro_port_data;
    end
  end

  always_ff @(posedge clk) begin
    read_done <= read_enable;
    if (read_done) begin
      read_data <= macro_read_data;
    end
  end

endmodule
