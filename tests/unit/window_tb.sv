module window_tb;

  logic [9:0]  bin;
  logic [79:0] entry_bins;
  logic [7:0]  entry_valid;
  logic [3:0]  window;
  logic [7:0]  hit;
  int          distance;
  logic        expected;
  int          errors = 0;

  collision_window dut (
    .bin         (bin),
    .entry_bins  (entry_bins),
    .entry_valid (entry_valid),
    .window      (window),
    .wrap        (1'b0),
    .hit         (hit)
  );

  // every bin against every entry bin, at every window, with one slot invalid
  initial begin
    entry_valid = 8'b1011_1111;
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 1024; b++) begin
        for (int e = 0; e < 1024; e += 8) begin
          bin = 10'(b);
          window = 4'(w);
          for (int i = 0; i < 8; i++) begin
            entry_bins[10*i +: 10] = 10'(e + i);
          end
          #1;
          for (int i = 0; i < 8; i++) begin
            distance = b - (e + i);
            if (distance < 0) distance = -distance;
            expected = entry_valid[i] && distance <= w;
            if (hit[i] !== expected) begin
              if (errors < 10) $display("bin %0d, entry %0d, window %0d: hit %b", b, e + i, w, hit[i]);
              errors++;
            end
          end
        end
      end
    end
    $display("%0d tests, %0d differ", 16 * 1024 * 1024, errors);
    if (errors == 0) $display("WINDOW PASS"); else $display("WINDOW FAIL");
    $finish;
  end

endmodule
