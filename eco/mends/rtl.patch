diff -ru -x __pycache__ a/rtl/mrx_core.sv b/rtl/mrx_core.sv
--- a/rtl/mrx_core.sv	2026-12-23 20:02:43.601615918 +0000
+++ b/rtl/mrx_core.sv	2026-12-23 20:39:16.559418156 +0000
@@ -43,49 +43,63 @@
   logic smp_rst_host_n;      // clk_smp reset seen in clk_host
   logic smp_fifo_rst_n;
   logic host_fifo_rst_n;
+  logic [7:0] smp_reset_stages_n;
 
   // Eight stages make the clk_smp domain enter reset after the clk_host side has seen rst_smp_n
   // through its own two stages (at most 40 ns), so the host stream stops before the core clears.
   reset_sync #(.SYNC_ASSERT(1), .STAGES(8)) u_smp_reset (
-    .clk       (clk_smp),
-    .rst_in_n  (rst_smp_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (smp_rst_n)
+    .clk          (clk_smp),
+    .rst_in_n     (rst_smp_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (smp_rst_n),
+    .rst_stages_n (smp_reset_stages_n)
   );
 
   reset_sync #(.SYNC_ASSERT(0)) u_host_reset (
-    .clk       (clk_host),
-    .rst_in_n  (rst_host_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (host_rst_n)
+    .clk          (clk_host),
+    .rst_in_n     (rst_host_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (host_rst_n),
+    .rst_stages_n ()
   );
 
   reset_sync #(.SYNC_ASSERT(1)) u_host_reset_in_smp (
-    .clk       (clk_smp),
-    .rst_in_n  (rst_host_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (host_rst_smp_n)
+    .clk          (clk_smp),
+    .rst_in_n     (rst_host_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (host_rst_smp_n),
+    .rst_stages_n ()
   );
 
   reset_sync #(.SYNC_ASSERT(1)) u_smp_reset_in_host (
-    .clk       (clk_host),
-    .rst_in_n  (rst_smp_n),
-    .scan_mode (scan_mode),
-    .rst_out_n (smp_rst_host_n)
+    .clk          (clk_host),
+    .rst_in_n     (rst_smp_n),
+    .scan_mode    (scan_mode),
+    .rst_out_n    (smp_rst_host_n),
+    .rst_stages_n ()
   );
 
   // Each FIFO half enters reset with either domain. The clk_host half also waits for the clk_smp
   // half to leave reset, so the host stream never moves while the core behind it is still clearing.
+  // The clk_smp halves take rst_smp_n from the third stage of the core's synchronizer, so that they
+  // are in reset before any peer could act on a pointer that the clk_host halves' reset clears. The
+  // packer stops writing one stage earlier, so no word is stored under a half in reset.
+  logic smp_fifo_base_rst_n;
   logic host_fifo_base_rst_n;
   logic smp_fifo_out_of_reset;
+  logic smp_fifo_stop_n;
 
-  assign smp_fifo_rst_n = smp_rst_n & host_rst_smp_n;
+  assign smp_fifo_stop_n = smp_reset_stages_n[1];
+  assign smp_fifo_base_rst_n = smp_rst_n & host_rst_smp_n;
+  assign smp_fifo_rst_n = smp_fifo_base_rst_n & smp_reset_stages_n[2];
   assign host_fifo_base_rst_n = host_rst_n & smp_rst_host_n;
 
+  // The third stage leaves reset five edges before the eighth, so the clk_smp halves leave reset
+  // with the domain, and the clk_host half waits for the two domain resets alone.
   sync_cell u_smp_fifo_state_sync (
     .clk   (clk_host),
     .rst_n (host_fifo_base_rst_n),
-    .d     (smp_fifo_rst_n),
+    .d     (smp_fifo_base_rst_n),
     .q     (smp_fifo_out_of_reset)
   );
 
@@ -259,6 +273,7 @@
   logic [8:0]  reply_register;
   logic [31:0] reply_value;
   logic        reply_ack;
+  logic        reply_waiting;
 
   packet_parser #(.ITERATIONS(ITERATIONS)) u_parser (
     .clk            (clk_smp),
@@ -342,6 +357,7 @@
     .ended_flags      (ended_flags),
     .fifo_free        (fifo_free),
     .record_done      (record_done),
+    .reply_waiting    (reply_waiting),
     .points_in_flight (points_in_flight),
     .sweep_start_read (sweep_start_read),
     .sweep_running    (sweep_running),
@@ -382,7 +398,7 @@
   logic [23:0] polar_phase;
 
   cordic_vector #(.ITERATIONS(ITERATIONS)) u_cordic (
-    .clk          (clk_smp),
+    .clk       (clk_smp),
     .rst_n        (smp_rst_n),
     .scan_en      (scan_en),
     .start        (dump_valid),
@@ -458,11 +474,12 @@
     .reply_register   (reply_register),
     .reply_value      (reply_value),
     .reply_ack        (reply_ack),
+    .reply_waiting    (reply_waiting),
     .points_in_flight (points_in_flight),
     .fifo_wr_en       (fifo_wr_en),
     .fifo_wr_data     (fifo_wr_data),
     .fifo_free        (fifo_free),
-    .fifo_in_reset    (~host_rst_smp_n),
+    .fifo_in_reset    (~host_rst_smp_n | ~smp_fifo_stop_n),
     .record_done      (record_done),
     .dropped_count    (dropped_count)
   );
diff -ru -x __pycache__ a/rtl/phase_tracker.sv b/rtl/phase_tracker.sv
--- a/rtl/phase_tracker.sv	2026-12-23 20:02:43.602220440 +0000
+++ b/rtl/phase_tracker.sv	2026-12-23 20:34:34.577838004 +0000
@@ -308,6 +308,7 @@
   logic [PRODUCT_WIDTH-1:0] product;
   logic [31:0]              magnitude;
   logic [31:0]              corrected_phase;
+  logic [31:0]              phase_change;
   logic [31:0]              drift;
   logic [31:0]              conversion;
   wire  [2:0][31:0]         staged_magnitude;
@@ -316,7 +317,9 @@
   assign product = product_sum + product_carry;
   assign magnitude = {product_shift, product[GAIN_POINT +: 26]};
   assign corrected_phase = unwrapped_phase - prediction;
-  assign drift = unwrapped_phase - hist_rd_data;
+  // The drift is taken within half a turn, because the unwraps of two sweeps may start a whole turn apart.
+  assign phase_change = unwrapped_phase - hist_rd_data;
+  assign drift = {{8{phase_change[23]}}, phase_change[23:0]};
   assign record_load = product_valid & (product_channel == 2'd3);
 
   // The prediction cancels in the b2 less rm difference, so the conversion phase is taken from
diff -ru -x __pycache__ a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv	2026-12-23 20:02:43.602590733 +0000
+++ b/rtl/reset_sync.sv	2026-12-23 20:17:25.992449687 +0000
@@ -6,7 +6,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic scan_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic [STAGES-1:0] rst_stages_n
 );
 
   logic [STAGES-1:0] sync_chain;
@@ -28,5 +29,6 @@
   end
 
   assign rst_out_n = scan_mode ? rst_in_n : sync_chain[STAGES-1];
+  assign rst_stages_n = scan_mode ? {STAGES{rst_in_n}} : sync_chain;
 
 endmodule
diff -ru -x __pycache__ a/rtl/result_packer.sv b/rtl/result_packer.sv
--- a/rtl/result_packer.sv	2026-12-23 20:02:43.602689578 +0000
+++ b/rtl/result_packer.sv	2026-12-23 23:26:51.916220682 +0000
@@ -18,13 +18,14 @@
   input  logic [8:0]       reply_register,
   input  logic [31:0]      reply_value,
   output logic             reply_ack,
+  output logic             reply_waiting,    // a reply waits for room, so no point may advance
 
   // RESULT FIFO
   input  logic [1:0]       points_in_flight,
   output logic             fifo_wr_en,
   output logic [31:0]      fifo_wr_data,
   input  logic [5:0]       fifo_free,
-  input  logic             fifo_in_reset,    // FIFO's clk_smp half held in reset by the clk_host domain
+  input  logic             fifo_in_reset,    // FIFO's clk_smp half in reset, or entering it at the next edge
   output logic             record_done,
   output logic [15:0]      dropped_count
 );
