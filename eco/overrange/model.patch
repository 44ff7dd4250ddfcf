diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 03:00:23.792583630 +0000
+++ b/model/gen_cases.py	2026-12-23 03:22:29.793153251 +0000
@@ -19,6 +19,8 @@
 CASE_MAGIC = 0x4D525443
 POINT_WORDS = 48
 POINT_RECORD = 32
+POINT_SPIKES = 43               # placed samples, after the expected record
+SPIKES = 5
 
 # Schedule options, as the testbench reads them
 OPTION_PREDICT = 1 << 16
@@ -57,6 +59,11 @@
 UNITY_GAIN = 1 << 30
 NO_LOCK_LOSS = (1, 0)
 
+# Placed samples
+A1, B1, B2, RM = 1, 2, 4, 8
+ALL_CHANNELS = 0xF
+TOP, BOTTOM = 8191, -8192
+
 # Test signal: x(t) = dc + (amplitude * SINE[phase(t) >> 22]) >> 14, saturated to 14 bits
 SINE = [math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(1024)]
 
@@ -89,13 +96,43 @@
         self.channels = [list(samples) for samples in channels]
 
 
-def point_samples(generators, dwell):
+class Spiked:
+    """Generated or explicit samples with single codes placed at capture edges counted from the strobe.
+
+    The bench places them only once it knows the point's start, which for a point with settle 2 or more is
+    its strobe. The sample after the last (edge settle + dwell - 1) is driven before the next point is known.
+    """
+
+    def __init__(self, generators, spikes):
+        self.generators = generators
+        self.spikes = list(spikes)          # (edge, channel mask, code)
+
+
+def unspiked(generators):
+    return generators.generators if isinstance(generators, Spiked) else generators
+
+
+def point_samples(generators, settings):
+    spikes = generators.spikes if isinstance(generators, Spiked) else []
+    generators = unspiked(generators)
+    dwell = settings.dwell
     if isinstance(generators, Explicit):
         for samples in generators.channels:
             if len(samples) != dwell:
                 raise ValueError(f"{len(samples)} explicit samples for a dwell of {dwell}")
-        return generators.channels
-    return [[sample(generators[channel], t) for t in range(dwell)] for channel in range(4)]
+        channels = [list(samples) for samples in generators.channels]
+    else:
+        channels = [[sample(generators[channel], t) for t in range(dwell)] for channel in range(4)]
+
+    # Placed samples inside the dwell window enter the sums and the over-range bits
+    for edge, mask, code in spikes:
+        t = model.dwell_index(edge, settings.settle, dwell)
+        if t is None:
+            continue
+        for channel in range(4):
+            if mask >> channel & 1:
+                channels[channel][t] = code
+    return channels
 
 
 class Point:
@@ -126,8 +163,9 @@
         words[9] = self.acks[1]
         words[10] = self.lock[0] & MASK32
         words[11] = self.lock[1] & MASK32
-        if not isinstance(self.generators, Explicit):
-            for channel, (dc, amplitude, phase, step) in enumerate(self.generators):
+        generators = unspiked(self.generators)
+        if not isinstance(generators, Explicit):
+            for channel, (dc, amplitude, phase, step) in enumerate(generators):
                 words[12 + channel] = dc & MASK32
                 words[16 + channel] = amplitude
                 words[20 + channel] = phase
@@ -136,6 +174,9 @@
             words[28], words[29] = self.alt_words
         words[30] = self.samples_address
         words[POINT_RECORD:POINT_RECORD + 11] = self.record
+        if isinstance(self.generators, Spiked):
+            for number, (edge, mask, code) in enumerate(self.generators.spikes):
+                words[POINT_SPIKES + number] = mask << 28 | (code & 0x3FFF) << 14 | edge & 0x3FFF
         return words
 
 
@@ -315,7 +356,7 @@
             settings_list.append(settings)
             generators = profile(receiver.sweeps_started - 1, index, settings)
             generators_list.append(generators)
