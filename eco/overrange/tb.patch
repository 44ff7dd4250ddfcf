diff -ruN a/tb/mrx_core_tb.sv b/tb/mrx_core_tb.sv
--- a/tb/mrx_core_tb.sv	2026-12-23 03:00:23.801679434 +0000
+++ b/tb/mrx_core_tb.sv	2026-12-23 03:31:14.306165960 +0000
@@ -3,6 +3,11 @@
 module mrx_core_tb;
 
   // CASE FILE LAYOUT
+  // The folder is taken from the working directory. A build that runs the bench on a patched copy of the
+  // sources defines the copy's folder.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
   localparam int CASE_WORDS = 1 << 17;
   localparam int CASE_MAGIC = 32'h4D52_5443;
   localparam int POINT_WORDS = 48;                // one schedule entry
@@ -12,6 +17,7 @@
   localparam int MAX_POINTS = 2048;
   localparam int MAX_SEGMENTS = 16;
   localparam int MAX_ACKS = 16;
+  localparam int CAPTURE_RING = 1 << 15;         // capture edges kept for the over-range check
 
   localparam int FIELD_KEY = 0;
   localparam int FIELD_INDEX = 1;
@@ -31,6 +37,8 @@
   localparam int FIELD_ALT_TUNE_IN = 28;
   localparam int FIELD_ALT_TUNE_LO = 29;
   localparam int FIELD_SAMPLES = 30;              // address of explicit dwell samples, 0 for the formula
+  localparam int FIELD_SPIKE = 43;                // placed samples: channels, code, edge from the strobe
+  localparam int SPIKES = 5;
 
   localparam int OPTION_PREDICT = 16;             // settle below 2, start taken from the previous point
   localparam int OPTION_HOLD = 17;                // advance may be held
@@ -66,6 +74,8 @@
   localparam int FLAG_LOCK_LOST = 1;
   localparam int FLAG_HELD = 2;
   localparam int FLAG_NO_DRIFT = 3;
+  localparam int FLAG_OVERRANGE = 6;
+  localparam int REGISTER_IDENT = 6;
   localparam real HOST_PERIOD_NS = 20.0;
   localparam real HOST_OFFSET_NS = 3.003;         // keeps host edges off the clk_smp edges
 
@@ -167,6 +177,7 @@
   longint      interval_sum;
   int          interval_count;
   logic        sweep_stopped;
+  logic [3:0]  full_scale_ring [CAPTURE_RING];  // channels at full scale, by capture edge
 
   // LO PORT MONITOR STATE
   logic        lo_enabled;
@@ -197,6 +208,7 @@
   int          other_matches;
   int          late_flags;
   int          lock_flags;
+  int          overrange_flags;
   int          drift_records;
   int          missing_total;
   int          cut_total;
@@ -323,6 +335,7 @@
       held_seen[position] = 1'b0;
     end
     for (int slot = 0; slot < MAX_ACKS; slot++) ack_edges[slot] = 0;
+    for (int capture = 0; capture < CAPTURE_RING; capture++) full_scale_ring[capture] = 4'h0;
     ack_count = 0;
     ack_remaining = 0;
     ack_request = 1'b0;
@@ -355,6 +368,7 @@
     other_matches = 0;
     late_flags = 0;
     lock_flags = 0;
+    overrange_flags = 0;
     drift_records = 0;
     missing_total = 0;
     cut_total = 0;
@@ -403,14 +417,14 @@
 
     // Case files
     for (int address = 0; address < 16; address++) case_memory[address] = 32'h0;
-    $readmemh("tests/cases/sine.hex", sine_table);
-    $readmemh({"tests/cases/", test_name, ".hex"}, case_memory);
+    $readmemh({`CASE_FOLDER, "sine.hex"}, sine_table);
+    $readmemh({`CASE_FOLDER, test_name, ".hex"}, case_memory);
     if (case_memory[0] != CASE_MAGIC) begin
-      $display("BENCH FAIL tests/cases/%s.hex is missing or not a case file", test_name);
+      $display("BENCH FAIL %s%s.hex is missing or not a case file", `CASE_FOLDER, test_name);
       $finish;
     end
     if (sine_table[256] != 32'h0000_4000) begin
-      $display("BENCH FAIL tests/cases/sine.hex is missing or wrong");
+      $display("BENCH FAIL %ssine.hex is missing or wrong", `CASE_FOLDER);
       $finish;
     end
     command_base = int'(case_memory[1]);
@@ -478,6 +492,16 @@
 
   always @(posedge clk_smp) smp_edge <= smp_edge + 1;
 