@@ -213,6 +214,16 @@
   // The reply is acknowledged with its last word, after which the parser may change its value.
   assign reply_ack = last_word & (kind == REGISTER_REPLY);
 
+  // The hold is registered because it reaches every enable of the sequencer's next-point words. An advance in
+  // the cycle that a reply starts to wait only adds one point in flight, which the reply then also waits for.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reply_waiting <= 1'b0;
+    end else begin
+      reply_waiting <= reply_req & ~reply_fits & ~start_reply & ~(writing & (kind == REGISTER_REPLY));
+    end
+  end
+
   // DONE AND DROPPED
   // A point record cut by the reset is lost with the FIFO contents, so it counts as dropped.
   logic point_lost;
diff -ru -x __pycache__ a/rtl/sweep_sequencer.sv b/rtl/sweep_sequencer.sv
--- a/rtl/sweep_sequencer.sv	2026-12-23 20:02:43.603353251 +0000
+++ b/rtl/sweep_sequencer.sv	2026-12-23 20:17:25.991891883 +0000
@@ -33,6 +33,7 @@
   output logic [11:0] ended_flags,
   input  logic [5:0]  fifo_free,
   input  logic        record_done,
+  input  logic        reply_waiting,
   output logic [1:0]  points_in_flight,
   output logic        sweep_start_read,
   output logic        sweep_running,
@@ -90,8 +91,9 @@
   end
 
   assign advance_wanted = sweep_running & between_points & next_pending & next_ready & ~stopping;
-  assign advance_go = advance_wanted & fifo_room;
-  assign hold_now = advance_wanted & ~fifo_room;
+  // A reply that waits for room holds the next point, so that the records in flight cannot keep taking the room.
+  assign advance_go = advance_wanted & fifo_room & ~reply_waiting;
+  assign hold_now = advance_wanted & ~(fifo_room & ~reply_waiting);
 
   // An abort during the first prefetch waits for the reads to return, so no stale read is left outstanding.
   assign sweep_done = sweep_running & between_points & (stopping | ~next_pending) & (~next_pending | next_ready);
