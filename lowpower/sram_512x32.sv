module sram_512x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_next,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_next,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_open;
  logic        read_open;
  logic        read_done;
  logic        write_clk;
  logic        read_clk;
  logic [31:0] macro_read_data;

  // each port's clock runs in the cycles of its accesses only. The gate opens for the edge that the chip
  // select is set up for, and the chip select still decides each access, so an open gate costs only power.
  // The write port also takes the edge after each write, so that the macro registers its deselect: with the
  // clock stopped on a write, its input registers would hold the write, and a later read of that word on the
  // read port would be taken for a collision with it.
  always_ff @(posedge clk) begin
    write_open <= write_next | write_enable;
    read_open <= read_next;
  end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_open | rst),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_open | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'b1111),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_read_data)
  );

  // data is valid after the falling edge of a read, so it is captured at the pins in the cycle after it, and
  // only then
  always_ff @(posedge clk) begin
    read_done <= read_enable;
    if (read_done) begin
      read_data <= macro_read_data;
    end
  end

endmodule
