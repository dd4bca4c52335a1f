--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import copy
+import itertools
 import math
 import os
 import sys
@@ -287,6 +288,158 @@
     assert skipped.run_frame(*following) != reference.run_frame(*following)
 
 
+# BLACK-LEVEL OFFSETS
+# workload: latency with offsets programmed
+# grid: channel order, the clamp and the estimator's keep rule
+# soft_resets: an offset written in mid-frame, both soft resets, read back
+# ring: read back of every offset bit, applied to its frames
+WORKLOAD_OFFSETS = [20, 12, 14, 26]
+CHANNEL_OFFSETS = [40, 64, 88, 112]  # FLAT samples of 40 and 64 meet two of them exactly
+DARK_OFFSETS = [1023, 296, 290, 1023]
+SOFT_OFFSETS = [33, 47, 59, 71]
+
+
+def offset_word(offsets):
+    return sum(offset << (10 * channel) for channel, offset in enumerate(offsets))
+
+
+def offset_list(word):
+    return [(word >> (10 * channel)) & 0x3FF for channel in range(4)]
+
+
+def swapped(word, first, second):
+    offsets = offset_list(word)
+    offsets[first], offsets[second] = offsets[second], offsets[first]
+    return offset_word(offsets)
+
+
+def channels_changed(output, other):
+    return {2 * (y % 2) + (x % 2) for y, row in enumerate(output) for x, value in enumerate(row) if value != other[y][x]}
+
+
+class ClampedPairsCounted(fm.FlambeauModel):
+    """Estimator that wrongly sums pairs whose offset took S to 0."""
+
+    def black_level_row(self, y, small):
+        if y == 0:
+            self.unclamped = {}
+        self.unclamped[y] = small
+        return super().black_level_row(y, small)
+
+    def accumulate_row(self, y, large, small):
+        super().accumulate_row(y, large, small)
+        config = self.active
+        cell_w = config["width"] // 16
+        b = min(y // (config["height"] // 8), 7)
+        for x, (level, sample) in enumerate(zip(large, small)):
+            if sample == 0 and self.unclamped[y][x] >= 1 and config["est_low"] <= level <= config["est_high"]:
+                entry = self.sums[4 * (16 * b + min(x // cell_w, 15)) + 2 * (y % 2) + (x % 2)]
+                entry[0] += level
+                entry[2] += 1
+
+    def estimate_grid(self):
+        # A knot whose pairs all had S taken to 0 divides by 0, which saturates
+        for entry in self.sums:
+            if entry[2] and not entry[1]:
+                entry[1] = 1
+        return super().estimate_grid()
+
+
+# Each check runs the model with one black-level rule broken and asserts that
+# the run's expected pixels then change, so the run can fail on that fault.
+
+def check_channel_order(model, now, following):
+    """Every offset shows in its own channel, directly and through the next grid."""
+    reference = copy.deepcopy(model)
+    output = reference.run_frame(*now)
+    after = copy.deepcopy(reference).run_frame(*following)
+    inactive = reference.grid_bank ^ 1
+    word = model.pending["black_level_offset"]
+    for first, second in itertools.combinations(range(4), 2):
+        broken = copy.deepcopy(model)
+        broken.pending = dict(model.pending, black_level_offset=swapped(word, first, second))
+        assert {first, second} <= channels_changed(output, broken.run_frame(*now))
+        knots = zip(reference.grids[inactive], broken.grids[inactive])
+        assert {c for new, old in knots for c in range(4) if new[c] != old[c]} == {first, second}
+
+        # The grid from the swapped sums alone changes the next frame
+        estimated = copy.deepcopy(reference)
+        estimated.grids = copy.deepcopy(broken.grids)
+        assert estimated.run_frame(*following) != after
+
+
+def check_clamp(model, now, following):
+    """Samples below, at and one above their offset, and clamped pairs left out of the sums."""
+    offsets = offset_list(model.pending["black_level_offset"])
+    small = now[1]
+    margins = [[] for _ in range(4)]
+    for y, row in enumerate(small):
+        for x, value in enumerate(row):
+            channel = 2 * (y % 2) + (x % 2)
+            margins[channel].append(value - offsets[channel])
+    assert all(min(margin) < 0 for margin in margins)
+    assert any(0 in margin for margin in margins)
+    assert any(1 in margin for margin in margins)
+    reference = copy.deepcopy(model)
+    reference.run_frame(*now)
+    broken = copy.deepcopy(model)
+    broken.__class__ = ClampedPairsCounted
+    broken.run_frame(*now)
+    assert broken.run_frame(*following) != reference.run_frame(*following)
+
+
+def knot_counts(model, now):
+    """Valid pairs of every knot and channel in a frame."""
+    probe = copy.deepcopy(model)
+    captured = []
+    end_frame = probe.end_frame
+
+    def capture(complete):
+        captured.append(copy.deepcopy(probe.sums))
+        end_frame(complete)
+
+    probe.end_frame = capture
+    probe.run_frame(*now)
+    sums = captured[0]
+    counts = []
+    for j in range(fm.KNOTS_Y):
+        for i in range(fm.KNOTS_X):
+            for channel in range(4):
+                cells = [(a, b) for a in (i - 1, i) for b in (j - 1, j) if 0 <= a < 16 and 0 <= b < 8]
+                counts.append(sum(sums[4 * (16 * b + a) + channel][2] for a, b in cells))
+    return counts
+
+
+def check_keep_rule(model, now, following, next_fields):
+    """Knots with too few valid pairs keep their ratio, and the next frame shows it."""
+    minimum = max(model.pending["est_min_count"], 1)
+    counts = knot_counts(model, now)
+    assert 0 in counts and any(0 < count < minimum for count in counts) and max(counts) >= minimum
+    reference = copy.deepcopy(model)
+    reference.run_frame(*now)
+    assert len({ratio for knot in reference.grids[reference.grid_bank] for ratio in knot}) > 1
+    reference.pending = dict(next_fields)
+    broken = copy.deepcopy(model)
+    broken.pending = dict(model.pending, est_min_count=1)
+    broken.run_frame(*now)
+    broken.pending = dict(next_fields)
+    assert broken.run_frame(*following) != reference.run_frame(*following)
+
+
+def check_offset_timing(model, now, following, fields):
+    """Offsets loaded in mid-frame would change the rest of it, and change the next frame from its first pixel."""
+    early = copy.deepcopy(model)
+    early.pending = dict(fields)
+    current = copy.deepcopy(model).run_frame(*now)
+    changed = early.run_frame(*now)
+    assert any(current[y] != changed[y] for y in range(20, len(current)))
+    reference = copy.deepcopy(model)
+    reference.run_frame(*now)
+    late = copy.deepcopy(reference).run_frame(*following)
+    reference.pending = dict(fields)
+    assert reference.run_frame(*following)[0][0] != late[0][0]
+
+
 # CASE
 
 class Case:
@@ -316,9 +469,7 @@
         self.snapshot_irq = 0
         self.snapshot_unknown = 0
         self.snapshot_offsets = 0
-        self.snapshot_offsets_known = True
         self.unsure = 0
-        self.offsets_unsure = False
         self.measured_period = 1650
 
     def step(self, op, argument=0):
@@ -328,9 +479,7 @@
 
     def capture(self):
         value = fm.status_capture(self.holding, self.snapshot_irq, self.snapshot_offsets)
-        mask = HOLDING_MASK | ((~self.snapshot_unknown & 0xFF) << 472)
-        if self.snapshot_offsets_known:
-            mask |= OFFSET_MASK
+        mask = HOLDING_MASK | ((~self.snapshot_unknown & 0xFF) << 472) | OFFSET_MASK
         return value, mask
 
     def handshake(self, fields, racing=0):
@@ -344,7 +493,6 @@
         self.snapshot_irq = after
         self.snapshot_unknown = (before ^ after) | unsure | racing
         self.snapshot_offsets = loaded
-        self.snapshot_offsets_known = not self.offsets_unsure
 
     def irq_expectation(self):
         mask = self.model.irq_mask
@@ -425,7 +573,6 @@
     def core_reset(self):
         self.model.core_reset()
         self.unsure |= UNSURE_AFTER_CORE_RESET
-        self.offsets_unsure = True
 
     def soft_ring(self, fields, acknowledged=True):
         """Access that asserts soft resets; a core reset cuts its own handshake."""
@@ -467,6 +614,11 @@
             small.append(row_small)
         return large, small
 
+    def frame_rows(self, scene, seed, lines=None):
+        fields = self.model.pending
+        driven = fields["height"] if lines is None else lines
+        return self.rows(scene, seed, fields["width"], fields["height"], driven, None)
+
     def start_effects(self):
         m = self.model
         m.active = dict(m.pending)
@@ -589,7 +741,6 @@
                     self.snapshot_irq = mid_irq
                     self.snapshot_unknown = self.unsure
                     self.snapshot_offsets = mid_offsets
-                    self.snapshot_offsets_known = True
                     grid_build = m.default_pending
                     output = self.run(large, small, driven, anomaly)
                     m.pending = programmed
@@ -614,7 +765,6 @@
                 else:
                     grid_build = m.default_pending
                     output = self.run(large, small, driven, anomaly)
-                self.offsets_unsure = False
                 output_rows = received
                 complete = received == height and anomaly is None
                 curve_build = complete
@@ -751,7 +901,6 @@
         self.snapshot_irq = m.irq_pending
         self.snapshot_unknown = (causes ^ m.irq_pending) | unsure | (1 << fm.IRQ_GRID_SWAP)
         self.snapshot_offsets = before["black_level_offset"]
-        self.snapshot_offsets_known = not self.offsets_unsure
         loaded = copy.deepcopy(m)
         m.pending = before
         output = m.run_frame(large, small, lines=driven)
@@ -762,7 +911,6 @@
 
         # The grid swap cause of this frame start races the clear of the load
         self.unsure = (unsure & ~fields["irq_clear"] & 0xFF) | (1 << fm.IRQ_GRID_SWAP)
-        self.offsets_unsure = False
         return output, alternative
 
     def run(self, large, small, driven, anomaly):
@@ -827,7 +975,7 @@
 
 def workload():
     case = Case("workload")
-    base = config(1280, 32, irq_mask=0x7C)
+    base = config(1280, 32, irq_mask=0x7C, black_level_offset=offset_word(WORKLOAD_OFFSETS))
     case.ring(base, first=True)
     for seed in (1, 2, 3):
         # Cause curves_done cleared in blanking, so that irq times each build
@@ -953,8 +1101,14 @@
 
 def grid():
     case = Case("grid")
-    base = config(128, 48, irq_mask=0x02)
+    base = config(128, 48, irq_mask=0x02, black_level_offset=offset_word(CHANNEL_OFFSETS))
     case.ring(base, first=True)
+
+    # Channel order and clamp, seen in frame 1 and in the grid that frame 2 uses
+    now = case.frame_rows(1, 1)
+    following = case.frame_rows(1, 2)
+    check_channel_order(case.model, now, following)
+    check_clamp(case.model, now, following)
     case.frame(1, 1, 144)
     case.frame(1, 2, 144)
     changed = dict(base, est_min_count=1, default_ratio=3000)
@@ -970,6 +1124,17 @@
     case.frame(1, 6, 144)
     case.frame(1, 7, 144)
 
+    # Dark frame: the offsets leave most knots too few valid pairs
+    estimating = dict(held, est_enable=1)
+    case.ring(estimating)
+    case.frame(1, 8, 144)
+    dark = dict(estimating, est_min_count=4, black_level_offset=offset_word(DARK_OFFSETS))
+    case.ring(dark)
+    check_keep_rule(case.model, case.frame_rows(1, 9), case.frame_rows(1, 10), estimating)
+    case.frame(1, 9, 144)
+    case.ring(estimating)
+    case.frame(1, 10, 144)
+
     # A default loaded while a default build runs waits for the next frame end
     building = dict(held, default_ratio=3500)
     case.ring(building)
@@ -1267,7 +1432,15 @@
     case = Case("soft_resets")
     base = config(128, 32)
     case.ring(base, first=True)
+
+    # Offsets written in mid-frame, applied from the first pixel of the next
+    loaded = dict(base, black_level_offset=offset_word(SOFT_OFFSETS))
+    check_offset_timing(case.model, case.frame_rows(0, 1), case.frame_rows(0, 18), loaded)
+    case.ring_fork(loaded)
     case.frame(0, 1, 144)
+    case.ring_join()
+    case.frame(0, 18, 144)
+    base = loaded
 
     # Each soft reset alone and both together in mid-traffic
     for seed, bits, row, pixel in ((2, (1, 0), 9, 20), (4, (0, 1), 9, 70), (6, (1, 1), 11, 100)):
