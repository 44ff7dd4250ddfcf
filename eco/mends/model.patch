diff -ru -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 20:02:43.596459451 +0000
+++ b/model/gen_cases.py	2026-12-23 22:08:05.395837545 +0000
@@ -52,6 +52,10 @@
 COMMAND_STOPPED = 0x0F
 COMMAND_SCAN_MODE = 0x10
 COMMAND_RESET_PULSE = 0x11
+COMMAND_READY_SHARE = 0x12
+COMMAND_WAIT_REPLY_WITHIN = 0x13
+COMMAND_WAIT_NEXT = 0x14
+COMMAND_STROBE_RESET = 0x15
 COMMAND_END = 0xFF
 
 SEND_NO_WAIT = 1 << 23
@@ -89,6 +93,13 @@
     return [(value, 0, 0, 0) for value in values]
 
 
+def constant(generators):
+    """Samples that do not depend on where the point starts."""
+    if isinstance(generators, (Spiked, Explicit)):
+        return False
+    return not any(generator[1] for generator in generators)
+
+
 class Explicit:
     """Dwell samples given one by one for each channel, zero outside the dwell."""
 
@@ -225,13 +236,29 @@
         self.command(COMMAND_WAIT_IDLE, cycles)
         self.estimate_ns += cycles * HOST_PERIOD_NS + 1000.0
 
-    def wait_replies(self):
-        self.command(COMMAND_WAIT_REPLY, len(self.replies) + len(self.reads))
-        self.estimate_ns += 1000.0
+    def wait_replies(self, within=None):
+        """Wait for every reply so far, and with within fail unless they arrive in that many clk_smp cycles."""
+        replies = len(self.replies) + len(self.reads)
+        if within is None:
+            self.command(COMMAND_WAIT_REPLY, replies)
+            self.estimate_ns += 1000.0
+        else:
+            self.command(COMMAND_WAIT_REPLY_WITHIN, replies, [within])
+            self.estimate_ns += within * SMP_PERIOD_NS
+
+    def wait_next(self, index):
+        """Wait for the strobe of the next scheduled point of this index."""
+        self.command(COMMAND_WAIT_NEXT, index)
 
     def ready(self, value):
         self.command(COMMAND_READY, int(value))
 
+    def ready_share(self, share, period):
+        """host_tx_ready high in share of every period clk_host cycles, spread evenly."""
+        if not 0 < share <= period < 1 << 12:
+            raise ValueError(f"host_tx_ready cannot be high in {share} of every {period} cycles")
+        self.command(COMMAND_READY_SHARE, share << 12 | period)
+
     def ack_pulse(self):
         self.command(COMMAND_ACK_PULSE)
 
@@ -310,6 +337,18 @@
             self.step_count = 0
             self.pending_acks = []
 
+    def strobe_reset(self, host, position, edges, width_ps):
+        """A reset pulse that falls half a clk_smp cycle after the edge counted from the strobe of a scheduled
+        point. The command returns at once, so the model follows once the sweep is scheduled."""
+        self.command(COMMAND_STROBE_RESET, int(host), [position, edges, width_ps])
+
+    def core_reset_seen(self):
+        """The model's side of a reset of the clk_smp domain that the bench times itself."""
+        self.segment += 1
+        self.receiver.reset()
+        self.step_count = 0
+        self.pending_acks = []
+
     def host_reset(self, host_cycles=20):
         self.command(COMMAND_HOST_RESET, 0)
         self.wait_host(host_cycles)
@@ -428,14 +467,20 @@
                 if settings.settle < 2 and (isinstance(generators, Explicit)
                                             or any(generator[1] for generator in generators)):
                     raise ValueError(f"{self.name}: a started point at settle {settings.settle} needs DC samples")
-            elif settings.settle < 2:
+            elif settings.settle < 2 and not (hold and constant(generators_list[index])):
                 options |= OPTION_PREDICT
             if isinstance(unspiked(generators_list[index]), Explicit) and settings.settle < 2:
                 raise ValueError(f"{self.name}: explicit samples need settle 2 or more")
             self.check_spikes(index, settings, options, generators_list[index], settings_list[index + 1:])
             if hold:
+                # Below settle 2 a point is STEP_LATE in any case, and the bench needs no start for constant samples
                 options |= OPTION_HOLD
-                if settings.settle < 2 or any(delay > settings.settle - 2 for delay in ack_list[index]):
+                if settings.settle < 2:
+                    if not constant(generators_list[index]) or any(
+                            delay > settings.settle + settings.dwell - 3 for delay in ack_list[index]):
+                        raise ValueError(f"{self.name}: hold at settle {settings.settle} needs constant samples "
+                                         "and acknowledges within the point")
+                elif any(delay > settings.settle - 2 for delay in ack_list[index]):
                     raise ValueError(f"{self.name}: hold needs settle 2 or more and acknowledges within it")
             first, last = lock_list[index]
             if first <= last and not options & OPTION_PREDICT and first < 2 - settings.settle:
