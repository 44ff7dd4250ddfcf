diff -ru -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 03:11:20.113762217 +0000
+++ b/model/gen_cases.py	2026-12-24 03:16:03.813087550 +0000
@@ -1279,6 +1279,7 @@
     case.wait_replies()
     replies_to_slow_host(case)
     reset_while_record_waits(case)
+    reads_back_to_back(case)
     case.finish()
     return case
 
@@ -1286,13 +1287,14 @@
 def reply_bound(point_cycles, share, period):
     """clk_smp cycles within which a register reply must arrive while the host takes share of every period words.
 
-    The read holds the next advance, so the reply waits at most for the end of the current point and for its
-    record to come through the pipeline, two points in all. By then every record ahead of the reply, with the
-    reply itself, fits in the 32 words of the record FIFO and its own 11, which the host takes at its rate.
-    48 cycles cover the packet's way to the parser and the words' way back to the host port.
+    The reply lets at most two advances pass, so it waits for the end of the current point, two more points and
+    the last record's way through the pipeline, four points in all. Ahead of it are at most the 32 words of the
+    record FIFO and one record still in flight, which every advance leaves room for, and the two added records.
+    The host takes those 65 words and the reply's own 11 at its rate. 48 cycles cover the packet's way to the
+    parser and the words' way back to the host port.
     """
-    host_cycles = math.ceil((32 + model.RECORD_WORDS) * period / share)
-    return 2 * point_cycles + math.ceil(host_cycles * HOST_PERIOD_NS / SMP_PERIOD_NS) + 48
+    host_cycles = math.ceil((32 + 3 * model.RECORD_WORDS + model.RECORD_WORDS) * period / share)
+    return 4 * point_cycles + math.ceil(host_cycles * HOST_PERIOD_NS / SMP_PERIOD_NS) + 48
 
 
 def replies_to_slow_host(case):
@@ -1309,7 +1311,7 @@
     def profile(sweep, index, settings):
         return dc_generators(levels[index])
 
-    for number, (share, period) in enumerate(((5, 13), (1, 3), (3, 8))):
+    for number, (share, period) in enumerate(((5, 13), (1, 3), (3, 8), (1, 20), (1, 2))):
         if number:
             # The stop lands in a sweep that the model cannot know, so the sweep numbers start again from a reset
             case.smp_reset(20)
@@ -1338,6 +1340,57 @@
         case.wait_replies()
 
 
+def reads_back_to_back(case):
+    """Two or three register reads sent back to back at offsets 0 to 63 after a strobe of a continuous sweep of
+    64-cycle points, while the host takes every word or most of them. The records alone need no hold at these
+    rates, so no advance may be held and HELD reads 0 throughout."""
+    levels = [(2300, -1800, 600, -3100), (-1400, 2900, -2200, 1700), (2700, -600, -3300, 900), (-2500, 1500, 3200, -800)]
+    ratios = [(1, 1), (3, 2), (2, 3), (5, 4)]
+    entries = [(0x0180_0000 + 0x0090_0000 * entry, 0x7A00_0000 + entry, *ratios[entry % 4], 0, 64, unity_corrections())
+               for entry in range(16)]
+    case.smp_reset(20)
+    case.wait_idle(30)
+    load_plan(case, entries)
+    ident = case.receiver.register_value(model.REGISTER_IDENT)
+
+    def profile(sweep, index, settings):
+        return dc_generators(levels[index % 4])
+
+    def reads(offset, count):
+        def send():
+            if offset:
+                case.wait_smp(offset)
+            words = []
+            for number in range(count):
+                register = model.REGISTER_HELD if number % 2 else model.REGISTER_IDENT
+                words += model.packet_reg_read(register)
+                case.expect_reply(register, 0 if number % 2 else ident)
+            case.send(words, model_words=False)
+        return send
+
+    # One group at points 0 and 8 of each sweep, so that even the slowest of these hosts has taken up one group's
+    # replies before the next. Every offset is sent for pairs to a host that takes every word, and every fourth or
+    # eighth otherwise.
+    stop = model.CONTROL_RUN
+    for share, period, count, step in ((1, 1, 2, 1), (1, 1, 3, 4), (2, 3, 2, 4), (2, 3, 3, 8), (3, 5, 2, 4), (3, 5, 3, 8)):
+        case.ready_share(share, period)
+        offsets = list(range(0, 64, step))
+        sweeps = len(offsets) // 2
+        case.start(continuous=True)
+        for sweep in range(sweeps):
+            events = {index: [reads(offsets[2 * sweep + index // 8], count)] for index in (0, 8)}
+            writes = None
+            if sweep == sweeps - 1:
+                events[8].append(lambda: case.write_register(model.REGISTER_CONTROL, stop, model_words=False))
+                writes = {8: model.packet_reg_write(model.REGISTER_CONTROL, stop)}
+            base = case.sweep(profile, started=sweep == 0, events=events, writes=writes)
+        case.wait_record(base + len(entries) - 1)
+        case.wait_replies()
+        case.read(model.REGISTER_HELD, source=SOURCE_HELD)
+        case.wait_replies()
+    case.ready(1)
+
+
 def reset_while_record_waits(case):
     """The host stops taking records until the advance is held and the record of the last point started waits
     for room. A reset of the clk_host domain then drops that record, which DROPPED counts once, while the records
