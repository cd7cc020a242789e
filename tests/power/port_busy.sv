package port_busy_counts;

  int file = 0;

  function automatic void put(input string line);
    string name;
    if (file == 0) begin
      if (!$value$plusargs("port_busy=%s", name)) begin
        $error("no +port_busy=FILE for the port counts");
        return;
      end
      file = $fopen(name, "w");
      if (file == 0) begin
        $error("cannot write the port counts to %s", name);
        return;
      end
    end
    $fdisplay(file, "%s", line);
    $fflush(file);
  endfunction

endpackage

module port_busy_port (
  input logic clk,
  input logic csb,
  input logic web
);
  longint edges = 0;
  longint busy = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;

  // the macro samples its select and write enable on the rising edge
  always @(posedge clk) begin
    edges++;
    if (csb === 1'b0) begin
      busy++;
      if (web === 1'b1) reads++;
      else if (web === 1'b0) writes++;
      else unknown++;
    end else if (csb !== 1'b1) begin
      unknown++;
    end
  end
endmodule

module port_busy_macro (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);
  port_busy_port u_port0 (
    .clk(clk0),
    .csb(csb0),
    .web(web0)
  );

  // port 1 only reads
  port_busy_port u_port1 (
    .clk(clk1),
    .csb(csb1),
    .web(1'b1)
  );

  final begin
    port_busy_counts::put($sformatf("PORT %m 0 edges %0d busy %0d reads %0d writes %0d unknown %0d", u_port0.edges,
                                    u_port0.busy, u_port0.reads, u_port0.writes, u_port0.unknown));
    port_busy_counts::put($sformatf("PORT %m 1 edges %0d busy %0d reads %0d writes %0d unknown %0d", u_port1.edges,
                                    u_port1.busy, u_port1.reads, u_port1.writes, u_port1.unknown));
  end
endmodule

module port_busy_zones (
  input logic clk,
  input logic rst_n,
  input logic dm_valid,
  input logic dm_first,
  input logic dm_zone_start,
  input logic dm_zone_end
);
  longint edges = 0;
  longint cycles = 0;
  longint zones = 0;
  longint zone_ends = 0;
  bit released = 1'b0;

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b1) released = 1'b1;
    if (released) cycles++;
    if (released && dm_valid === 1'b1) begin
      if (dm_first === 1'b1 && dm_zone_start === 1'b1) zones++;
      if (dm_zone_end === 1'b1) zone_ends++;
    end
  end

  final begin
    port_busy_counts::put($sformatf("ZONES %m edges %0d cycles %0d zones %0d ends %0d", edges, cycles, zones,
                                    zone_ends));
  end
endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 port_busy_macro u_port_busy (
  .clk0(clk0),
  .csb0(csb0),
  .web0(web0),
  .clk1(clk1),
  .csb1(csb1)
);

bind sky130_sram_1kbyte_1rw1r_8x1024_8 port_busy_macro u_port_busy (
  .clk0(clk0),
  .csb0(csb0),
  .web0(web0),
  .clk1(clk1),
  .csb1(csb1)
);

bind ranging_detector port_busy_zones u_port_busy (
  .clk          (clk),
  .rst_n        (rst_n),
  .dm_valid     (dm_valid),
  .dm_first     (dm_first),
  .dm_zone_start(dm_zone_start),
  .dm_zone_end  (dm_zone_end)
);