-            return point_samples(generators, settings.dwell)
+            return point_samples(generators, settings)
 
         records = receiver.sweep(samples, flags=flags, writes=writes)
         return records, settings_list, generators_list
@@ -383,13 +424,15 @@
             options = 0
             if started and index == 0:
                 options |= OPTION_STARTED
-                if settings.settle < 2 and (isinstance(generators_list[0], Explicit)
-                                            or any(generator[1] for generator in generators_list[0])):
+                generators = unspiked(generators_list[0])
+                if settings.settle < 2 and (isinstance(generators, Explicit)
+                                            or any(generator[1] for generator in generators)):
                     raise ValueError(f"{self.name}: a started point at settle {settings.settle} needs DC samples")
             elif settings.settle < 2:
                 options |= OPTION_PREDICT
-            if isinstance(generators_list[index], Explicit) and settings.settle < 2:
+            if isinstance(unspiked(generators_list[index]), Explicit) and settings.settle < 2:
                 raise ValueError(f"{self.name}: explicit samples need settle 2 or more")
+            self.check_spikes(index, settings, options, generators_list[index], settings_list[index + 1:])
             if hold:
                 options |= OPTION_HOLD
                 if settings.settle < 2 or any(delay > settings.settle - 2 for delay in ack_list[index]):
@@ -457,6 +500,24 @@
             self.sync()
         return base
 
+    def check_spikes(self, index, settings, options, generators, following):
+        """The bench drives a placed sample only where it knows the point's start, and the sample after the
+        last point of a sweep must not fall into another point's dwell."""
+        if not isinstance(generators, Spiked):
+            return
+        if len(generators.spikes) > SPIKES:
+            raise ValueError(f"{self.name}: point {index} has more than {SPIKES} placed samples")
+        length = settings.settle + settings.dwell
+        earliest = -1 if options & OPTION_PREDICT else 1
+        for edge, mask, code in generators.spikes:
+            if not earliest <= edge <= length - 1 or not 0 < mask < 16 or not -8192 <= code < 8192:
+                raise ValueError(f"{self.name}: point {index} cannot place {code} at edge {edge}")
+            if edge == length - 1:
+                if following and following[0].settle == 0:
+                    raise ValueError(f"{self.name}: the sample after point {index} is the next point's first")
+                if not following and self.receiver.next_sweep is not None:
+                    raise ValueError(f"{self.name}: the sample after point {index} starts the next sweep")
+
     # OUTPUT
 
     def finish(self):
@@ -480,9 +541,10 @@
         # Explicit samples follow the replies, channel after channel
         sample_words = []
         for point in self.points:
-            if isinstance(point.generators, Explicit):
+            generators = unspiked(point.generators)
+            if isinstance(generators, Explicit):
                 point.samples_address = reply_base + len(reply_words) + len(sample_words)
-                for samples in point.generators.channels:
+                for samples in generators.channels:
                     sample_words += [value & 0x3FFF for value in samples]
         point_words = []
         for point in self.points:
@@ -652,10 +714,32 @@
     case.wait_idle(40)
     case.read(model.REGISTER_CONTROL)
     case.wait_replies()
+    overrange_codes(case)
     case.finish()
     return case
 
 
+def overrange_codes(case):
+    """Each channel alone at either full-scale code, then all four, among samples one code short of full scale."""
+    entries = [(0x0B00_0000 + 0x0020_0000 * entry, 0xB000_0000 + entry, 1 + entry % 4, 2, 3, 64,
+                unity_corrections()) for entry in range(10)]
+    load_plan(case, entries)
+
+    def profile(sweep, index, settings):
+        near = (8190, -8191, 8190, -8191) if index % 2 else (-8191, 8190, -8191, 8190)
+        if index < 8:
+            spikes = [(22, 1 << index % 4, TOP if index < 4 else BOTTOM)]
+        elif index == 8:
+            spikes = [(30, ALL_CHANNELS, TOP), (40, ALL_CHANNELS, BOTTOM)]
+        else:
+            spikes = []
+        return Spiked(dc_generators(near), spikes)
+
+    case.start()
+    base = case.sweep(profile, started=True)
+    case.wait_record(base + len(entries) - 1)
+
+
 # CORDIC THROUGH THE ADC
 
 def case_cordic():
