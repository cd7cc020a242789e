--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -20,6 +20,7 @@
   output logic [1:0]       s_axi_rresp,
   output logic             irq,
   output logic             ctrl_enable,
+  output logic             ctrl_wrap,
   output logic [1:0][9:0]  map_last_bin,
   output logic [1:0][2:0]  map_symbol_log2,
   output logic [1:0][9:0]  map_search_start,
@@ -177,6 +178,7 @@
     read_image = 32'd0;
     if (ar_word == CTRL_WORD) begin
       read_image[0] = ctrl_enable;
+      read_image[1] = ctrl_wrap;
     end
     if (ar_word == STATUS_WORD) begin
       read_image[0] = status_accumulating;
@@ -236,12 +238,14 @@
   always_ff @(posedge s_axi_aclk) begin
     if (axi_rst) begin
       ctrl_enable <= 1'b0;
+      ctrl_wrap <= 1'b0;
       irq_enable <= 4'd0;
       irq_status <= 4'd0;
       irq <= 1'b0;
     end else begin
       if (write_register & (aw_word == CTRL_WORD) & w_strb[0]) begin
         ctrl_enable <= w_data[0];
+        ctrl_wrap <= w_data[1];
       end
       if (write_register & (aw_word == IRQ_ENABLE_WORD) & w_strb[0]) begin
         irq_enable <= w_data[3:0];
--- a/rtl/back_end.f
+++ b/rtl/back_end.f
@@ -3,6 +3,7 @@
 rtl/signed_square.sv
 rtl/power_compress.sv
 rtl/power_pass.sv
+rtl/wrap_window.sv
 rtl/collision_window.sv
 rtl/tracker_select.sv
 rtl/peak_tracker.sv
--- a/rtl/collision_window.sv
+++ b/rtl/collision_window.sv
@@ -3,9 +3,7 @@
   input  logic [79:0] entry_bins,
   input  logic [7:0]  entry_valid,
   input  logic [3:0]  window,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        wrap,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [7:0]  hit
 );
 
@@ -18,6 +16,8 @@
   logic [7:0]      block_below;
   logic [7:0]      near_above;
   logic [7:0]      near_below;
+  logic [7:0]      near;
+  logic [7:0]      across;
 
   // a distance of at most 15 spans the same block of 16 bins or the next one, so no carry crosses bit 4
   always_comb begin
@@ -31,8 +31,20 @@
       block_below[i] = {1'b0, entry_block[i]} == ({1'b0, bin[9:4]} + 7'd1);
       near_above[i] = ((same_block[i] & ~offset_above[i][4]) | (block_above[i] & offset_above[i][4])) & (offset_above[i][3:0] <= window);
       near_below[i] = ((same_block[i] & ~offset_below[i][4]) | (block_below[i] & offset_below[i][4])) & (offset_below[i][3:0] <= window);
-      hit[i] = entry_valid[i] & (near_above[i] | near_below[i]);
+      near[i] = entry_valid[i] & (near_above[i] | near_below[i]);
     end
   end
 
+  // distance across bin 1,023 to bin 0, with wrap
+  wrap_window u_wrap (
+    .bin        (bin),
+    .entry_bins (entry_bins),
+    .entry_valid(entry_valid),
+    .window     (window),
+    .wrap       (wrap),
+    .hit        (across)
+  );
+
+  assign hit = near | across;
+
 endmodule
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -15,6 +15,7 @@
 rtl/signed_square.sv
 rtl/power_compress.sv
 rtl/power_pass.sv
+rtl/wrap_window.sv
 rtl/collision_window.sv
 rtl/tracker_select.sv
 rtl/peak_tracker.sv
--- a/rtl/ranging_detector.sv
+++ b/rtl/ranging_detector.sv
@@ -44,6 +44,7 @@
   logic axi_rst;
 
   logic             ctrl_enable;
+  logic             ctrl_wrap;
   logic [1:0][9:0]  map_last_bin;
   logic [1:0][2:0]  map_symbol_log2;
   logic [1:0][9:0]  map_search_start;
@@ -200,6 +201,7 @@
     .s_axi_rresp         (s_axi_rresp),
     .irq                 (irq),
     .ctrl_enable         (ctrl_enable),
+    .ctrl_wrap           (ctrl_wrap),
     .map_last_bin        (map_last_bin),
     .map_symbol_log2     (map_symbol_log2),
     .map_search_start    (map_search_start),
@@ -310,14 +312,18 @@
     .event_late          (event_late)
   );
 
-  // CTRL.WRAP is reserved in revision A, so the wrap bits of the front and back sets load 0
-  // both registers are kept in the netlist for the revision B change
+  // wrap bits of the front and back sets, moved with the zone map
+  // transform_start comes a cycle after the back set moves, and the held sums keep any zone from starting meanwhile
   (* keep *) logic front_wrap;
   (* keep *) logic back_wrap;
 
   always_ff @(posedge clk) begin
-    front_wrap <= 1'b0;
-    back_wrap <= 1'b0;
+    if (zone_start) begin
+      front_wrap <= ctrl_wrap;
+    end
+    if (transform_start) begin
+      back_wrap <= front_wrap;
+    end
   end
 
   // correlator
--- a/rtl/wrap_window.sv
+++ b/rtl/wrap_window.sv
@@ -0,0 +1,32 @@
+module wrap_window (
+  input  logic [9:0]  bin,
+  input  logic [79:0] entry_bins,
+  input  logic [7:0]  entry_valid,
+  input  logic [3:0]  window,
+  input  logic        wrap,
+  output logic [7:0]  hit
+);
+
+  logic            last_block;
+  logic            first_block;
+  logic [4:0]      reach;
+  logic [7:0][5:0] entry_block;
+  logic [7:0][3:0] entry_offset;
+  logic [7:0]      facing_block;
+
+  // a bin in the last block lies 16 - bin offset + entry offset from an entry in the first block, and the
+  // reverse holds from the first block with the entry offset inverted, so that offset is held against what is left of W
+  assign last_block = &bin[9:4];
+  assign first_block = ~|bin[9:4];
+  assign reach = last_block ? {1'b0, window} + {1'b0, bin[3:0]} - 5'd16 : {1'b0, window} - {1'b0, bin[3:0]} - 5'd1;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      entry_block[i] = entry_bins[10*i+4 +: 6];
+      entry_offset[i] = entry_bins[10*i +: 4] ^ {4{first_block}};
+      facing_block[i] = (last_block & ~|entry_block[i]) | (first_block & &entry_block[i]);
+      hit[i] = wrap & entry_valid[i] & facing_block[i] & ~reach[4] & ({1'b0, entry_offset[i]} <= reach);
+    end
+  end
+
+endmodule