@@ -1075,6 +1120,7 @@
     case.read(model.REGISTER_LAST_POINT)
     case.wait_replies()
     overrange_resets(case)
+    resets_in_record_write(case)
     case.finish()
     return case
 
@@ -1128,7 +1174,51 @@
     case.wait_record(base + 2)
 
 
-# BACKPRESSURE
+def resets_in_record_write(case):
+    """A reset of one domain alone while the record of point 1, the third record after a reset, is written into
+    the record FIFO, some 36 clk_smp cycles after the strobe of point 2. Both clocks run throughout."""
+    dwells = (64, 72, 81, 90)
+    entries = [(0x0340_0000 + 0x00C0_0000 * entry, 0x6C00_0000 + entry, 1 + entry, 2, entry, dwells[entry],
+                [(0x0008_0000 * channel, UNITY_GAIN) for channel in range(4)]) for entry in range(4)]
+    load_plan(case, entries)
+    width_ps = 69000
+
+    def profile(sweep, index, settings):
+        if index == 0:
+            return dc_generators((2100, -1700, 900, -2600))
+        return plain_tones(sweep, index, settings)
+
+    def wait_out_reset():
+        case.wait_host(30)
+
+    # Each sweep starts from a reset, so that the record FIFO holds the same words when the next reset falls
+    case.smp_reset(20)
+    case.wait_idle(30)
+    for edges in range(30, 41):
+        case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)
+        case.start(continuous=True)
+        case.strobe_reset(False, len(case.points) + 2, edges, width_ps)
+        case.sweep(profile, started=True, events={2: [wait_out_reset]})
+        case.core_reset_seen()
+    case.wait_idle(30)
+
+    # The sweep runs on through a reset of the clk_host domain, and CONTINUOUS is cleared in the next sweep
+    run = model.CONTROL_RUN
+    for edges in (33, 36, 39):
+        case.smp_reset(20)
+        case.wait_idle(30)
+        case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)
+        case.start(continuous=True)
+        case.strobe_reset(True, len(case.points) + 2, edges, width_ps)
+        case.receiver.packet = []
+        case.sweep(profile, started=True)
+        base = case.sweep(profile, started=False,
+                          events={1: [lambda: case.write_register(model.REGISTER_CONTROL, run, model_words=False)]},
+                          writes={1: model.packet_reg_write(model.REGISTER_CONTROL, run)})
+        case.wait_record(base + len(entries) - 1)
+        case.read(model.REGISTER_DROPPED, source=SOURCE_DROPPED)
+        case.wait_replies()
+
 
 def case_backpressure():
     case = Case("backpressure")
@@ -1187,10 +1277,98 @@
     case.wait_record(base + 15)
     case.read(model.REGISTER_HELD, source=SOURCE_HELD)
     case.wait_replies()
+    replies_to_slow_host(case)
+    reset_while_record_waits(case)
     case.finish()
     return case
 
 