+  // FULL-SCALE SAMPLES
+  function automatic logic full_scale(input logic [13:0] sample);
+    return sample == 14'h1FFF || sample == 14'h2000;
+  endfunction
+
+  always @(posedge clk_smp) begin
+    full_scale_ring[int'((smp_edge + 1) % CAPTURE_RING)]
+      <= {full_scale(adc_rm), full_scale(adc_b2), full_scale(adc_b1), full_scale(adc_a1)};
+  end
+
   // WATCHDOG
   always @(negedge clk_host) begin
     if (!finished && $realtime > time_limit_ns) begin
@@ -608,6 +632,20 @@
     end
   endtask
 
+  // PLACED SAMPLES
+  task automatic place_samples(input int position, input longint capture);
+    for (int number = 0; number < SPIKES; number++) begin
+      logic [31:0] spike;
+      spike = point_field(position, FIELD_SPIKE + number);
+      if (spike[31:28] != 4'h0 && longint'(signed'(spike[13:0])) == capture - strobe_edge[position]) begin
+        if (spike[28]) adc_a1 = spike[27:14];
+        if (spike[29]) adc_b1 = spike[27:14];
+        if (spike[30]) adc_b2 = spike[27:14];
+        if (spike[31]) adc_rm = spike[27:14];
+      end
+    end
+  endtask
+
   // ADC AND LOCK DRIVE
   // Values set here are sampled at the next rising edge of clk_smp.
   task automatic drive_adc();
@@ -640,7 +678,11 @@
       adc_b1 = sample_value(position, 1, t);
       adc_b2 = sample_value(position, 2, t);
       adc_rm = sample_value(position, 3, t);
+      if (start_known[position]) place_samples(position, capture);
     end
+
+    // The sample after the last of the previous point is driven while the next start may be unknown
+    if (position > segment_first[current_segment] && start_known[position - 1]) place_samples(position - 1, capture);
     lo_lock = lock;
   endtask
 
@@ -715,6 +757,34 @@
     end
   endtask
 
+  // OVER-RANGE BITS
+  // The expected bits are the full-scale channels among the samples captured at edges S + settle - 1 to
+  // S + settle + dwell - 2, with S the point's strobe edge.
+  task automatic check_overrange(input string name, input int position);
+    longint      first;
+    longint      last;
+    logic [3:0]  expected;
+    logic [31:0] flags;
+
+    first = strobe_edge[position] + longint'(point_field(position, FIELD_SETTLE)) - 1;
+    last = first + longint'(point_field(position, FIELD_DWELL)) - 1;
+    if (last > smp_edge || smp_edge - first >= longint'(CAPTURE_RING)) begin
+      fail($sformatf("%s dwell edges %0d to %0d are not held for the over-range check", name, first, last));
+      return;
+    end
+    expected = 4'h0;
+    for (longint capture = first; capture <= last; capture++) begin
+      expected |= full_scale_ring[int'(capture % CAPTURE_RING)];
+    end
+
+    flags = record_words[1];
+    if (flags[11:8] != expected || flags[FLAG_OVERRANGE] != |expected || flags[7] || flags[15:12] != 4'h0) begin
+      fail($sformatf("%s word 1 bits 15:6 are %04x, expected %04x from the full-scale dwell samples",
+                     name, flags[15:0] & 16'hFFC0, {4'h0, expected, 1'b0, |expected, 6'h00}));
+    end
+    if (flags[FLAG_OVERRANGE]) overrange_flags++;
+  endtask
+
   task automatic check_point_record();
     int     sweep;
     int     index;
@@ -757,6 +827,7 @@
     if (record_words[1][FLAG_STEP_LATE]) late_flags++;
     if (record_words[1][FLAG_LOCK_LOST]) lock_flags++;
     if (!record_words[1][FLAG_NO_DRIFT]) drift_records++;
+    if (strobe_seen[position] && record_cut_from > 1) check_overrange(name, position);
     last_activity_ns = $realtime;
 
     // Order
@@ -863,6 +934,12 @@
       fail($sformatf("register %0d reads %08x, expected %08x under mask %08x", register_number,
                      record_words[1], expected, mask));
     end
+
+    // Records carry the over-range bits from revision 1 on
+    if (int'(record_words[0][19:11]) == REGISTER_IDENT
+        && (record_words[1][31:16] != 16'h4D52 || record_words[1][15:8] != 8'd1)) begin
+      fail($sformatf("IDENT reads %08x, expected identity 4d52 and revision 1", record_words[1]));
+    end
   endtask
 
   task automatic check_record();
@@ -1083,8 +1160,8 @@
     end
     $display("BENCH %s: %0d points, %0d records, %0d replies, %0.1f us", test_name, strobe_position,
              record_position, reply_position, $realtime / 1000.0);
-    $display("BENCH flags: %0d STEP_LATE, %0d LOCK_LOST, %0d HELD, %0d with drift removed, %0d second outcomes",
-             late_flags, lock_flags, held_total, drift_records, other_matches);
+    $display("BENCH flags: %0d STEP_LATE, %0d LOCK_LOST, %0d HELD, %0d OVERRANGE, %0d with drift removed, %0d %s",
+             late_flags, lock_flags, held_total, overrange_flags, drift_records, other_matches, "second outcomes");
     $display("BENCH losses: %0d records missing after host resets, %0d cut by host resets", missing_total, cut_total);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", error_count);
