module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real Period = 12.207;
  localparam int ResetLength = 4;
  localparam int Watch = 400;
  localparam int Patience = 32;
  localparam int Never = 1 << 30;

  logic clk;
  logic rst_n;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic [63:0] mac_data;
  logic mac_valid;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [12:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [12:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [4:0] scan_out;

  // functional mode, demapper idle
  ranging_detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .dm_valid(1'b0),
    .dm_i(16'd0),
    .dm_q(16'd0),
    .dm_first(1'b0),
    .dm_half(1'b0),
    .dm_zone_start(1'b0),
    .dm_kind(1'b0),
    .dm_zone_end(1'b0),
    .mac_data(mac_data),
    .mac_valid(mac_valid),
    .mac_ready(1'b1),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // s_axi_aclk rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(Period / 2);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(Period / 2);
      clk = 1'b0;
    end
  end

  int core_edges;
  int axi_edges;
  always @(posedge clk) core_edges++;
  always @(posedge s_axi_aclk) axi_edges++;

  // edge counts when each reset fell and rose
  int core_fall = Never;
  int axi_fall = Never;
  int axi_rise = Never;
  int errors;

  task automatic fail(input string message);
    if (errors < 10) $display("FAIL at clk edge %0d: %s", core_edges, message);
    errors++;
  endtask

  // outputs change on rising edges, so the falling edge of clk sees them settled
  always @(negedge clk) begin
    if (core_edges >= core_fall + 3 && mac_valid !== 1'b0)
      fail($sformatf("mac_valid is %b, no report was offered", mac_valid));
    if (axi_edges >= axi_fall + 3 && axi_edges < axi_rise + 3) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'b0)
        fail($sformatf("awready wready arready bvalid rvalid irq are %b during the register reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}));
    end else if (axi_edges >= axi_rise + 3) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail($sformatf("awready wready arready bvalid rvalid irq are %b after the register reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("bresp is unknown with bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("rresp or rdata is unknown with rvalid: %b %h", s_axi_rresp, s_axi_rdata));
    end
  end

  // one s_axi_aclk cycle, from just after one rising edge to just after the next
  task automatic axi_cycle();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit address_now;
    bit data_now;
    int waited;
    logic [1:0] response;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while (!response_taken && waited < Patience) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = address_taken && data_taken && s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      axi_cycle();
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end
    s_axi_bready = 1'b0;
    if (!response_taken) fail($sformatf("write of 0x%03h got no response in %0d cycles", address, Patience));
    else if (response !== 2'b00) fail($sformatf("write of 0x%03h answered %b", address, response));
  endtask

  task automatic axi_read(input logic [12:0] address, input logic [31:0] expected);
    bit address_taken;
    bit data_taken;
    bit address_now;
    int waited;
    logic [31:0] data;
    logic [1:0] response;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (!data_taken && waited < Patience) begin
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      data_taken = address_taken && s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
      axi_cycle();
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      waited++;
    end
    s_axi_rready = 1'b0;
    if (!data_taken) fail($sformatf("read of 0x%03h got no data in %0d cycles", address, Patience));
    else if (response !== 2'b00 || data !== expected)
      fail($sformatf("read of 0x%03h gave %h (%b), expected %h", address, data, response, expected));
    else $display("read 0x%03h: %h", address, data);
  endtask

  initial begin
    int release_edge;
    bit phase;
    errors = 0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // both resets together, from an unknown state with the clocks running; +phase=1 moves both edges into the
    // other clk cycle of the s_axi_aclk period
    phase = $test$plusargs("phase=1");
    repeat (3) axi_cycle();
    if (phase) @(negedge clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_fall = core_edges;
    axi_fall = axi_edges;
    repeat (ResetLength) axi_cycle();
    if (phase) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_rise = axi_edges;
    release_edge = core_edges;
    $display("resets low from clk edge %0d to %0d (phase %0d)", core_fall, release_edge, phase);

    // registers after release: a write and reads of reset values
    repeat (3) axi_cycle();
    axi_read(13'h000, 32'h0);
    axi_read(13'h004, 32'h0);
    axi_read(13'h00c, 32'h0);
    axi_write(13'h00c, 32'h0000_000f);
    axi_read(13'h00c, 32'h0000_000f);
    axi_read(13'h100, 32'h0);

    while (core_edges < release_edge + Watch) @(negedge clk);
    $display("watched to clk edge %0d, %0d after release", core_edges, core_edges - release_edge);
    if (errors == 0) $display("RESET XCHECK PASS");
    else $error("RESET XCHECK FAIL: %0d failures", errors);
    $finish;
  end
endmodule
