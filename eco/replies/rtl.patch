diff -ru -x __pycache__ a/rtl/mrx_core.sv b/rtl/mrx_core.sv
--- a/rtl/mrx_core.sv	2026-12-24 03:11:20.115421815 +0000
+++ b/rtl/mrx_core.sv	2026-12-24 03:20:15.506854776 +0000
@@ -274,6 +274,7 @@
   logic [31:0] reply_value;
   logic        reply_ack;
   logic        reply_waiting;
+  logic        point_advance;
 
   packet_parser #(.ITERATIONS(ITERATIONS)) u_parser (
     .clk            (clk_smp),
@@ -358,6 +359,7 @@
     .fifo_free        (fifo_free),
     .record_done      (record_done),
     .reply_waiting    (reply_waiting),
+    .advance          (point_advance),
     .points_in_flight (points_in_flight),
     .sweep_start_read (sweep_start_read),
     .sweep_running    (sweep_running),
@@ -475,6 +477,7 @@
     .reply_value      (reply_value),
     .reply_ack        (reply_ack),
     .reply_waiting    (reply_waiting),
+    .point_advance    (point_advance),
     .points_in_flight (points_in_flight),
     .fifo_wr_en       (fifo_wr_en),
     .fifo_wr_data     (fifo_wr_data),
diff -ru -x __pycache__ a/rtl/result_packer.sv b/rtl/result_packer.sv
--- a/rtl/result_packer.sv	2026-12-24 03:11:20.114544342 +0000
+++ b/rtl/result_packer.sv	2026-12-24 03:15:45.504154171 +0000
@@ -18,7 +18,8 @@
   input  logic [8:0]       reply_register,
   input  logic [31:0]      reply_value,
   output logic             reply_ack,
-  output logic             reply_waiting,    // a reply waits for room, so no point may advance
+  output logic             reply_waiting,    // a reply has waited through two advances, so no point may advance
+  input  logic             point_advance,
 
   // RESULT FIFO
   input  logic [1:0]       points_in_flight,
@@ -214,13 +215,23 @@
   // The reply is acknowledged with its last word, after which the parser may change its value.
   assign reply_ack = last_word & (kind == REGISTER_REPLY);
 
-  // The hold is registered because it reaches every enable of the sequencer's next-point words. An advance in
-  // the cycle that a reply starts to wait only adds one point in flight, which the reply then also waits for.
+  // REPLY HOLD
+  // A waiting reply lets two advances pass and then holds the sequencer until it is written, so at most two point
+  // records are added ahead of it, and a host that keeps up with the records and a few replies sees no held point.
+  // The hold is released while the record path is in reset, because the records are dropped there. It is
+  // registered because it reaches every enable of the sequencer's next-point words.
+  logic reply_pending;
+  logic reply_passed;
+
+  assign reply_pending = reply_req & ~start_reply & ~(writing & (kind == REGISTER_REPLY));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      reply_passed <= 1'b0;
       reply_waiting <= 1'b0;
     end else begin
-      reply_waiting <= reply_req & ~reply_fits & ~start_reply & ~(writing & (kind == REGISTER_REPLY));
+      reply_passed <= reply_pending & (reply_passed | point_advance);
+      reply_waiting <= reply_pending & ~fifo_in_reset & (reply_waiting | (reply_passed & point_advance));
     end
   end
 
diff -ru -x __pycache__ a/rtl/sweep_sequencer.sv b/rtl/sweep_sequencer.sv
--- a/rtl/sweep_sequencer.sv	2026-12-24 03:11:20.116456332 +0000
+++ b/rtl/sweep_sequencer.sv	2026-12-24 03:20:15.506353708 +0000
@@ -34,6 +34,7 @@
   input  logic [5:0]  fifo_free,
   input  logic        record_done,
   input  logic        reply_waiting,
+  output logic        advance,           // cycle 0 of a point
   output logic [1:0]  points_in_flight,
   output logic        sweep_start_read,
   output logic        sweep_running,
@@ -46,7 +47,6 @@
   localparam int DIVIDEND_BITS = 37;
 
   // STATE SHARED ACROSS SECTIONS
-  logic        advance;           // cycle 0 of a point
   logic        in_point;          // cycles 0 to settle + dwell - 1
   logic        dwelling;
   logic        next_pending;      // a following point has been requested
@@ -91,7 +91,7 @@
   end
 
   assign advance_wanted = sweep_running & between_points & next_pending & next_ready & ~stopping;
-  // A reply that waits for room holds the next point, so that the records in flight cannot keep taking the room.
+  // A reply that an advance has passed holds the next point, so that the records in flight cannot keep taking its room.
   assign advance_go = advance_wanted & fifo_room & ~reply_waiting;
   assign hold_now = advance_wanted & ~(fifo_room & ~reply_waiting);
 
