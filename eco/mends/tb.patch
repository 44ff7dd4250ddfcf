diff -ru -x __pycache__ a/tb/mrx_core_tb.sv b/tb/mrx_core_tb.sv
--- a/tb/mrx_core_tb.sv	2026-12-23 20:02:43.603927597 +0000
+++ b/tb/mrx_core_tb.sv	2026-12-23 20:59:27.421030342 +0000
@@ -15,7 +15,7 @@
   localparam int VARIANT_WORDS = 12;
   localparam int REPLY_WORDS = 4;
   localparam int MAX_POINTS = 2048;
-  localparam int MAX_SEGMENTS = 16;
+  localparam int MAX_SEGMENTS = 64;
   localparam int MAX_ACKS = 16;
   localparam int CAPTURE_RING = 1 << 15;         // capture edges kept for the over-range check
 
@@ -68,6 +68,10 @@
   localparam logic [7:0] COMMAND_STOPPED = 8'h0F;
   localparam logic [7:0] COMMAND_SCAN_MODE = 8'h10;
   localparam logic [7:0] COMMAND_RESET_PULSE = 8'h11;
+  localparam logic [7:0] COMMAND_READY_SHARE = 8'h12;
+  localparam logic [7:0] COMMAND_WAIT_REPLY_WITHIN = 8'h13;
+  localparam logic [7:0] COMMAND_WAIT_NEXT = 8'h14;
+  localparam logic [7:0] COMMAND_STROBE_RESET = 8'h15;
   localparam logic [7:0] COMMAND_END = 8'hFF;
 
   localparam int FLAG_STEP_LATE = 0;
@@ -190,6 +194,9 @@
   logic [31:0] rx_queue [$];
   logic        rx_taken;
   logic        tx_ready_setting;
+  int          ready_share;                      // host_tx_ready high in ready_share of every ready_period cycles
+  int          ready_period;
+  int          ready_credit;
   logic [31:0] record_words [11];
   int          record_fill;
   int          record_segment;
@@ -222,6 +229,8 @@
   int          command_pointer;
   logic [7:0]  wait_kind;
   longint      wait_target;
+  longint      wait_start;
+  longint      wait_limit;                       // clk_smp edge by which the wait must end, 0 for none
   string       wait_text;
 
   // REPORTING
@@ -350,6 +359,9 @@
     rx_queue.delete();
     rx_taken = 1'b0;
     tx_ready_setting = 1'b1;
+    ready_share = 0;
+    ready_period = 0;
+    ready_credit = 0;
     for (int word = 0; word < 11; word++) record_words[word] = 32'h0;
     record_fill = 0;
     record_segment = 0;
@@ -380,6 +392,8 @@
     command_pointer = 0;
     wait_kind = 8'h00;
     wait_target = 0;
+    wait_start = 0;
+    wait_limit = 0;
     wait_text = "";
 
     // Inputs
@@ -954,6 +968,17 @@
       return;
     end
 
