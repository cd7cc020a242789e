module front_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINES = 2;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        dm_valid = 1'b0;
  logic [15:0] dm_i = '0;
  logic [15:0] dm_q = '0;
  logic        dm_first = 1'b0;
  logic        dm_half = 1'b0;
  logic        dm_zone_start = 1'b0;
  logic        dm_kind = 1'b0;
  logic        dm_zone_end = 1'b0;
  logic [63:0] mac_data;
  logic        mac_valid;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [12:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [4:0]  scan_out;

  ranging_detector #(
    .ENGINES(ENGINES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aclk   (s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .dm_valid     (dm_valid),
    .dm_i         (dm_i),
    .dm_q         (dm_q),
    .dm_first     (dm_first),
    .dm_half      (dm_half),
    .dm_zone_start(dm_zone_start),
    .dm_kind      (dm_kind),
    .dm_zone_end  (dm_zone_end),
    .mac_data     (mac_data),
    .mac_valid    (mac_valid),
    .mac_ready    (1'b1),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (4'hf),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (1'b1),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_araddr (13'd0),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (1'b1),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (5'd0),
    .scan_out     (scan_out)
  );

  // clocks: the register clock rises on every other core edge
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

  logic [127:0] stim [0:262143];
  logic [31:0]  force_words [0:2048];
  logic [44:0]  writes [$];
  int           axi_errors = 0;
  int           transforms = 0;
  string        stim_file = "stim.mem";
  string        force_file = "force.mem";

  // register writes, one at a time
  initial begin
    forever begin
      @(posedge s_axi_aclk);
      if (writes.size() > 0 && s_axi_aresetn) begin
        logic [44:0] op;
        op = writes.pop_front();
        #1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = op[44:32];
        wdata = op[31:0];
        while (awvalid || wvalid) begin
          logic aw_taken;
          logic w_taken;
          @(posedge s_axi_aclk);
          aw_taken = awready;
          w_taken = wready;
          #1;
          if (aw_taken) awvalid = 1'b0;
          if (w_taken) wvalid = 1'b0;
        end
        while (!bvalid) @(posedge s_axi_aclk);
        if (bresp != 2'b00) axi_errors++;
        @(posedge s_axi_aclk);
      end
    end
  end

  // arbitrary sums written into the banks when the chosen transform starts, to reach the rotated saturation
  always @(posedge clk) begin
    if (dut.transform_start) begin
      if (transforms == int'(force_words[0])) begin
        for (int k = 0; k < 1024; k++) begin
          automatic int word = k >> 1;
          automatic bit odd = ^k[9:0];
          if (!odd) dut.u_sum_bank0.u_macro.mem[word] = force_words[1 + k];
          else dut.u_sum_bank1.u_macro.mem[word] = force_words[1 + k];
          if (!odd) dut.u_sum_bank2.u_macro.mem[word] = force_words[1025 + k];
          else dut.u_sum_bank3.u_macro.mem[word] = force_words[1025 + k];
        end
        $display("FORCE transform %0d", transforms);
      end
      transforms++;
    end
  end

  // stream
  initial begin
    int index;
    int now;
    logic [127:0] record;
    void'($value$plusargs("stim=%s", stim_file));
    void'($value$plusargs("force=%s", force_file));
    $readmemh(stim_file, stim);
    $readmemh(force_file, force_words);
    index = 0;
    now = 0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    forever begin
      #1;
      dm_valid = 1'b0;
      dm_i = 16'($urandom);
      dm_q = 16'($urandom);
      dm_first = 1'($urandom);
      dm_half = 1'($urandom);
      dm_zone_start = 1'($urandom);
      dm_kind = 1'($urandom);
      dm_zone_end = 1'($urandom);
      while (stim[index][127:96] == now) begin
        record = stim[index];
        case (record[95:88])
          8'h01: begin
            dm_valid = 1'b1;
            dm_i = record[31:16];
            dm_q = record[15:0];
            dm_first = record[32];
            dm_half = record[33];
            dm_zone_start = record[34];
            dm_zone_end = record[35];
            dm_kind = record[36];
          end
          8'h02: writes.push_back({record[44:32], record[31:0]});
          8'hff: begin
            $display("END cycle %0d axi errors %0d", now, axi_errors);
            $finish;
          end
          default: begin
          end
        endcase
        index++;
      end
      @(posedge clk);
      now++;
    end
  end

endmodule
