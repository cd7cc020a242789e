--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -38,6 +38,7 @@
   input  logic             event_dropped,
   input  logic             event_malformed,
   input  logic             event_late,
+  input  logic             event_collided,
   input  logic [1:0]       preamble_busy,
   output logic             preamble_enable,
   output logic             preamble_write,
@@ -84,9 +85,9 @@
   logic        write_finish;
   logic        read_register;
 
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_events;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_events;
   logic [31:0] read_image;
 
   // channel handshakes
@@ -188,10 +189,10 @@
       read_image[15:8] = status_next_sequence;
     end
     if (ar_word == IRQ_STATUS_WORD) begin
-      read_image[3:0] = irq_status;
+      read_image[4:0] = irq_status;
     end
     if (ar_word == IRQ_ENABLE_WORD) begin
-      read_image[3:0] = irq_enable;
+      read_image[4:0] = irq_enable;
     end
     if (ar_word[10:4] == MAP_BLOCK) begin
       case (ar_word[2:0])
@@ -233,14 +234,15 @@
   assign s_axi_rresp = 2'b00;
 
   // control and interrupt registers
-  assign irq_events = {event_late, event_malformed, event_dropped, event_reported};
+  // the collision event counts only while its enable is set, so that revision B's behaviour stays with the enable clear
+  assign irq_events = {event_collided & irq_enable[4], event_late, event_malformed, event_dropped, event_reported};
 
   always_ff @(posedge s_axi_aclk) begin
     if (axi_rst) begin
       ctrl_enable <= 1'b0;
       ctrl_wrap <= 1'b0;
-      irq_enable <= 4'd0;
-      irq_status <= 4'd0;
+      irq_enable <= 5'd0;
+      irq_status <= 5'd0;
       irq <= 1'b0;
     end else begin
       if (write_register & (aw_word == CTRL_WORD) & w_strb[0]) begin
@@ -248,10 +250,10 @@
         ctrl_wrap <= w_data[1];
       end
       if (write_register & (aw_word == IRQ_ENABLE_WORD) & w_strb[0]) begin
-        irq_enable <= w_data[3:0];
+        irq_enable <= w_data[4:0];
       end
       if (write_register & (aw_word == IRQ_STATUS_WORD) & w_strb[0]) begin
-        irq_status <= (irq_status & ~w_data[3:0]) | irq_events;
+        irq_status <= (irq_status & ~w_data[4:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
--- a/rtl/back_end.sv
+++ b/rtl/back_end.sv
@@ -30,6 +30,7 @@
   output logic        mac_valid,
   input  logic        mac_ready,
   output logic        zone_reported,
+  output logic        zone_collided,
   output logic [3:0]  queue_level
 );
 
@@ -201,6 +202,7 @@
     .mac_valid        (mac_valid),
     .mac_ready        (mac_ready),
     .zone_reported    (zone_reported),
+    .zone_collided    (zone_collided),
     .queue_level      (queue_level)
   );
 
--- a/rtl/ranging_detector.sv
+++ b/rtl/ranging_detector.sv
@@ -91,6 +91,7 @@
   logic        back_late;
   logic        back_busy;
   logic        back_reported;
+  logic        back_collided;
   logic [3:0]  queue_level;
   logic        missing_dropped;
   logic        missing_malformed;
@@ -101,6 +102,7 @@
   logic        event_dropped;
   logic        event_malformed;
   logic        event_late;
+  logic        event_collided;
 
   logic        correlator_clk;
   logic        correlator_busy;
@@ -219,6 +221,7 @@
     .event_dropped       (event_dropped),
     .event_malformed     (event_malformed),
     .event_late          (event_late),
+    .event_collided      (event_collided),
     .preamble_busy       (input_kind_busy | correlator_kind_busy),
     .preamble_enable     (preamble_port_enable),
     .preamble_write      (preamble_port_write),
@@ -301,6 +304,7 @@
     .back_late           (back_late),
     .back_busy           (back_busy),
     .back_reported       (back_reported),
+    .back_collided       (back_collided),
     .missing_dropped     (missing_dropped),
     .missing_malformed   (missing_malformed),
     .missing_sequence    (missing_sequence),
@@ -309,7 +313,8 @@
     .event_reported      (event_reported),
     .event_dropped       (event_dropped),
     .event_malformed     (event_malformed),
-    .event_late          (event_late)
+    .event_late          (event_late),
+    .event_collided      (event_collided)
   );
 
   // wrap bits of the front and back sets, moved with the zone map
@@ -606,6 +611,7 @@
     .mac_valid       (mac_valid),
     .mac_ready       (mac_ready),
     .zone_reported   (back_reported),
+    .zone_collided   (back_collided),
     .queue_level     (queue_level)
   );
 
--- a/rtl/report_link.sv
+++ b/rtl/report_link.sv
@@ -12,6 +12,7 @@
   output logic        mac_valid,
   input  logic        mac_ready,
   output logic        zone_reported,
+  output logic        zone_collided,
   output logic [3:0]  queue_level
 );
 
@@ -81,6 +82,7 @@
       summary_queued <= 1'b0;
       summary_sent <= 1'b0;
       zone_reported <= 1'b0;
+      zone_collided <= 1'b0;
     end else begin
       if (push_to_head || refill) begin
         head_valid <= 1'b1;
@@ -106,6 +108,7 @@
         summary_sent <= 1'b0;
       end
       zone_reported <= pop & head[61] & (head[63:62] != 2'd2);
+      zone_collided <= pop & (head[63:62] == 2'd0) & head[58];
     end
   end
 
--- a/rtl/zone_sequencer.sv
+++ b/rtl/zone_sequencer.sv
@@ -39,6 +39,7 @@
   output logic             back_late,
   input  logic             back_busy,
   input  logic             back_reported,
+  input  logic             back_collided,
   output logic             missing_dropped,
   output logic             missing_malformed,
   output logic [7:0]       missing_sequence,
@@ -47,7 +48,8 @@
   output logic             event_reported,
   output logic             event_dropped,
   output logic             event_malformed,
-  output logic             event_late
+  output logic             event_late,
+  output logic             event_collided
 );
 
   localparam logic [13:0] SPACING = (ENGINES == 1) ? 14'd12300 : 14'd7200;
@@ -90,6 +92,7 @@
   logic        dropped_delay;
   logic        malformed_delay;
   logic        late_delay;
+  logic        collided_delay;
   logic        malformed_any;
 
   // limits applied when the map is sampled
@@ -262,19 +265,23 @@
       dropped_delay <= 1'b0;
       malformed_delay <= 1'b0;
       late_delay <= 1'b0;
+      collided_delay <= 1'b0;
       event_reported <= 1'b0;
       event_dropped <= 1'b0;
       event_malformed <= 1'b0;
       event_late <= 1'b0;
+      event_collided <= 1'b0;
     end else begin
       reported_delay <= back_reported;
       dropped_delay <= drop_event;
       malformed_delay <= malformed_any;
       late_delay <= late_event;
+      collided_delay <= back_collided;
       event_reported <= back_reported | reported_delay;
       event_dropped <= drop_event | dropped_delay;
       event_malformed <= malformed_any | malformed_delay;
       event_late <= late_event | late_delay;
+      event_collided <= back_collided | collided_delay;
     end
   end
 
