module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        rst,
  input logic        s_axi_aclk,
  input logic        s_axi_aresetn,
  input logic        axi_rst,
  input logic [63:0] mac_data,
  input logic        mac_valid,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        irq
);
  timeunit 1ns;
  timeprecision 1ps;

  string prefix;
  int core_file;
  int axi_file;
  bit loaded_only;

  longint core_edge;
  bit [1:0] core_low;
  bit core_armed;
  bit core_started;
  bit mac_loaded;
  logic [65:0] core_last;

  longint axi_edge;
  bit [1:0] axi_low;
  bit axi_armed;
  bit axi_started;
  bit rdata_loaded;
  logic [44:0] axi_last;

  // every variable is set here, because a random start also reaches the monitor
  initial begin
    core_edge = 0;
    core_low = '0;
    core_armed = 1'b0;
    core_started = 1'b0;
    mac_loaded = 1'b0;
    core_last = '0;
    axi_edge = 0;
    axi_low = '0;
    axi_armed = 1'b0;
    axi_started = 1'b0;
    rdata_loaded = 1'b0;
    axi_last = '0;

    // mac_data and s_axi_rdata have no reset, so after a random start they count from their first valid
    loaded_only = $test$plusargs("port_trace_loaded");

    if (!$value$plusargs("port_trace=%s", prefix)) $fatal(1, "port trace: no +port_trace=PREFIX given");
    core_file = $fopen({prefix, ".core"}, "w");
    axi_file = $fopen({prefix, ".axi"}, "w");
    if (core_file == 0 || axi_file == 0) $fatal(1, "port trace: cannot open %s.core and %s.axi", prefix, prefix);
    $fdisplay(core_file, "edge time mac_data mac_valid");
    $fdisplay(axi_file, "edge time s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid",
              " s_axi_rdata s_axi_rresp irq");
  end

  function automatic string core_values();
    if (loaded_only && !mac_loaded) return $sformatf("- %b", mac_valid);
    return $sformatf("%h %b", mac_data, mac_valid);
  endfunction

  function automatic string axi_values();
    return $sformatf("%b %b %b %b %b %b %s %b %b", s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                     s_axi_rvalid, loaded_only && !rdata_loaded ? "-" : $sformatf("%h", s_axi_rdata), s_axi_rresp, irq);
  endfunction

  // Values are those before each edge, from the edge after the synchronized reset was first sampled high while
  // the reset port had been low for the two edges before. An earlier high can come from a random start value of
  // the synchronizer, which the two designs need not share. A line is written only where a value changes.
  always @(posedge clk) begin
    core_edge++;
    if (core_started) begin
      mac_loaded = mac_loaded | mac_valid;
      if (!core_armed || {mac_loaded, mac_data, mac_valid} != core_last) begin
        $fdisplay(core_file, "%0d %0.3f %s", core_edge, $realtime, core_values());
        core_last = {mac_loaded, mac_data, mac_valid};
        core_armed = 1'b1;
      end
    end
    if (rst && core_low == 2'b11) core_started = 1'b1;
    core_low = {core_low[0], !rst_n};
  end

  always @(posedge s_axi_aclk) begin
    axi_edge++;
    if (axi_started) begin
      rdata_loaded = rdata_loaded | s_axi_rvalid;
      if (!axi_armed || {rdata_loaded, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rdata, s_axi_rresp, irq} != axi_last) begin
        $fdisplay(axi_file, "%0d %0.3f %s", axi_edge, $realtime, axi_values());
        axi_last = {rdata_loaded, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rdata, s_axi_rresp, irq};
        axi_armed = 1'b1;
      end
    end
    if (axi_rst && axi_low == 2'b11) axi_started = 1'b1;
    axi_low = {axi_low[0], !s_axi_aresetn};
  end

  // A finish in the low half of clk comes after the last edge has settled, so the values then are those the next
  // edge would sample. They are written as such, because the bench judges on the falling edge and a failure there
  // would otherwise hide the last half cycle. A finish on a rising edge leaves them out.
  final begin
    if (clk === 1'b0 && core_started) begin
      mac_loaded = mac_loaded | mac_valid;
      $fdisplay(core_file, "%0d %0.3f %s", core_edge + 1, $realtime, core_values());
    end
    if (clk === 1'b0 && axi_started) begin
      rdata_loaded = rdata_loaded | s_axi_rvalid;
      $fdisplay(axi_file, "%0d %0.3f %s", axi_edge + 1, $realtime, axi_values());
    end
    $fdisplay(core_file, "end %0d %0.3f", core_edge, $realtime);
    $fdisplay(axi_file, "end %0d %0.3f", axi_edge, $realtime);
    $fclose(core_file);
    $fclose(axi_file);
  end

endmodule

bind ranging_detector port_trace u_port_trace (
  .clk          (clk),
  .rst_n        (rst_n),
  .rst          (rst),
  .s_axi_aclk   (s_axi_aclk),
  .s_axi_aresetn(s_axi_aresetn),
  .axi_rst      (axi_rst),
  .mac_data     (mac_data),
  .mac_valid    (mac_valid),
  .s_axi_awready(s_axi_awready),
  .s_axi_wready (s_axi_wready),
  .s_axi_bvalid (s_axi_bvalid),
  .s_axi_bresp  (s_axi_bresp),
  .s_axi_arready(s_axi_arready),
  .s_axi_rvalid (s_axi_rvalid),
  .s_axi_rdata  (s_axi_rdata),
  .s_axi_rresp  (s_axi_rresp),
  .irq          (irq)
);
