diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 03:15:55.321814499 +0000
+++ b/model/gen_cases.py	2026-12-26 03:17:37.984894453 +0000
@@ -10,8 +10,9 @@
 #   dense          32       11553
 #   events         43       17879
 #   multi          33        9009
-#   hostmem         8       11482
-#   confirm       315        7708
+#   hostmem         8       11471
+#   confirm       315        8404
+#   missed         67        3621
 #
 # In dense every channel of every layer moves in every frame. A frame of one
 # stream issues 184, 224, 312, 312, 408, 408, 408 and 408 columns of layers 0
@@ -30,7 +31,7 @@
     BEATS, CHIP_ID, CLASS_THRESHOLD, CLASSES, COLUMNS, COMMIT, CONTROL,
     CONTROL_CLEAR, CONTROL_RUN, FEATURES, FRAMES, HISTORY_WORDS_PER_STREAM,
     LAYERS, OVERRUN, PENDING, SCALE, SHIFT, SKIPS, STATUS, STATUS_BUSY,
-    STATUS_CLEARING, STREAMS, THRESHOLD, WAKE, WAKE_CONFIRM, WAKE_HITS, WAKE_MASK, Chip,
+    STATUS_CLEARING, STREAMS, THRESHOLD, WAKE, WAKE_CONFIRM, WAKE_HITS, WAKE_MASK, WAKE_MISSED, Chip,
     acc_address, acc_row, history_address, history_word, staging_address,
     weight_address, weight_location,
 )
@@ -111,8 +112,8 @@
 
         The STATUS read after the writes must still find the frame busy.
         Its decision comes three cycles before BUSY falls, so a write of
-        WAKE or WAKE_CONFIRM lands ahead of the decision. A CONTROL write
-        acts once the frame has ended.
+        WAKE, WAKE_CONFIRM or WAKE_MISSED lands ahead of the decision. A
+        CONTROL write acts once the frame has ended.
         """
         if not self.chip.run or any(self.chip.pending):
             raise ValueError("a frame with writes must start at its commit")
@@ -121,8 +122,8 @@
             self.emit(OP_WRITE, address, value)
         self.expect_value(STATUS, STATUS_BUSY, STATUS_BUSY)
 
-        ahead = [(a, v) for a, v in writes if a in (WAKE, WAKE_CONFIRM)]
-        behind = [(a, v) for a, v in writes if a not in (WAKE, WAKE_CONFIRM)]
+        ahead = [(a, v) for a, v in writes if a in (WAKE, WAKE_CONFIRM, WAKE_MISSED)]
+        behind = [(a, v) for a, v in writes if a not in (WAKE, WAKE_CONFIRM, WAKE_MISSED)]
         for address, value in ahead:
             self.chip.write(address, value)
         self.chip.write(COMMIT, 1 << stream)
@@ -737,7 +738,7 @@
 # ------------------------------------------------------------------
 
 HOSTMEM_SEED = 41
-UNMAPPED = (0x0E, 0x0F, 0x28, 0x3F, 0x98, 0xFF, 0x028000, 0x032000, 0x042000, 0x050000, 0xFFFFFF)
+UNMAPPED = (0x0F, 0x28, 0x3F, 0x98, 0xFF, 0x028000, 0x032000, 0x042000, 0x050000, 0xFFFFFF)
 EDGE_WEIGHT_WORDS = ((0, 719), (0, 720), (0, 815), (0, 816), (0, 1023), (1, 863), (1, 864),
                      (2, 1023), (3, 0), (3, 511))
 SPARE_HISTORY_WORDS = (HISTORY_WORDS_PER_STREAM + 236, HISTORY_WORDS_PER_STREAM + 255,
@@ -962,8 +963,8 @@
     """Plays rounds of frames, one string a stream and one character a round.
 
     Frames: H hit, M miss, - none. After: C writes 1 to the stream's WAKE
