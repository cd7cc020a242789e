module axi_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic             clk = 1'b0;
  logic             s_axi_aclk = 1'b0;
  logic             axi_rst = 1'b1;
  logic             awvalid = 1'b0;
  logic             awready;
  logic [12:0]      awaddr = '0;
  logic             wvalid = 1'b0;
  logic             wready;
  logic [31:0]      wdata = '0;
  logic [3:0]       wstrb = 4'hf;
  logic             bvalid;
  logic [1:0]       bresp;
  logic             arvalid = 1'b0;
  logic             arready;
  logic [12:0]      araddr = '0;
  logic             rvalid;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             irq;
  logic             ctrl_enable;
  logic [1:0][9:0]  map_last_bin;
  logic [1:0][2:0]  map_symbol_log2;
  logic [1:0][9:0]  map_search_start;
  logic [1:0][10:0] map_search_length;
  logic [1:0][9:0]  map_noise_start;
  logic [1:0][3:0]  map_noise_log2;
  logic [1:0][15:0] map_threshold;
  logic [1:0][3:0]  map_window;
  logic [1:0][2:0]  map_collision_shift;
  logic             event_dropped = 1'b0;
  logic [1:0]       preamble_busy = 2'b00;
  logic             port_enable;
  logic             port_write;
  logic [9:0]       port_address;
  logic [7:0]       port_write_data;
  logic [7:0]       port_read_data;
  logic [7:0]       core_read_data;
  int               errors = 0;

  axi_regs dut (
    .s_axi_aclk          (s_axi_aclk),
    .axi_rst             (axi_rst),
    .s_axi_awvalid       (awvalid),
    .s_axi_awready       (awready),
    .s_axi_awaddr        (awaddr),
    .s_axi_wvalid        (wvalid),
    .s_axi_wready        (wready),
    .s_axi_wdata         (wdata),
    .s_axi_wstrb         (wstrb),
    .s_axi_bvalid        (bvalid),
    .s_axi_bready        (1'b1),
    .s_axi_bresp         (bresp),
    .s_axi_arvalid       (arvalid),
    .s_axi_arready       (arready),
    .s_axi_araddr        (araddr),
    .s_axi_rvalid        (rvalid),
    .s_axi_rready        (1'b1),
    .s_axi_rdata         (rdata),
    .s_axi_rresp         (rresp),
    .irq                 (irq),
    .ctrl_enable         (ctrl_enable),
    .map_last_bin        (map_last_bin),
    .map_symbol_log2     (map_symbol_log2),
    .map_search_start    (map_search_start),
    .map_search_length   (map_search_length),
    .map_noise_start     (map_noise_start),
    .map_noise_log2      (map_noise_log2),
    .map_threshold       (map_threshold),
    .map_window          (map_window),
    .map_collision_shift (map_collision_shift),
    .status_accumulating (1'b1),
    .status_busy         (1'b0),
    .status_queue_level  (4'd9),
    .status_next_sequence(8'h5a),
    .event_reported      (1'b0),
    .event_dropped       (event_dropped),
    .event_malformed     (1'b0),
    .event_late          (1'b0),
    .preamble_busy       (preamble_busy),
    .preamble_enable     (port_enable),
    .preamble_write      (port_write),
    .preamble_address    (port_address),
    .preamble_write_data (port_write_data),
    .preamble_read_data  (port_read_data)
  );

  sram_1024x8 u_memory (
    .port_clk       (s_axi_aclk),
    .port_enable    (port_enable),
    .port_write     (port_write),
    .port_address   (port_address),
    .port_write_data(port_write_data),
    .port_read_data (port_read_data),
    .clk            (clk),
    .read_enable    (1'b0),
    .read_address   (10'd0),
    .read_data      (core_read_data)
  );

  always #6.1035 clk = ~clk;

  initial begin
    #0.001;
    forever begin
      @(posedge clk);
      s_axi_aclk = 1'b1;
      @(posedge clk);
      s_axi_aclk = 1'b0;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // a write, a read, or both started in the same cycle
  task automatic access(input bit do_write, input logic [12:0] write_address, input logic [31:0] data,
                        input logic [3:0] strobe, input bit do_read, input logic [12:0] read_address,
                        output logic [31:0] value, input int limit = 200);
    bit aw_open;
    bit w_open;
    bit ar_open;
    bit b_open;
    bit r_open;
    int cycles;
    cycles = 0;
    @(posedge s_axi_aclk);
    #1;
    awvalid = do_write;
    wvalid = do_write;
    awaddr = write_address;
    wdata = data;
    wstrb = strobe;
    arvalid = do_read;
    araddr = read_address;
    aw_open = do_write;
    w_open = do_write;
    ar_open = do_read;
    b_open = do_write;
    r_open = do_read;
    while ((aw_open || w_open || ar_open || b_open || r_open) && cycles < limit) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      bit b_taken;
      bit r_taken;
      @(posedge s_axi_aclk);
      aw_taken = awvalid & awready;
      w_taken = wvalid & wready;
      ar_taken = arvalid & arready;
      b_taken = bvalid;
      r_taken = rvalid;
      if (r_taken) value = rdata;
      if (b_taken && bresp != 2'b00) errors++;
      if (r_taken && rresp != 2'b00) errors++;
      #1;
      if (aw_taken) begin
        awvalid = 1'b0;
        aw_open = 1'b0;
      end
      if (w_taken) begin
        wvalid = 1'b0;
        w_open = 1'b0;
      end
      if (ar_taken) begin
        arvalid = 1'b0;
        ar_open = 1'b0;
      end
      if (b_taken) b_open = 1'b0;
      if (r_taken) r_open = 1'b0;
      cycles++;
    end
  endtask

  logic [31:0] value;

  initial begin
    repeat (6) @(posedge s_axi_aclk);
    #1 axi_rst = 1'b0;
    @(posedge s_axi_aclk);
    #1 check("awready one edge after the reset", {31'd0, awready}, 32'd1);

    // control and status
    access(1, 13'h000, 32'h3, 4'hf, 0, 0, value);
    access(0, 0, 0, 0, 1, 13'h000, value);
    check("CTRL keeps ENABLE only", value, 32'h1);
    access(0, 0, 0, 0, 1, 13'h004, value);
    check("STATUS", value, 32'h0000_5a49);

    // read and write of one register in the same cycle
    access(1, 13'h100, 32'h0004_03ff, 4'hf, 0, 0, value);
    access(1, 13'h100, 32'h0002_0123, 4'hf, 1, 13'h100, value);
    check("read beside a write returns the old value", value, 32'h0004_03ff);
    access(0, 0, 0, 0, 1, 13'h100, value);
    check("then the new value", value, 32'h0002_0123);

    // byte strobes and unused addresses
    access(1, 13'h124, 32'h07ff_03ff, 4'hf, 0, 0, value);
    access(1, 13'h124, 32'h0155_0000, 4'b0100, 0, 0, value);
    access(0, 0, 0, 0, 1, 13'h124, value);
    check("SEARCH after a write of byte 2", value, 32'h0755_03ff);
    check("search length of kind 1", {21'd0, map_search_length[1]}, 32'h755);
    access(0, 0, 0, 0, 1, 13'h114, value);
    check("unused address", value, 32'd0);

    // preamble words
    access(1, 13'h1014, 32'hab, 4'h1, 0, 0, value);
    access(0, 0, 0, 0, 1, 13'h1014, value);
    check("preamble word 5", value, 32'hab);
    access(1, 13'h1014, 32'hcd, 4'h1, 1, 13'h1014, value);
    check("preamble read beside a write returns the old word", value, 32'hab);
    access(0, 0, 0, 0, 1, 13'h1014, value);
    check("then the new word", value, 32'hcd);
    access(1, 13'h1014, 32'hee, 4'h0, 0, 0, value);
    access(0, 0, 0, 0, 1, 13'h1014, value);
    check("a write without strobe 0 leaves the word", value, 32'hcd);

    // a write to a busy kind is held, reads go on
    preamble_busy = 2'b01;
    fork
      access(1, 13'h101c, 32'h11, 4'h1, 0, 0, value, 400);
      begin
        logic [31:0] status;
        repeat (20) @(posedge s_axi_aclk);
        check("no response while held", {31'd0, bvalid}, 32'd0);
        access(0, 0, 0, 0, 1, 13'h004, status);
        check("STATUS[2] while held", status & 32'h4, 32'h4);
        preamble_busy = 2'b00;
      end
    join
    access(0, 0, 0, 0, 1, 13'h101c, value);
    check("the held write landed", value, 32'h11);
    preamble_busy = 2'b01;
    access(1, 13'h1800, 32'h22, 4'h1, 0, 0, value, 20);
    preamble_busy = 2'b00;
    access(0, 0, 0, 0, 1, 13'h1800, value);
    check("a write to the other kind lands at once", value, 32'h22);

    // interrupt from an event two core cycles long
    access(1, 13'h00c, 32'h2, 4'hf, 0, 0, value);
    @(posedge clk);
    #1 event_dropped = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1 event_dropped = 1'b0;
    repeat (4) @(posedge s_axi_aclk);
    check("irq", {31'd0, irq}, 32'd1);
    access(0, 0, 0, 0, 1, 13'h008, value);
    check("IRQ_STATUS", value, 32'h2);
    access(1, 13'h008, 32'h2, 4'hf, 0, 0, value);
    repeat (2) @(posedge s_axi_aclk);
    check("irq after the clear", {31'd0, irq}, 32'd0);

    // register reset
    #1 axi_rst = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    #1 check("readies in reset", {29'd0, awready, wready, arready}, 32'd0);
    check("ENABLE after reset", {31'd0, ctrl_enable}, 32'd0);

    if (errors == 0) $display("AXI UNIT PASS");
    else $display("AXI UNIT FAIL %0d", errors);
    $finish;
  end

endmodule