@@ -771,10 +855,45 @@
     base = case.sweep(plain_tones, started=True, acks=lambda index, settings: acks[index],
                       lock=lambda index, settings: locks.get(index, NO_LOCK_LOSS))
     case.wait_record(base + 9)
+    overrange_window(case)
     case.finish()
     return case
 
 
+def overrange_window(case):
+    """Single full-scale samples at the edges of the dwell window, counted from the strobe edge."""
+    counts = [(4, 64), (4, 64), (4, 64), (4, 64), (20, 64), (1, 64), (1, 64), (0, 64), (0, 2047), (0, 64), (0, 64)]
+    for entry, (settle, dwell) in enumerate(counts):
+        case.load_entry(entry, 0x0280_0000 + 0x0018_0000 * entry, 0x300 + entry, 3, 2, settle, dwell,
+                        unity_corrections())
+    case.write_register(model.REGISTER_LAST_POINT, len(counts) - 1)
+
+    # At settle 0 the sample before the first is the previous point's last dwell sample, and the one after the
+    # last is the next point's first. Point 6 also has one at the last but one, which is seen in the last dwell
+    # cycle.
+    spikes = {
+        0: [(2, A1, TOP)],
+        1: [(3, B1, BOTTOM)],
+        2: [(66, B2, TOP)],
+        3: [(67, RM, BOTTOM)],
+        4: [(1, ALL_CHANNELS, TOP), (6, ALL_CHANNELS, BOTTOM), (12, A1 | B2, TOP), (17, B1 | RM, BOTTOM),
+            (18, ALL_CHANNELS, TOP)],
+        5: [(-1, A1, BOTTOM), (0, B1, TOP)],
+        6: [(62, B2, BOTTOM), (63, RM, TOP)],
+        7: [(-1, B2, BOTTOM), (62, A1, TOP)],
+        8: [(-1, B1, TOP), (2045, B2, BOTTOM), (2045, RM, TOP)],
+        9: [(-1, A1, BOTTOM)],
+        10: [(63, ALL_CHANNELS, TOP)],
+    }
+
+    def profile(sweep, index, settings):
+        return Spiked(plain_tones(sweep, index, settings), spikes[index])
+
+    case.start()
+    base = case.sweep(profile, started=True)
+    case.wait_record(base + len(counts) - 1)
+
+
 # PACKET ERRORS
 
 def bad_header(opcode, address, length=None, sync=model.RX_SYNC, reserved=0, check_error=0):
@@ -955,10 +1074,60 @@
     case.read(model.REGISTER_STATUS, mask=0x0000_FFFF)
     case.read(model.REGISTER_LAST_POINT)
     case.wait_replies()
+    overrange_resets(case)
     case.finish()
     return case
 
 
+def overrange_resets(case):
+    """A reset of each domain alone in the middle of a point whose over-range bit is already set."""
+    entries = [(0x0580_0000 + 0x0060_0000 * entry, 0x6800_0000 + entry, 2, 1 + entry % 3, 10, 160,
+                unity_corrections()) for entry in range(6)]
+    load_plan(case, entries)
+
+    def flagged(sweep, index, settings):
+        return Spiked(plain_tones(sweep, index, settings), [(11 + index, 1 << index % 4, (TOP, BOTTOM)[index % 2])])
+
+    # Host reset after the record of point 2, inside the dwell of point 3, and a read in the first cycle after it
+    def host_reset_in_point():
+        case.wait_record(first + 2)
+        case.wait_host(2)
+        case.host_reset(12)
+        case.read(model.REGISTER_IDENT, model_words=False)
+
+    first = len(case.points)
+    case.start()
+    base = case.sweep(flagged, started=True, events={3: [host_reset_in_point]},
+                      writes={3: model.packet_reg_read(model.REGISTER_IDENT)})
+    case.wait_record(base + len(entries) - 1)
+    case.wait_replies()
+
+    # Clock-domain reset inside the dwell of point 2, and a packet in the first cycle after it
+    def smp_reset_in_point():
+        case.wait_record(first + 1)
+        case.wait_smp(10)
+        case.command(COMMAND_SMP_RESET, 0)
+        case.wait_host(20)
+        case.command(COMMAND_SMP_RESET, 1)
+
+    first = len(case.points)
+    case.start()
+    case.sweep(flagged, started=True, events={2: [smp_reset_in_point]})
+    case.segment += 1
+    case.receiver.reset()
+    case.step_count = 0
+    case.pending_acks = []
+
+    # The first point after the reset has no full-scale sample
+    def after_reset(sweep, index, settings):
+        return Spiked(plain_tones(sweep, index, settings), [(15, RM, TOP)] if index == 1 else [])
+
+    case.write_register(model.REGISTER_LAST_POINT, 2)
+    case.start()
+    base = case.sweep(after_reset, started=True)
+    case.wait_record(base + 2)
+
+
 # BACKPRESSURE
 
 def case_backpressure():