+    // A notice cut by a later reset of the clk_smp domain is completed with zero words, and the new one follows
+    if (record_type == 4'd1 && record_cut_from < 11) begin
+      if (header[19:11] != 9'd0 || record_words[1][31:2] != 30'd0) begin
+        fail($sformatf("cut reset notice %08x %08x", header, record_words[1]));
+      end
+      for (int word = 2; word < 11; word++) begin
+        if (record_words[word] != 32'h0) fail($sformatf("cut reset notice word %0d is not zero", word));
+      end
+      return;
+    end
+
     // Reset notice comes first after every reset
     if (notice_due != 2'b00 && record_cut_from == 11) begin
       if (record_type != 4'd1) begin
@@ -1056,6 +1081,7 @@
   // RESET CONTROL
   task automatic assert_smp_reset();
     rst_smp_n = 1'b0;
+    release_countdown = 0;
     smp_reset_active = 1'b1;
     lo_enabled = 1'b0;
     cut_window = 1'b1;
@@ -1083,6 +1109,7 @@
 
   task automatic assert_host_reset();
     rst_host_n = 1'b0;
+    release_countdown = 0;
     if (record_fill > 0) cut_records++;
     if (record_fill > 0) cut_total++;
     record_fill = 0;
@@ -1112,6 +1139,30 @@
     join_none
   endtask
 
+  // The pulse falls at the falling edge of clk_smp after the given edge, counted from the strobe edge of a
+  // scheduled point, so that its place among the core's cycles does not depend on the clk_host phase.
+  task automatic strobe_reset(input logic host, input int position, input int edges, input logic [31:0] width_ps);
+    if (position < 0 || position >= point_count) begin
+      fail($sformatf("reset timed from point %0d, which is not scheduled", position));
+      return;
+    end
+    fork
+      begin
+        @(negedge clk_smp);
+        while (!strobe_seen[position] || smp_edge < strobe_edge[position] + longint'(edges)) @(negedge clk_smp);
+        if (smp_edge != strobe_edge[position] + longint'(edges)) begin
+          fail($sformatf("reset due %0d edges after the strobe of point %0d.%0d was set too late", edges,
+                         point_sweep(position), point_index(position)));
+        end
+        if (host) assert_host_reset();
+        else assert_smp_reset();
+        #(real'(width_ps) / 1000.0);
+        if (host) release_host_reset();
+        else release_smp_reset();
+      end
+    join_none
+  endtask
+
   // COMMANDS
   function automatic logic wait_done();
     case (wait_kind)
@@ -1173,12 +1224,21 @@
     logic [7:0]  operation;
     int          argument;
     int          executed;
+    int          position;
 
     executed = 0;
     while (!finished) begin
       if (wait_kind != 8'h00) begin
-        if (!wait_done()) return;
+        if (!wait_done()) begin
+          if (wait_limit > 0 && smp_edge > wait_limit) begin
+            fail($sformatf("%s not received within %0d clk_smp cycles", wait_text, wait_limit - wait_start));
+            finish_run();
+          end
+          return;
+        end
+        if (wait_limit > 0) $display("BENCH %s after %0d clk_smp cycles", wait_text, smp_edge - wait_start);
         wait_kind = 8'h00;
+        wait_limit = 0;
       end
       if (command_pointer >= command_count) begin
         fail("command list ended without END");
@@ -1237,7 +1297,44 @@
           wait_target = longint'(argument);
           wait_text = "an idle record stream";
         end
-        COMMAND_READY: tx_ready_setting = argument[0];
+        COMMAND_READY: begin
+          tx_ready_setting = argument[0];
+          ready_period = 0;
+        end
+        COMMAND_READY_SHARE: begin
+          ready_share = argument >> 12;
+          ready_period = argument & 32'hFFF;
+          ready_credit = 0;
+          if (ready_period == 0 || ready_share > ready_period) begin
+            fail($sformatf("host_tx_ready high in %0d of every %0d cycles", ready_share, ready_period));
+            ready_period = 0;
+          end
+        end
+        COMMAND_WAIT_REPLY_WITHIN: begin
+          wait_kind = COMMAND_WAIT_REPLY;
+          wait_target = longint'(argument);
+          wait_start = smp_edge;
+          wait_limit = smp_edge + longint'(case_word(command_base + command_pointer));
+          command_pointer++;
+          wait_text = $sformatf("reply %0d", argument);
+        end
+        COMMAND_WAIT_NEXT: begin
+          position = strobe_position;
+          while (position < segment_end(current_segment) && point_index(position) != argument) position++;
+          if (position >= segment_end(current_segment)) begin
+            fail($sformatf("no scheduled point of index %0d after position %0d", argument, strobe_position));
+            finish_run();
+            return;
+          end
+          wait_kind = COMMAND_WAIT_STROBE;
+          wait_target = longint'(position);
+          wait_text = $sformatf("strobe of point %0d.%0d", point_sweep(position), point_index(position));
+        end
+        COMMAND_STROBE_RESET: begin
+          strobe_reset(argument[0], int'(case_word(command_base + command_pointer)),
+                       int'(case_word(command_base + command_pointer + 1)), case_word(command_base + command_pointer + 2));
+          command_pointer += 3;
+        end
         COMMAND_ACK_PULSE: ack_request = 1'b1;
         COMMAND_SYNC: sync_to(argument);
         COMMAND_SMP_RESET: begin
@@ -1276,7 +1373,13 @@
     end
     if (host_cycle >= 12 && !finished) run_commands();
     check_reset_ports();
-    host_tx_ready = tx_ready_setting;
+    if (ready_period > 0) begin
+      ready_credit += ready_share;
+      host_tx_ready = ready_credit >= ready_period;
+      if (host_tx_ready) ready_credit -= ready_period;
+    end else begin
+      host_tx_ready = tx_ready_setting;
+    end
     drive_rx();
   end
 
