diff -ru a/rtl/mixer_bank.sv b/rtl/mixer_bank.sv
--- a/rtl/mixer_bank.sv	2026-12-23 03:04:47.049806526 +0000
+++ b/rtl/mixer_bank.sv	2026-12-23 03:04:47.209808415 +0000
@@ -7,6 +7,7 @@
   input  logic [13:0]       adc_b1,
   input  logic [13:0]       adc_b2,
   input  logic [13:0]       adc_rm,
+  output logic [3:0]        full_scale,      // captured sample at 0x1FFF or 0x2000, per channel
   input  logic              dwell_first,
   input  logic              dwell_last,
   input  logic [31:0]       nco_f,
@@ -35,6 +36,14 @@
     end
   end
 
+  // FULL-SCALE COMPARES
+  // Made on the captured samples, so each sample is seen one cycle after its edge, as lo_lock is.
+  always_comb begin
+    for (int channel = 0; channel < 4; channel++) begin
+      full_scale[channel] = (sample_pipe[0][channel] == 14'h1FFF) | (sample_pipe[0][channel] == 14'h2000);
+    end
+  end
+
   // NCO PAIR
   logic [1:0][15:0] nco_sin;       // input NCO, output NCO
   logic [1:0][15:0] nco_cos;
diff -ru a/rtl/mrx_core.sv b/rtl/mrx_core.sv
--- a/rtl/mrx_core.sv	2026-12-23 03:04:47.049847062 +0000
+++ b/rtl/mrx_core.sv	2026-12-23 03:04:47.211171568 +0000
@@ -305,7 +305,8 @@
   logic [4:0]  nco_m;
   logic [8:0]  ended_index;
   logic [15:0] ended_sweep;