diff -ruN a/model/mrx_model.py b/model/mrx_model.py
--- a/model/mrx_model.py	2026-12-23 03:00:23.793360575 +0000
+++ b/model/mrx_model.py	2026-12-23 03:18:38.704009036 +0000
@@ -121,6 +121,10 @@
 NO_DRIFT = 1 << 3
 FIRST = 1 << 4
 LAST = 1 << 5
+OVERRANGE = 1 << 6
+OVERRANGE_SHIFT = 8                  # bits 11:8, channel 0 in bit 8
+OVERRANGE_CHANNELS = 0xF << OVERRANGE_SHIFT
+POINT_FLAGS = OVERRANGE_CHANNELS | 0x3F
 
 
 def tx_header(record_type, index):
@@ -196,6 +200,32 @@
     return input_phases, output_phases
 
 
+# POINT TIMING
+# Capture edges are counted from the edge at which the point's lo_strobe rises. Dwell sample t is captured at
+# edge settle + t - 1, so the sample before the first and the one after the last lie just outside these edges.
+
+def dwell_edges(settle, dwell):
+    return settle - 1, settle + dwell - 2
+
+
+def dwell_index(edge, settle, dwell):
+    t = edge - settle + 1
+    return t if 0 <= t < dwell else None
+
+
+# OVER-RANGE BITS
+
+FULL_SCALE = (8191, -8192)
+
+
+def overrange_bits(samples):
+    bits = 0
+    for channel, channel_samples in enumerate(samples):
+        if any(sample in FULL_SCALE for sample in channel_samples):
+            bits |= 1 << channel
+    return bits
+
+
 # CHANNEL MIXERS
 
 def mix(samples, f, n, m):
@@ -313,7 +343,9 @@
         self.history_valid = False
 
     def point(self, index, sweep, flags, cordic_results, correction_words):
-        flags &= 0xFF & ~NO_DRIFT
+        flags &= POINT_FLAGS & ~NO_DRIFT
+        if flags & OVERRANGE_CHANNELS:
+            flags |= OVERRANGE
         if flags & (FIRST | HELD):
             self.count = 0
 
@@ -452,7 +484,7 @@
             REGISTER_DISCARDED: self.discarded,
             REGISTER_DROPPED: self.dropped,
             REGISTER_HELD: self.held,
-            REGISTER_IDENT: 0x4D520000 + self.iterations,
+            REGISTER_IDENT: 0x4D520100 + self.iterations,
         }
         return values.get(number, 0)
 
@@ -523,6 +555,7 @@
         i_sums, q_sums = mix(samples, settings.f, settings.n, settings.m)
         results = [cordic(i, q, self.iterations) for i, q in zip(i_sums, q_sums)]
         corrections = [table[index] for table in self.correction]
+        flags |= overrange_bits(samples) << OVERRANGE_SHIFT
         return self.tracker.point(index, sweep, flags, results, corrections)
 
     def sweep(self, samples, flags=None, writes=None):
