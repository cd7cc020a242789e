module back_end_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [63:0]  profiles [0:65535];
  logic [127:0] zones [0:64];
  logic [63:0]  expected [0:2048];

  logic         start = 1'b0;
  logic [9:0]   noise_start;
  logic [3:0]   noise_log2len;
  logic [15:0]  thresh_factor;
  logic [9:0]   search_start;
  logic [10:0]  search_len;
  logic [3:0]   window;
  logic [2:0]   coll_shift;
  logic [7:0]   zone_seq;
  logic         zone_kind;
  logic         zone_late;
  logic         busy;
  logic         prof_rd_en;
  logic [9:0]   prof_rd_bin;
  logic [31:0]  prof_rd_a;
  logic [31:0]  prof_rd_b;
  logic         zone_dropped = 1'b0;
  logic         zone_malformed = 1'b0;
  logic [7:0]   zone_missing_seq = 8'd0;
  logic [63:0]  mac_data;
  logic         mac_valid;
  logic         mac_ready = 1'b1;
  logic         zone_reported;
  logic [3:0]   queue_level;

  always #5 clk = ~clk;

  back_end dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .noise_start      (noise_start),
    .noise_log2len    (noise_log2len),
    .thresh_factor    (thresh_factor),
    .search_start     (search_start),
    .search_len       (search_len),
    .window           (window),
    .coll_shift       (coll_shift),
    .wrap             (1'b0),
    .zone_seq         (zone_seq),
    .zone_kind        (zone_kind),
    .zone_late        (zone_late),
    .busy             (busy),
    .prof_rd_en       (prof_rd_en),
    .prof_rd_bin      (prof_rd_bin),
    .prof_rd_a        (prof_rd_a),
    .prof_rd_b        (prof_rd_b),
    .zone_dropped     (zone_dropped),
    .zone_malformed   (zone_malformed),
    .zone_missing_seq (zone_missing_seq),
    .mac_data         (mac_data),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .zone_reported    (zone_reported),
    .queue_level      (queue_level)
  );

  int cycle = 0;
  int errors = 0;
  int received = 0;
  int last_take = 0;
  int ready_mode;
  int zone_base = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // profile port: request in cycle t, data in cycle t + 3, nonsense otherwise
  logic [2:0] read_valid;
  logic [9:0] read_bin [3];

  always @(posedge clk) begin
    read_valid <= {read_valid[1:0], prof_rd_en};
    read_bin[0] <= prof_rd_bin;
    read_bin[1] <= read_bin[0];
    read_bin[2] <= read_bin[1];
  end

  always_comb begin
    if (read_valid[2]) begin
      {prof_rd_a, prof_rd_b} = profiles[zone_base + int'(read_bin[2])];
    end else begin
      {prof_rd_a, prof_rd_b} = 64'hdead_beef_bad0_f00d;
    end
  end

  // port rules
  logic        waiting = 1'b0;
  logic [63:0] offered;

  always @(posedge clk) begin
    if (!rst && prof_rd_en && !busy && !start) begin
      $display("cycle %0d: profile read while the back end is idle", cycle);
      errors <= errors + 1;
    end
    if (!rst && queue_level > 4'd9) begin
      $display("cycle %0d: queue level %0d", cycle, queue_level);
      errors <= errors + 1;
    end
    if (waiting && (!mac_valid || mac_data !== offered)) begin
      $display("cycle %0d: report withdrawn or changed before it was taken", cycle);
      errors <= errors + 1;
    end
    waiting <= mac_valid && !mac_ready;
    offered <= mac_data;
    if (mac_valid && mac_ready) begin
      if (mac_data !== expected[received + 1]) begin
        $display("cycle %0d: report %0d is %h, expected %h", cycle, received, mac_data, expected[received + 1]);
        errors <= errors + 1;
      end
      received <= received + 1;
      last_take <= cycle;
    end
  end

  always @(posedge clk) begin
    case (ready_mode)
      1: mac_ready <= ($urandom % 2) == 0;
      2: mac_ready <= (cycle % 6000) > 4000;
      default: mac_ready <= 1'b1;
    endcase
  end

  // parameters hold from start until busy falls, and are scrambled otherwise
  task automatic scramble();
    noise_start <= 10'($urandom);
    noise_log2len <= 4'($urandom);
    thresh_factor <= 16'($urandom);
    search_start <= 10'($urandom);
    search_len <= 11'($urandom);
    window <= 4'($urandom);
    coll_shift <= 3'($urandom);
    zone_seq <= 8'($urandom);
    zone_kind <= 1'($urandom);
    zone_late <= 1'($urandom);
  endtask

  string        folder;
  int           zone_count;
  int           total;
  int           dropped;
  int           malformed;
  int           start_cycle;
  int           worst_idle = 0;
  int           worst_report = 0;
  logic [127:0] zone;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    $readmemh({folder, "/back_profiles.mem"}, profiles);
    $readmemh({folder, "/back_zones.mem"}, zones);
    $readmemh({folder, "/back_expected.mem"}, expected);
    zone_count = int'(zones[0]);
    total = int'(expected[0]);
    scramble();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int k = 0; k < zone_count; k++) begin
      zone = zones[k + 1];

      // missing zones count towards the summary ahead of this zone, also while the last zone is estimated
      if (k > 0) begin
        while (received + int'(queue_level) <= int'(zones[k][105:94])) @(posedge clk);
      end
      dropped = int'(zone[76:68]);
      malformed = int'(zone[85:77]);
      for (int i = 0; i < dropped + malformed; i++) begin
        zone_dropped <= i < dropped;
        zone_malformed <= i >= dropped;
        zone_missing_seq <= zone[93:86] + 8'(i);
        @(posedge clk);
        zone_dropped <= 1'b0;
        zone_malformed <= 1'b0;
        zone_missing_seq <= 8'($urandom);
        if ($urandom % 3 == 0) @(posedge clk);
      end

      while (busy) @(posedge clk);
      repeat ($urandom % 4) @(posedge clk);
      noise_start <= zone[9:0];
      noise_log2len <= zone[13:10];
      thresh_factor <= zone[29:14];
      search_start <= zone[39:30];
      search_len <= zone[50:40];
      window <= zone[54:51];
      coll_shift <= zone[57:55];
      zone_seq <= zone[65:58];
      zone_kind <= zone[66];
      zone_late <= zone[67];
      zone_base = k * 1024;
      start <= 1'b1;
      start_cycle = cycle + 1;
      @(posedge clk);
      start <= 1'b0;
      @(posedge clk);
      while (busy) @(posedge clk);
      if (cycle - start_cycle > worst_idle) worst_idle = cycle - start_cycle;
      scramble();
      if (ready_mode == 0) begin
        while (received < int'(zone[117:106])) @(posedge clk);
        if (last_take - start_cycle > worst_report) worst_report = last_take - start_cycle;
      end
    end

    fork
      while (received < total) @(posedge clk);
      begin
        repeat (200000) @(posedge clk);
        $display("time-out with %0d of %0d reports", received, total);
        errors++;
      end
    join_any
    repeat (5) @(posedge clk);
    if (mac_valid) begin
      $display("extra report %h", mac_data);
      errors++;
    end
    $display("%0d of %0d reports; start to idle at most %0d cycles; start to last report taken at most %0d cycles", received, total, worst_idle, worst_report);
    if (errors == 0) $display("BACK END PASS"); else $display("BACK END FAIL, %0d errors", errors);
    $finish;
  end

endmodule