-    bit once the round's results are read. Every expectation comes from
-    the model.
+    bit once the round's results are read, X to its WAKE_MISSED bit and B
+    to both. Every expectation comes from the model.
     """
 
     def __init__(self, case, params):
@@ -986,6 +987,7 @@
     def results(self):
         self.case.expect(WAKE_HITS, 2 * STREAMS)
         self.case.expect(WAKE)
+        self.case.expect(WAKE_MISSED)
 
     def play(self, frames, after=None):
         after = after or ["-" * len(frames[0])] * STREAMS
@@ -1000,14 +1002,34 @@
                 self.case.write(COMMIT, bits)
                 self.case.wait_idle()
             self.results()
-            cleared = sum(1 << s for s in range(STREAMS) if after[s][round_] == "C")
+            cleared = sum(1 << s for s in range(STREAMS) if after[s][round_] in "CB")
             if cleared:
                 self.case.write(WAKE, cleared)
                 self.case.expect(WAKE)
+            missed = sum(1 << s for s in range(STREAMS) if after[s][round_] in "XB")
+            if missed:
+                self.case.write(WAKE_MISSED, missed)
+                self.case.expect(WAKE_MISSED)
 
     def clear_all(self):
         self.case.write(WAKE, 0x0F)
 
+    def clear_missed(self):
+        self.case.write(WAKE_MISSED, 0x0F)
+
+
+def load_confirm_network(case, tables, params):
+    """Settings, layers 0 to 3 and the features of every stream, then RUN."""
+    case.write(THRESHOLD, params["thresholds"])
+    case.write(SCALE, params["scales"])
+    case.write(SHIFT, params["shifts"])
+    write_class_thresholds(case, CONFIRM_CLASS_THRESHOLDS)
+    for layer in range(len(LAYERS)):
+        case.write_weight_runs(layer, params["weights"][layer])
+    for stream in range(STREAMS):
+        tables.new_features(stream)
+    case.write(CONTROL, CONTROL_RUN)
+
 
 def confirm_setting(needed):
     """WAKE_CONFIRM for the frames needed by streams 0 to 3."""
@@ -1020,28 +1042,18 @@
     case.start()
     tables = ConfirmTables(case, params)
 
-    # identity, reset values and the register beside its unmapped neighbours
+    # identity, reset values and the register beside its neighbours
     case.expect(CHIP_ID, 0x10)
     for value in CONFIRM_READ_BACK:
         case.write(WAKE_CONFIRM, value)
         case.expect(WAKE_CONFIRM)
     case.write(WAKE_CONFIRM, [0x3C, 0xFF, 0xFF])
     case.expect(THRESHOLD + 4, 5)
-    case.write(0x0E, 0xA5)
+    case.write(WAKE_MISSED, 0xA5)
     case.write(0x0F, 0x5A)
     case.expect(WAKE_CONFIRM, 3)
     case.write(WAKE_CONFIRM, 0)
-
-    # settings, layers 0 to 3 and the features of every stream
-    case.write(THRESHOLD, params["thresholds"])
-    case.write(SCALE, params["scales"])
-    case.write(SHIFT, params["shifts"])
-    write_class_thresholds(case, CONFIRM_CLASS_THRESHOLDS)
-    for layer in range(len(LAYERS)):
-        case.write_weight_runs(layer, params["weights"][layer])
-    for stream in range(STREAMS):
-        tables.new_features(stream)
-    case.write(CONTROL, CONTROL_RUN)
+    load_confirm_network(case, tables, params)
 
     case.mark(1)
     tables.play(["HHMH", "MHHM", "H-MH", "MMMM"], ["CC--", "-CC-", "C---", "----"])
@@ -1221,13 +1233,138 @@
 
 
 # ------------------------------------------------------------------
+# missed: wakes that find their WAKE bit still set
+# ------------------------------------------------------------------
+
+# The network, masks and class thresholds of the confirm case. The case
+# ends as that one does, with WAKE and WAKE_MISSED at 0, so that the
+# testbench's timed steps can repeat its last frame.
+
+def build_missed(params, chip_class=Chip):
+    case = Scenario("missed")
+    case.chip = chip_class()
+    case.start()
+    tables = ConfirmTables(case, params)
+
+    # reset value, and a write of 1 to every bit of a clear register
+    case.expect(CHIP_ID, 0x10)
+    case.write(WAKE_MISSED, 0xFF)
+    case.expect(WAKE_MISSED)
+    load_confirm_network(case, tables, params)
+
+    # N = 1: a second wake sets the bit, unless WAKE was written with 1
+    # after the first
+    case.mark(1)
+    tables.play(["HHH", "HHH", "HMH", "H-H"], ["---", "CC-", "---", "C--"])
+    tables.clear_all()
+    tables.clear_missed()
+    tables.play(["HHH", "HHH", "HMH", "H-H"], ["CC-", "---", "C--", "---"])
+
+    # A write of 1 to one bit leaves the others, and WAKE and WAKE_MISSED
+    # leave each other
+    case.mark(2)
+    tables.play(["H", "H", "H", "H"])
+    for value in (0x04, 0xF0, 0x09):
+        case.write(WAKE_MISSED, value)
+        case.expect(WAKE_MISSED)
+        case.expect(WAKE)
+    case.write(WAKE, 0x02)
+    tables.results()
+    case.write(WAKE_MISSED, 0x02)
+    tables.results()
+
+    # N = 4 beside N = 1: the wake at the end of a run, and every hit
+    # after it, sets the bit while WAKE is still 1
+    case.mark(3)
+    tables.clear_all()
+    case.write(WAKE_CONFIRM, confirm_setting((4, 4, 4, 1)))
+    tables.play(["MHHHHH----", "MHHHHH----", "MHHHHMHHHH", "MHMH--HH--"],
+                ["----------", "----C-----", "----------", "---X------"])
+    tables.clear_all()
+    tables.clear_missed()
+
+    # Writes in a frame land ahead of its decision: WAKE written with 1
+    # serves the earlier wake, and a cleared WAKE_MISSED bit is set again
+    case.mark(4)
+    case.write(WAKE_CONFIRM, 0)
+    tables.play(["HH", "HH", "--", "--"])
+    tables.new_features(0)
+    case.commit_with_writes(0, [(WAKE_MISSED, 0x03)])
+    case.wait_idle()
+    tables.results()
+    case.write(WAKE_MISSED, 0x01)
+    tables.new_features(0)
+    case.commit_with_writes(0, [(WAKE, 0x01)])
+    case.wait_idle()
+    tables.results()
+
+    # A clear keeps the bits, and the decision of a frame in which the
+    # clear is written still sets one
+    case.mark(5)
+    tables.play(["H", "H", "H", "H"])
+    case.write(CONTROL, CONTROL_RUN | CONTROL_CLEAR)
+    case.poll(STATUS, STATUS_CLEARING, 0, CLEAR_TIMEOUT)
+    tables.results()
+    tables.new_features(2)
+    case.commit_with_writes(2, [(CONTROL, CONTROL_RUN | CONTROL_CLEAR)])
+    case.expect_value(STATUS, STATUS_CLEARING, STATUS_CLEARING)
+    case.poll(STATUS, STATUS_CLEARING, 0, CLEAR_TIMEOUT)
+    case.wait_idle()
+    tables.results()
+
+    # The memory test keeps the bits, and its dropped frame sets none
+    case.mark(6)
+    case.write(CONTROL, 0)
+    case.write(COMMIT, 0x08)
+    case.expect(PENDING)
+    case.bist()
+    case.poll(STATUS, STATUS_CLEARING, 0, CLEAR_TIMEOUT)
+    case.expect(PENDING)
+    tables.results()
+    case.write(CONTROL, CONTROL_RUN)
+    tables.play(["-", "-", "-", "H"])
+
+    # rst_n sets every bit to 0
+    case.mark(7)
+    case.reset()
+    tables.masks = [None] * STREAMS
+    case.poll(STATUS, STATUS_CLEARING, 0, CLEAR_TIMEOUT)
+    case.expect(CHIP_ID, 0x10)
+    write_class_thresholds(case, CONFIRM_CLASS_THRESHOLDS)
+    case.write(CONTROL, CONTROL_RUN)
+
+    # The testbench's timed steps repeat this last frame
+    case.mark(8)
+    tables.play(["H", "-", "-", "-"])
+    tables.clear_all()
+    case.expect(WAKE)
+    case.expect(WAKE_MISSED)
+
+    case.expect(OVERRUN)
+    case.expect_counters()
+    return case
+
+
+def tune_missed():
+    params = confirm_parameters()
+    tune_scales(build_confirm, params)
+    case = build_missed(params)
+    if any(report.hits not in (0, 1) for report in case.chip.reports):
+        raise AssertionError("missed: a score left its bias")
+    read = [argument & 0x0F for op, address, argument in case.ops if op == OP_EXPECT and address == WAKE_MISSED]
+    if len(set(read)) < 8:
+        raise AssertionError("missed: WAKE_MISSED reads too few values")
+    return case
+
+
+# ------------------------------------------------------------------
 # Main
 # ------------------------------------------------------------------
 
 def build_all():
     dense, dense_columns_per_frame = tune_dense()
     events, last_active = tune_events()
-    cases = [dense, events, tune_multi(), tune_hostmem(), tune_confirm()]
+    cases = [dense, events, tune_multi(), tune_hostmem(), tune_confirm(), tune_missed()]
     return cases, dense_columns_per_frame, last_active
 
 
diff -ruN a/model/kws_model.py b/model/kws_model.py
--- a/model/kws_model.py	2026-12-26 03:15:55.321916680 +0000
+++ b/model/kws_model.py	2026-12-26 03:16:03.917750412 +0000
@@ -54,6 +54,7 @@
 WAKE = 0x07
 THRESHOLD = 0x08
 WAKE_CONFIRM = 0x0D
+WAKE_MISSED = 0x0E
 SCALE = 0x10
 SHIFT = 0x14
 WAKE_MASK = 0x18
@@ -67,8 +68,8 @@
 SKIPS = 0x94
 
 CHIP_ID_VALUE = 0x4B
-REVISION_VALUE = 0x03
-IDCODE_VALUE = 0x34B57001
+REVISION_VALUE = 0x04
+IDCODE_VALUE = 0x44B57001
 RUN_LIMIT = 3
 CONTROL_RUN = 0x01
 CONTROL_CLEAR = 0x02
@@ -152,6 +153,7 @@
         self.pending = [False] * STREAMS
         self.overrun = 0
         self.wake = 0
+        self.wake_missed = 0
         self.confirm = [0] * STREAMS
         self.thresholds = [0] * 5
         self.scales = [0] * 4
@@ -297,6 +299,8 @@
             return self.wake
         if address == WAKE_CONFIRM:
             return sum(self.confirm[s] << (2 * s) for s in range(STREAMS))
+        if address == WAKE_MISSED:
+            return self.wake_missed
         if THRESHOLD <= address < THRESHOLD + 5:
             return self.thresholds[address - THRESHOLD]
         if SCALE <= address < SCALE + 4:
@@ -347,6 +351,8 @@
             self.wake &= ~value
         elif address == WAKE_CONFIRM:
             self.confirm = [(value >> (2 * s)) & 3 for s in range(STREAMS)]
+        elif address == WAKE_MISSED:
+            self.wake_missed &= ~value
         elif THRESHOLD <= address < THRESHOLD + 5:
             self.thresholds[address - THRESHOLD] = value
             self.mark_full_compare()
@@ -369,8 +375,8 @@
             self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
     def write_at_decision(self, address, value):
-        """A write of WAKE or WAKE_CONFIRM in the decision cycle of the next frame."""
-        if address not in (WAKE, WAKE_CONFIRM):
+        """A write of WAKE, WAKE_CONFIRM or WAKE_MISSED in the decision cycle of the next frame."""
+        if address not in (WAKE, WAKE_CONFIRM, WAKE_MISSED):
             raise ValueError("no decision-cycle rule for address 0x%02x" % address)
         self.decision_writes.append((address, value & 0xFF))
 
@@ -500,6 +506,15 @@
         # The run before this frame saturates at RUN_LIMIT, which is the
         # largest CONFIRM, so the compare below is exact for every N.
         confirmed = (1 << stream) if hits and self.runs[stream] >= self.confirm[stream] else 0
+
+        # A wake that finds its bit still set is missed, unless the host
+        # writes 1 to that bit of WAKE in the decision cycle.
+        writes, self.decision_writes = self.decision_writes, []
+        serviced = 0
+        for address, value in writes:
+            if address == WAKE:
+                serviced |= value
+        missed = confirmed & self.wake & ~serviced
         self.wake |= confirmed
         if hits:
             self.runs[stream] = min(self.runs[stream] + 1, RUN_LIMIT)
@@ -507,11 +522,11 @@
             self.runs[stream] = 0
 
         # A write in the decision cycle follows the decision, except that
-        # the bit this frame sets wins over its clear.
-        writes, self.decision_writes = self.decision_writes, []
+        # the bits this frame sets win over their clear.
         for address, value in writes:
             self._write_register(address, value)
         self.wake |= confirmed
+        self.wake_missed |= missed
 
         self.frame_count[stream] += 1
         self.counters["frames"] += 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 03:15:55.321976271 +0000
+++ b/model/test_model.py	2026-12-26 03:17:37.984327081 +0000
@@ -342,8 +342,8 @@
 def test_registers():
     chip = Chip()
     assert chip.read(km.CHIP_ID) == 0x4B
-    assert chip.read(km.REVISION) == 0x03
-    assert km.IDCODE_VALUE >> 28 == 0x3
+    assert chip.read(km.REVISION) == 0x04
+    assert km.IDCODE_VALUE == 0x44B57001
     for address in (km.CONTROL, km.STATUS, km.COMMIT, km.PENDING, km.OVERRUN, km.WAKE):
         assert chip.read(address) == 0
 
@@ -355,7 +355,7 @@
     assert chip.read(km.CLASS_THRESHOLD + 4 * 15 + 3) == 0
     chip.write(km.WAKE_HITS, 0xFF)
     assert chip.read(km.WAKE_HITS) == 0
-    for address in (0x0E, 0x0F, 0x28, 0x98, 0xFF, 0x010028, 0x028000, 0x050000):
+    for address in (0x0F, 0x28, 0x98, 0xFF, 0x010028, 0x028000, 0x050000):
         chip.write(address, 0x5A)
         assert chip.read(address) == 0
 
@@ -726,6 +726,114 @@
     play_rounds(chip, ["H", "-", "-", "-"], ["1", "0", "0", "0"])
 
 
+# ------------------------------------------------------------------
+# Missed wakes
+# ------------------------------------------------------------------
+
+class MissedWriteWinsChip(Chip):
+    """A write of 1 to WAKE_MISSED in the decision cycle wins over the new bit."""
+
+    def process_frame(self, stream):
+        writes = [(a, v) for a, v in self.decision_writes if a == km.WAKE_MISSED]
+        super().process_frame(stream)
+        for address, value in writes:
+            self._write_register(address, value)
+
+
+class MissedUnservedChip(Chip):
+    """A write of 1 to WAKE in the decision cycle does not count as service."""
+
+    def process_frame(self, stream):
+        waiting = self.wake
+        super().process_frame(stream)
+        if self.reports[-1].hits and waiting >> stream & 1 and self.runs[stream] > self.confirm[stream]:
+            self.wake_missed |= 1 << stream
+
+
+def test_missed_second_wake():
+    chip = confirm_chip()
+    play_rounds(chip, ["HHH", "HHH", "HMH", "H-H"], ["111", "CC1", "111", "C01"])
+    assert chip.read(km.WAKE_MISSED) == 0x05
+    chip.write(km.WAKE, 0x0F)
+    chip.write(km.WAKE_MISSED, 0x0F)
+    play_rounds(chip, ["HHH", "HHH", "HMH", "H-H"], ["CC1", "111", "C01", "111"])
+    assert chip.read(km.WAKE_MISSED) == 0x0A
+
+
+def test_missed_write_of_one_bit():
+    chip = confirm_chip()
+    play_rounds(chip, ["HH"] * 4, ["11"] * 4)
+    assert chip.read(km.WAKE_MISSED) == 0x0F
+    chip.write(km.WAKE_MISSED, 0x04)
+    assert chip.read(km.WAKE_MISSED) == 0x0B
+    chip.write(km.WAKE_MISSED, 0xF0)
+    assert chip.read(km.WAKE_MISSED) == 0x0B
+    chip.write(km.WAKE, 0x0F)
+    assert chip.read(km.WAKE_MISSED) == 0x0B
+    chip.write(km.WAKE_MISSED, 0x09)
+    assert chip.read(km.WAKE_MISSED) == 0x02
+    assert chip.read(km.WAKE) == 0
+
+
+def test_missed_at_n_four():
+    chip = confirm_chip()
+    chip.write(km.WAKE_CONFIRM, 0b00_11_11_11)
+    play_rounds(chip, ["MHHHHH----", "MHHHHH----", "MHHHHMHHHH", "MHMH--HH--"],
+                ["0000111111", "0000C11111", "0000111111", "0111111111"])
+    assert chip.read(km.WAKE_MISSED) == 0x0D
+
+
+def test_missed_kept_by_clear_and_memory_test():
+    chip = confirm_chip()
+    play_rounds(chip, ["HH", "HH", "H-", "--"], ["11", "11", "11", "00"])
+    assert chip.read(km.WAKE_MISSED) == 0x03
+    chip.write(km.CONTROL, km.CONTROL_RUN | km.CONTROL_CLEAR)
+    assert chip.read(km.WAKE_MISSED) == 0x03
+    chip.write(km.CONTROL, 0)
+    chip.write(km.COMMIT, 0x04)
+    chip.memory_test()
+    assert chip.read(km.WAKE_MISSED) == 0x03 and chip.read(km.PENDING) == 0
+    chip.reset()
+    assert chip.read(km.WAKE_MISSED) == 0
+
+
+def missed_at_the_decision(chip_class):
+    """WAKE and WAKE_MISSED after writes in the decision cycle of a second wake."""
+    chip = chip_class()
+    for cls, value in ((0, -(1 << 23)), (1, (1 << 23) - 1)):
+        for k in range(3):
+            chip.write(km.CLASS_THRESHOLD + 4 * cls + k, (value >> (8 * k)) & 0xFF)
+    chip.write(km.CONTROL, km.CONTROL_RUN)
+    for stream in range(STREAMS):
+        chip.write(km.WAKE_MASK + 2 * stream, MASK_HIT)
+    results = []
+    chip.write(km.COMMIT, 0x0F)
+    chip.write(km.COMMIT, 0x0F)
+    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
+    chip.write_at_decision(km.WAKE_MISSED, 0x0F)
+    chip.write(km.COMMIT, 0x01)
+    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
+    chip.write(km.WAKE_MISSED, 0x0F)
+    chip.write_at_decision(km.WAKE, 0x01)
+    chip.write(km.COMMIT, 0x01)
+    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
+    chip.write_at_decision(km.WAKE, 0x02)
+    chip.write(km.COMMIT, 0x01)
+    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
+    return results
+
+
+def test_missed_writes_at_the_decision():
+    # the new bit wins over its clear, the others clear; WAKE written with 1
+    # serves the earlier wake; a write of another stream's bit does not
+    assert missed_at_the_decision(Chip) == [(0x0F, 0x0F), (0x0F, 0x01), (0x0F, 0x00), (0x0D, 0x01)]
+
+
+def test_missed_check_fails_on_wrong_rules():
+    assert missed_at_the_decision(MissedWriteWinsChip) != missed_at_the_decision(Chip)
+    assert missed_at_the_decision(MissedUnservedChip) != missed_at_the_decision(Chip)
+
+
 def test_clear_keeps_accumulators():
     network = Network(707)
     chip = new_chip(Chip, network)
