package gate_check_counts;

  int ports = 0;
  longint edges = 0;
  longint failures = 0;
  bit reported = 1'b0;

endpackage

// the summary goes out as a figure line, which the bench's verdict rule passes over
module gate_check_summary;
  final begin
    if (!gate_check_counts::reported) begin
      gate_check_counts::reported = 1'b1;
      $display("FIGURE gate_check %0d ports, %0d clock edges, %0d failures", gate_check_counts::ports,
               gate_check_counts::edges, gate_check_counts::failures);
    end
  end
endmodule

// One SRAM port's clock gate against the port's own chip select, on every edge of the port's clock: an access
// must find the gate open, and an open gate must have an access, the edge after a write on a write port, or a
// reset in this or the last cycle. Edges before the domain's reset has first acted, and those under test enable,
// which opens the gates for shift, are not judged.
module gate_check_port #(
  parameter string Name = "",
  parameter bit Write = 1'b0
) (
  input logic clk,
  input logic open,
  input logic access,
  input logic write,
  input logic rst,
  input logic test_enable
);
  logic last_write = 1'b0;
  logic last_rst = 1'b0;
  bit armed = 1'b0;

  initial gate_check_counts::ports++;

  always @(posedge clk) begin
    if (armed) gate_check_counts::edges++;
    if (armed && test_enable !== 1'b1) begin
      if (access === 1'b1 && open !== 1'b1) begin
        gate_check_counts::failures++;
        $display("GATE FAIL %0t: %m, %0s gate closed at an access", $time, Name);
      end
      if (open === 1'b1 && access !== 1'b1 && !(Write && last_write) && rst !== 1'b1 && last_rst !== 1'b1) begin
        gate_check_counts::failures++;
        $display("GATE FAIL %0t: %m, %0s gate open with no access", $time, Name);
      end
    end
    last_write <= Write && access === 1'b1 && write === 1'b1;
    last_rst <= rst === 1'b1;
    if (rst === 1'b1) armed = 1'b1;
  end
endmodule

module gate_check_512 (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic write_open,
  input logic write_enable,
  input logic read_open,
  input logic read_enable
);
  gate_check_port #(.Name("write"), .Write(1'b1)) u_write (
    .clk(clk), .open(write_open | rst), .access(write_enable), .write(1'b1), .rst(rst), .test_enable(scan_en)
  );
  gate_check_port #(.Name("read")) u_read (
    .clk(clk), .open(read_open | rst), .access(read_enable), .write(1'b0), .rst(rst), .test_enable(scan_en)
  );
endmodule

module gate_check_1024 (
  input logic port_clk,
  input logic port_rst,
  input logic port_open,
  input logic port_enable,
  input logic port_write,
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic read_open,
  input logic read_enable
);
  gate_check_port #(.Name("register port"), .Write(1'b1)) u_port (
    .clk(port_clk), .open(port_open | port_rst), .access(port_enable), .write(port_write), .rst(port_rst),
    .test_enable(scan_en)
  );
  gate_check_port #(.Name("read")) u_read (
    .clk(clk), .open(read_open | rst), .access(read_enable), .write(1'b0), .rst(rst), .test_enable(scan_en)
  );
endmodule

bind sram_512x32 gate_check_512 u_gate_check (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .write_open  (write_open),
  .write_enable(write_enable),
  .read_open   (read_open),
  .read_enable (read_enable)
);

bind sram_1024x8 gate_check_1024 u_gate_check (
  .port_clk   (port_clk),
  .port_rst   (port_rst),
  .port_open  (port_open),
  .port_enable(port_enable),
  .port_write (port_write),
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .read_open  (read_open),
  .read_enable(read_enable)
);

bind ranging_detector gate_check_summary u_gate_summary ();