+def reply_bound(point_cycles, share, period):
+    """clk_smp cycles within which a register reply must arrive while the host takes share of every period words.
+
+    The read holds the next advance, so the reply waits at most for the end of the current point and for its
+    record to come through the pipeline, two points in all. By then every record ahead of the reply, with the
+    reply itself, fits in the 32 words of the record FIFO and its own 11, which the host takes at its rate.
+    48 cycles cover the packet's way to the parser and the words' way back to the host port.
+    """
+    host_cycles = math.ceil((32 + model.RECORD_WORDS) * period / share)
+    return 2 * point_cycles + math.ceil(host_cycles * HOST_PERIOD_NS / SMP_PERIOD_NS) + 48
+
+
+def replies_to_slow_host(case):
+    """A register read while the host takes records more slowly than 64-cycle points make them, so that every
+    advance is already held when the read arrives. The reply must still come within a few points."""
+    ratios = [(1, 1), (3, 2), (2, 3), (5, 4)]
+    levels = [(1800, -2400, 700, -3300), (-900, 2600, -1500, 2000), (3100, 400, -2700, -600), (-2200, -1300, 3500, 1100)]
+    entries = [(0x0100_0000 + 0x0080_0000 * entry, 0x7800_0000 + entry, *ratios[entry], 0, 64, unity_corrections())
+               for entry in range(4)]
+    load_plan(case, entries)
+    sweeps = 20
+
+    # Constant samples, because a held point at settle 0 takes its first dwell sample before its strobe
+    def profile(sweep, index, settings):
+        return dc_generators(levels[index])
+
+    for number, (share, period) in enumerate(((5, 13), (1, 3), (3, 8))):
+        if number:
+            # The stop lands in a sweep that the model cannot know, so the sweep numbers start again from a reset
+            case.smp_reset(20)
+            case.wait_idle(30)
+            case.write_register(model.REGISTER_LAST_POINT, len(entries) - 1)
+
+        def slow_host(share=share, period=period):
+            case.ready_share(share, period)
+            case.wait_smp(3000)
+            case.send(model.packet_reg_read(model.REGISTER_HELD), model_words=False)
+            case.expect_reply(model.REGISTER_HELD, 0, mask=0xFFFF_0000)
+            case.wait_replies(within=reply_bound(64, share, period))
+            case.ready(1)
+            case.wait_next(0)
+            case.write_register(model.REGISTER_CONTROL, 0, model_words=False)
+            case.stopped()
+
+        case.start(continuous=True)
+        for sweep in range(sweeps):
+            last = sweep == sweeps - 1
+            case.sweep(profile, started=sweep == 0, hold=True, events={0: [slow_host]} if sweep == 0 else None,
+                       writes={len(entries) - 1: model.packet_reg_write(model.REGISTER_CONTROL, 0)} if last else None)
+        case.wait_idle(150)
+        case.sync()
+        case.read(model.REGISTER_HELD, source=SOURCE_HELD)
+        case.wait_replies()
+
+
+def reset_while_record_waits(case):
+    """The host stops taking records until the advance is held and the record of the last point started waits
+    for room. A reset of the clk_host domain then drops that record, which DROPPED counts once, while the records
+    whole in the FIFO are lost uncounted. The sweep runs on from the held advance."""
+    entries = [(0x0680_0000 + 0x0050_0000 * entry, 0x7C00_0000 + entry, 3, 2, 4, 64, unity_corrections())
+               for entry in range(12)]
+    point_cycles = 68
+    case.smp_reset(20)
+    case.wait_idle(30)
+    load_plan(case, entries)
+
+    def profile(sweep, index, settings):
+        phases = [turns(0.07 * index + 0.19 * channel) for channel in range(4)]
+        return tone_generators(settings, (4500, 5500, 3500, 6500), phases)
+
+    # Every record produced after the reset follows it, so the one that waited is the only one counted
+    def stall_then_reset():
+        case.ready(0)
+        case.wait_smp(10 * point_cycles)
+        case.host_reset(12)
+        case.ready(1)
+
+    for stall_at in (1, 4):
+        case.start()
+        base = case.sweep(profile, started=True, hold=True, events={stall_at: [stall_then_reset]})
+        case.wait_record(base + len(entries) - 1)
+    case.send(model.packet_reg_read(model.REGISTER_DROPPED), model_words=False)
+    case.expect_reply(model.REGISTER_DROPPED, 2, mask=0x0000_FFFF)
+    case.wait_replies()
+
+
 # TABLE WRITES AGAINST DATAPATH READS
 
 def case_collisions():
@@ -1349,10 +1527,34 @@
     base = case.sweep(profile, started=True)
     case.wait_record(base + 7)
     case.wait_replies()
+    drift_across_turn(case)
     case.finish()
     return case
 
 
+def drift_across_turn(case):
+    """Every channel stands at 0.49 turn in one sweep and at 0.51 in the next, so the unwraps of the two sweeps
+    start a whole turn apart although the input has moved by 0.02 turn."""
+    entries = [((entry + 1) << 26, 0x9400_0000 + entry, 1, 1, 3, 64, unity_corrections()) for entry in range(6)]
+    load_plan(case, entries)
+    first = case.receiver.sweeps_started
+    starts = (0.49, 0.51, 0.49)
+
+    # A cosine at the point's own NCO frequency, from the sine table a quarter turn ahead
+    def profile(sweep, index, settings):
+        phase = turns(starts[sweep - first] + 0.25)
+        return tone_generators(settings, (6000,) * 4, (phase,) * 4)
+
+    stop = model.CONTROL_RUN
+    case.start(continuous=True)
+    case.sweep(profile, started=True)
+    case.sweep(profile, started=False)
+    base = case.sweep(profile, started=False,
+                      events={1: [lambda: case.write_register(model.REGISTER_CONTROL, stop, model_words=False)]},
+                      writes={1: model.packet_reg_write(model.REGISTER_CONTROL, stop)})
+    case.wait_record(base + len(entries) - 1)
+
+
 # ABORTS AND SWEEP ENDS
 
 def held_sweep(case, point_cycles, last_point):
diff -ru -x __pycache__ a/model/mrx_model.py b/model/mrx_model.py
--- a/model/mrx_model.py	2026-12-23 20:02:43.599638455 +0000
+++ b/model/mrx_model.py	2026-12-23 20:29:22.201112781 +0000
@@ -368,7 +368,8 @@
             unwrapped.append(phase_unwrapped)
 
         # Drift removal
-        drift = (unwrapped[3] - self.history[index]) & MASK32
+        # The drift is taken within half a turn, because two sweeps may unwrap a whole turn apart.
+        drift = sext24(unwrapped[3] - self.history[index])
         if self.history_valid and self.count == 2:
             predicted = (2 * self.drifts[0] - self.drifts[1]) & MASK32
         else:
