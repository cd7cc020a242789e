module window_wrap_tb;

  logic [9:0]  bin;
  logic [79:0] entry_bins;
  logic [7:0]  entry_valid;
  logic [3:0]  window;
  logic        wrap;
  logic [7:0]  hit;
  logic        failed = 1'b0;
  longint      tests = 0;

  collision_window dut (
    .bin         (bin),
    .entry_bins  (entry_bins),
    .entry_valid (entry_valid),
    .window      (window),
    .wrap        (wrap),
    .hit         (hit)
  );

  function automatic logic expected_hit(input int d, input int entry, input logic valid, input int w, input logic wraps);
    int distance;
    distance = d - entry;
    if (distance < 0) distance = -distance;
    if (wraps && 1024 - distance < distance) distance = 1024 - distance;
    return valid && distance <= w;
  endfunction

  // every bin against every entry bin at every window, with and without wrap, first with all slots valid and
  // then with every other slot invalid
  initial begin
    for (int sweep = 0; sweep < 2 && !failed; sweep++) begin
      for (int wraps = 1; wraps >= 0 && !failed; wraps--) begin
        for (int w = 0; w < 16 && !failed; w++) begin
          for (int b = 0; b < 1024 && !failed; b++) begin
            for (int e = 0; e < 1024 && !failed; e += 8) begin
              bin = 10'(b);
              window = 4'(w);
              wrap = 1'(wraps);
              entry_valid = (sweep == 0) ? 8'hff : (((b + e / 8) % 2 == 0) ? 8'h55 : 8'haa);
              for (int i = 0; i < 8; i++) begin
                entry_bins[10*i +: 10] = 10'((e + i + b) % 1024);
              end
              #1;
              for (int i = 0; i < 8 && !failed; i++) begin
                int entry;
                logic want;
                entry = (e + i + b) % 1024;
                want = expected_hit(b, entry, entry_valid[i], w, wrap);
                tests++;
                if (hit[i] !== want) begin
                  $display("UNIT FAIL bin %0d, entry %0d at bin %0d, valid %b, window %0d, wrap %0d: hit %b, expected %b",
                           b, i, entry, entry_valid[i], w, wraps, hit[i], want);
                  failed = 1'b1;
                end
              end
            end
          end
        end
      end
    end
    if (!failed) begin
      $display("%0d window tests", tests);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