-  logic [7:0]  ended_flags;
+  logic [11:0] ended_flags;
+  logic [3:0]  full_scale;
 
   sweep_sequencer u_sequencer (
     .clk              (clk_smp),
@@ -329,6 +330,7 @@
     .lo_strobe        (lo_strobe),
     .lo_lock          (lo_lock),
     .lo_step_ack      (lo_step_ack),
+    .full_scale       (full_scale),
     .dwell_first      (dwell_first),
     .dwell_last       (dwell_last),
     .nco_f            (nco_f),
@@ -360,6 +362,7 @@
     .adc_b1      (adc_b1),
     .adc_b2      (adc_b2),
     .adc_rm      (adc_rm),
+    .full_scale  (full_scale),
     .dwell_first (dwell_first),
     .dwell_last  (dwell_last),
     .nco_f       (nco_f),
@@ -396,7 +399,7 @@
   logic             rec_valid;
   logic [8:0]       rec_index;
   logic [15:0]      rec_sweep;
-  logic [7:0]       rec_flags;
+  logic [11:0]      rec_flags;
   logic [3:0][31:0] rec_magnitude;
   logic [3:0][31:0] rec_phase;
   logic [31:0]      rec_conversion;
diff -ru a/rtl/packet_parser.sv b/rtl/packet_parser.sv
--- a/rtl/packet_parser.sv	2026-12-23 03:04:47.049943082 +0000
+++ b/rtl/packet_parser.sv	2026-12-23 03:04:47.215516795 +0000
@@ -51,7 +51,7 @@
   localparam logic [3:0]  OPCODE_CORRECTION_3 = 4'h7;
   localparam logic [3:0]  OPCODE_REGISTER_WRITE = 4'h8;
   localparam logic [3:0]  OPCODE_REGISTER_READ = 4'h9;
-  localparam logic [31:0] IDENT = 32'h4D52_0000 + 32'(ITERATIONS);
+  localparam logic [31:0] IDENT = 32'h4D52_0100 + 32'(ITERATIONS);      // revision 1 from release 1.3
 
   typedef enum logic [2:0] {
     HUNT,
diff -ru a/rtl/phase_tracker.sv b/rtl/phase_tracker.sv
--- a/rtl/phase_tracker.sv	2026-12-23 03:04:47.049992654 +0000
+++ b/rtl/phase_tracker.sv	2026-12-23 03:04:47.214786347 +0000
@@ -15,7 +15,7 @@
   input  logic             point_start,
   input  logic [8:0]       point_index,
   input  logic [15:0]      point_sweep,
-  input  logic [7:0]       point_flags,
+  input  logic [11:0]      point_flags,
 
   // CORRECTION AND HISTORY TABLES
   output logic             corr_rd_req,
@@ -41,7 +41,7 @@
   output logic             rec_valid,
   output logic [8:0]       rec_index,
   output logic [15:0]      rec_sweep,
-  output logic [7:0]       rec_flags,
+  output logic [11:0]      rec_flags,
   output logic [3:0][31:0] rec_magnitude,
   output logic [3:0][31:0] rec_phase,
   output logic [31:0]      rec_conversion
@@ -82,7 +82,7 @@
   logic        drift_usable;
   logic [8:0]  current_index;
   logic [15:0] current_sweep;
-  logic [7:0]  current_flags;
+  logic [11:0] current_flags;
   logic        drift_applied;
   logic [31:0] prediction;
 
@@ -375,7 +375,7 @@
     end else begin
       rec_index <= current_index;
       rec_sweep <= current_sweep;
-      rec_flags <= {current_flags[7:FLAG_NO_DRIFT + 1], ~drift_applied, current_flags[FLAG_NO_DRIFT - 1:0]};
+      rec_flags <= {current_flags[11:FLAG_NO_DRIFT + 1], ~drift_applied, current_flags[FLAG_NO_DRIFT - 1:0]};
       rec_magnitude <= {magnitude, staged_magnitude};
       rec_phase <= {corrected_phase, staged_phase};
       rec_conversion <= conversion;
diff -ru a/rtl/result_packer.sv b/rtl/result_packer.sv
--- a/rtl/result_packer.sv	2026-12-23 03:04:47.050089877 +0000
+++ b/rtl/result_packer.sv	2026-12-23 03:04:47.215302644 +0000
@@ -8,7 +8,7 @@
   input  logic             rec_valid,
   input  logic [8:0]       rec_index,
   input  logic [15:0]      rec_sweep,
-  input  logic [7:0]       rec_flags,
+  input  logic [11:0]      rec_flags,
   input  logic [3:0][31:0] rec_magnitude,
   input  logic [3:0][31:0] rec_phase,
   input  logic [31:0]      rec_conversion,
@@ -167,7 +167,7 @@
       case (kind)
         RESET_NOTICE: record_word = {30'd0, notice_cause};
         REGISTER_REPLY: record_word = reply_value;
-        default: record_word = {rec_sweep, 8'd0, rec_flags};
+        default: record_word = {rec_sweep, 4'd0, rec_flags[11:8], 1'b0, |rec_flags[11:8], rec_flags[5:0]};
       endcase
     end else if (kind == POINT_RECORD) begin
       case (word_index)
diff -ru a/rtl/sweep_sequencer.sv b/rtl/sweep_sequencer.sv
--- a/rtl/sweep_sequencer.sv	2026-12-23 03:04:47.050303146 +0000
+++ b/rtl/sweep_sequencer.sv	2026-12-23 03:04:47.214540887 +0000
@@ -21,6 +21,7 @@
   output logic        lo_strobe,
   input  logic        lo_lock,
   input  logic        lo_step_ack,
+  input  logic [3:0]  full_scale,
   output logic        dwell_first,
   output logic        dwell_last,
   output logic [31:0] nco_f,
@@ -29,7 +30,7 @@
   output logic [4:0]  nco_m,
   output logic [8:0]  ended_index,
   output logic [15:0] ended_sweep,
-  output logic [7:0]  ended_flags,
+  output logic [11:0] ended_flags,
   input  logic [5:0]  fifo_free,
   input  logic        record_done,
   output logic [1:0]  points_in_flight,
@@ -505,6 +506,21 @@
     end
   end
 
+  // OVER-RANGE MONITOR
+  // Follows the lock monitor: full_scale shows the sample taken at the edge that ended the
+  // previous cycle, so the last dwell sample is seen only in the cycle after dwell_last.
+  logic [3:0] overrange_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrange_seen <= '0;
+    end else if (dwell_first) begin
+      overrange_seen <= '0;
+    end else if (dwelling) begin
+      overrange_seen <= overrange_seen | full_scale;
+    end
+  end
+
   // ENDED POINT
   logic        closing;
   logic [8:0]  closing_index;
@@ -514,6 +530,7 @@
   logic        closing_held;
   logic        closing_first;
   logic        closing_last;
+  logic [3:0]  closing_overrange;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -525,6 +542,7 @@
       closing_held <= 1'b0;
       closing_first <= 1'b0;
       closing_last <= 1'b0;
+      closing_overrange <= '0;
     end else begin
       closing <= dwell_last;
       if (dwell_last) begin
@@ -535,11 +553,12 @@
         closing_held <= point_held;
         closing_first <= point_first;
         closing_last <= point_last & ~stopping;
+        closing_overrange <= overrange_seen | full_scale;
       end
     end
   end
 
-  // Flag bit 3 (NO_DRIFT) belongs to the tracker.
+  // Flag bit 3 (NO_DRIFT) belongs to the tracker, and bit 6 (OVERRANGE) is formed in the packer.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ended_index <= '0;
@@ -548,7 +567,8 @@
     end else if (closing) begin
       ended_index <= closing_index;
       ended_sweep <= closing_sweep;
-      ended_flags <= {2'b00, closing_last, closing_first, 1'b0, closing_held, closing_lock_lost | ~lock_sample, closing_step_late};
+      ended_flags <= {closing_overrange | full_scale, 2'b00, closing_last, closing_first, 1'b0, closing_held, closing_lock_lost | ~lock_sample,
+                      closing_step_late};
     end
   end
 