@@ -531,12 +564,13 @@
         samples(index, settings), or samples[index], gives the four channels'
         dwell samples of a point. flags[index] holds a point's STEP_LATE,
         LOCK_LOST and HELD bits from the sequencer. FIRST and LAST are added
-        here, and STEP_LATE at settle 0. writes[index] holds packet words that
-        complete during that point. A RUN = 0 write among them aborts the
-        sweep after the point. With CONTINUOUS set at the last point, the next
-        sweep's entry 0 is read during that point and the sweep stays running
-        for the next call. Register replies collect in self.replies, because
-        their place among the point records depends on the record FIFO.
+        here, STEP_LATE at settle 0, and the over-range bits of the dwell
+        samples. writes[index] holds packet words that complete during that
+        point. A RUN = 0 write among them aborts the sweep after the point.
+        With CONTINUOUS set at the last point, the next sweep's entry 0 is read
+        during that point and the sweep stays running for the next call.
+        Register replies collect in self.replies, because their place among
+        the point records depends on the record FIFO.
         """
         if self.next_sweep is None:
             self.next_sweep = self.start_read()
--- a/tests/test_model.py	2026-12-23 03:00:23.803159305 +0000
+++ b/tests/test_model.py	2026-12-23 03:09:03.471716622 +0000
@@ -89,7 +89,7 @@
     assert notice[1] == 0x3
     assert notice[2:] == [0] * 9
     assert mrx.notice_record(False, True)[1] == 0x2
-    assert mrx.reply_record(6, 0x4D520010) == [header, 0x4D520010] + [0] * 9
+    assert mrx.reply_record(6, 0x4D520110) == [header, 0x4D520110] + [0] * 9
 
 
 def test_counts_word_and_effective_counts():
@@ -403,7 +403,7 @@
     words += mrx.packet_reg_read(mrx.REGISTER_DISCARDED)
     replies = receiver.feed(words)
     assert replies == [
-        mrx.reply_record(mrx.REGISTER_IDENT, 0x4D520010),
+        mrx.reply_record(mrx.REGISTER_IDENT, 0x4D520110),
         mrx.reply_record(mrx.REGISTER_LAST_POINT, 0x1FF),
         mrx.reply_record(7, 0),
         mrx.reply_record(mrx.REGISTER_DISCARDED, 5),
@@ -501,3 +501,111 @@
     assert used[6] == 0x777
     assert receiver.tracker.history_valid
     assert not receiver.running
+
+
+# OVER-RANGE BITS
+
+NEAR_FULL_SCALE = (8190, -8191, -8191, 8190)
+
+
+def overrange_sweep(counts, full_scale):
+    """Word 1 of each record of a sweep whose points take their dwell samples from one capture stream.
+
+    counts holds (settle, dwell) per point, and full_scale maps a capture edge, counted from the strobe
+    of point 0, to a list of (channel, code). Every other sample is one code short of full scale.
+    """
+    receiver = mrx.Receiver()
+    words = mrx.packet_reg_write(mrx.REGISTER_LAST_POINT, len(counts) - 1)
+    for entry, (settle, dwell) in enumerate(counts):
+        words += mrx.packet_plan(entry, (entry + 3) << 26, entry)
+        words += mrx.packet_counts(entry, 1, 1, settle, dwell)
+        for channel in range(4):
+            words += mrx.packet_corr(channel, entry, 0, 1 << 30)
+    assert receiver.feed(words) == []
+
+    strobes = [0]
+    for settle, dwell in counts:
+        strobes.append(strobes[-1] + settle + dwell)
+
+    def samples(index, settings):
+        channels = [[NEAR_FULL_SCALE[channel]] * settings.dwell for channel in range(4)]
+        for edge, codes in full_scale.items():
+            t = mrx.dwell_index(edge - strobes[index], settings.settle, settings.dwell)
+            if t is not None:
+                for channel, code in codes:
+                    channels[channel][t] = code
+        return channels
+
+    return [record[1] for record in receiver.sweep(samples)]
+
+
+def overrange_fields(word):
+    return (word >> 8) & 0xF, bool(word & mrx.OVERRANGE), word & 0xF080
+
+
+def test_dwell_window_edges():
+    assert mrx.dwell_edges(0, 64) == (-1, 62)
+    assert mrx.dwell_edges(20, 2047) == (19, 2065)
+    for settle in (0, 1, 6, 2047):
+        for dwell in (64, 2047):
+            first, last = mrx.dwell_edges(settle, dwell)
+            assert mrx.dwell_index(first - 1, settle, dwell) is None
+            assert mrx.dwell_index(first, settle, dwell) == 0
+            assert mrx.dwell_index(last, settle, dwell) == dwell - 1
+            assert mrx.dwell_index(last + 1, settle, dwell) is None
+
+            # The next strobe rises settle + dwell edges later, so at settle 0 the next point's first
+            # dwell sample is the one after this point's last
+            assert mrx.dwell_edges(0, 64)[0] + settle + dwell == last + 1
+
+
+def test_overrange_bits_per_channel():
+    for channel in range(4):
+        for code in mrx.FULL_SCALE:
+            samples = [list(NEAR_FULL_SCALE) for _ in range(4)]
+            samples[channel][2] = code
+            assert mrx.overrange_bits(samples) == 1 << channel
+    assert mrx.overrange_bits([[8190, -8191, 0, -1, 4096, -4096]] * 4) == 0
+    assert mrx.overrange_bits([[8191], [-8192], [-8192], [8191]]) == 0xF
+
+
+def test_overrange_window_edges():
+    # One full-scale a1 sample at each edge of point 1's dwell, and the point that owns it
+    for settle in (0, 1, 6):
+        counts = [(settle, 64)] * 3
+        strobe = settle + 64
+        edges = [(strobe + settle - 2, 0 if settle == 0 else None),
+                 (strobe + settle - 1, 1),
+                 (strobe + settle + 62, 1),
+                 (strobe + settle + 63, 2 if settle == 0 else None)]
+        for edge, owner in edges:
+            words = overrange_sweep(counts, {edge: [(0, 8191)]})
+            for index, word in enumerate(words):
+                expected = 0x1 if index == owner else 0
+                assert overrange_fields(word) == (expected, bool(expected), 0), (settle, edge, index)
+
+
+def test_overrange_longest_dwell_at_settle_zero():
+    counts = [(0, 2047), (0, 64), (0, 64)]
+    words = overrange_sweep(counts, {-1: [(3, -8192)], 2045: [(1, 8191)], 2046: [(2, -8192)]})
+    assert [overrange_fields(word) for word in words] == [(0xA, True, 0), (0x4, True, 0), (0, False, 0)]
+    assert words[0] & 0xFF == mrx.OVERRANGE | mrx.FIRST | mrx.STEP_LATE | mrx.NO_DRIFT
+
+
+def test_overrange_settle_samples_and_following_point():
+    # Full scale in every settle sample of point 1 only, then in the dwell of point 2 only
+    counts = [(20, 64)] * 4
+    settle_edges = {84 + edge: [(channel, mrx.FULL_SCALE[channel % 2]) for channel in range(4)]
+                    for edge in range(-1, 19)}
+    dwell_edge = {168 + 40: [(channel, mrx.FULL_SCALE[channel // 2]) for channel in range(4)]}
+    words = overrange_sweep(counts, {**settle_edges, **dwell_edge})
+    assert [overrange_fields(word) for word in words] == [(0, False, 0), (0, False, 0), (0xF, True, 0),
+                                                         (0, False, 0)]
+    assert words[2] & 0x3F == mrx.NO_DRIFT
+    assert words[3] & 0x3F == mrx.NO_DRIFT | mrx.LAST
+
+
+def test_ident_revision():
+    receiver = mrx.Receiver(iterations=12)
+    assert receiver.register_value(mrx.REGISTER_IDENT) == 0x4D52010C
+    assert (receiver.register_value(mrx.REGISTER_IDENT) >> 8) & 0xFF == 1
