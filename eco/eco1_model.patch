diff --git a/model/gen_cases.py b/model/gen_cases.py
index abb7fd1..4a58855 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,8 +9,8 @@ import random
 import re
 
 from qrd_model import (KIND_ROW, Descriptor, DownVector, QrdModel, TileArray, align_weights,
-                       back_accumulate, boundary_cell, channel_beats, input_stage, loading_rows,
-                       normalize, reciprocal_multiply, snapshot_beats)
+                       back_accumulate, boundary_cell, channel_beats, group_clips, input_stage,
+                       loading_rows, normalize, reciprocal_multiply, snapshot_beats)
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 
@@ -217,6 +217,107 @@ def tie_group(source, n):
     return descriptor, data, channels
 
 
+# Input saturation groups
+# Each group is a random group with single components set by hand, so that exactly the intended
+# components clip in the input stage, or sit at the edge of the range without clipping.
+
+def placed(group, marked, snapshot_values=(), channel_values=()):
+    """The group with (vector, element, part, value) components replaced, checked against the
+    intended input saturation mark."""
+    descriptor, data, channels = group
+    for vectors, values in ((data, snapshot_values), (channels, channel_values)):
+        for vector, element, part, value in values:
+            sample = list(vectors[vector][element])
+            sample[part] = value
+            vectors[vector][element] = tuple(sample)
+    if group_clips(data, descriptor.shift) != marked:
+        raise SystemExit(f"group {descriptor} is {'not ' if marked else ''}marked")
+    return descriptor, data, channels
+
+
+def range_group(source, shift, snapshots):
+    # Full-scale samples after the shift drive the column energy far above 1, so R saturates.
+    group = source.group(1000, shift, snapshots, 2, 32767 >> max(shift, 0), channel_extreme=0.2)
+    array = array_after_rows(group[0], group[1], source.n)
+    if max(tile.r_kk for tile in array.tiles) != 32767:
+        raise SystemExit("R does not reach full scale")
+    return group
+
+
+RE = 0
+IM = 1
+
+
+def clip_shift(source):
+    return [
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 0, RE, 4096)]),
+        placed(source.group(1500, 3, 2, 1, 4000), False,
+               [(0, 1, RE, 4095), (0, 2, RE, -4096), (1, 3, IM, -4095), (1, 11, IM, 4095)],
+               [(0, 0, IM, -32768), (0, 5, RE, -32768)]),
+        source.group(1500, 3, 2, 1, 4000),
+        placed(source.group(1500, 14, 2, 1, 1), True, [(1, 7, RE, -3)]),
+        placed(source.group(1500, 1, 2, 1, 16383), False, [(0, 6, RE, -16384), (1, 10, IM, -16383)],
+               [(0, 3, IM, -32768)]),
+        # One component of one lane clips alone, high and low in each of the four lanes (an even element
+        # is a beat's first sample, an odd one its second). The imaginary values miss -32768 after the
+        # shift, so that the shift's saturation alone marks the group, not the negation.
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(1, 2, IM, 4097)]),
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 8, IM, -4100)]),
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(1, 9, IM, 4100)]),
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 5, IM, -4097)]),
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 7, RE, 4100)]),
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(1, 4, RE, -4097)]),
+    ]
+
+
+def clip_negate(source):
+    return [
+        placed(source.group(3000, 0, 2, 1, 20000), True, [(1, 4, IM, -32768)]),
+        placed(source.group(3000, 0, 2, 1, 20000), False,
+               [(0, element, RE, -32768) for element in range(source.n)] + [(1, 8, IM, -32767)],
+               [(0, 2, IM, -32768)]),
+        placed(source.group(3000, 1, 2, 1, 8000), True, [(0, 9, IM, -16384)]),
+        placed(source.group(3000, 1, 2, 1, 8000), False, [(0, 9, RE, -16384), (1, 3, IM, -16383)]),
+        placed(source.group(3000, -1, 2, 1, 20000), False,
+               [(snapshot, element, part, -32768) for snapshot in range(2) for element in (0, 5, 11)
+                for part in (RE, IM)]),
+    ]
+
+
+def clip_repeat(source):
+    # One descriptor for every group, supplied by CTRL.REPEAT. Groups 1 and 2 clip on their first
+    # beat, while groups 0 and 1 are still in the array or being sent.
+    return [
+        source.group(2000, 2, 4, 2, 8000),
+        placed(source.group(2000, 2, 4, 2, 8000), True, [(0, 1, RE, -8193)]),
+        placed(source.group(2000, 2, 4, 2, 8000), True, [(0, 0, IM, 8192)]),
+        source.group(2000, 2, 4, 2, 8000),
+        source.group(2000, 2, 4, 2, 8000),
+    ]
+
+
+def clip_events(source):
+    return [
+        placed(source.group(2500, 2, 3, 1, 6000), True, [(2, 11, IM, 8192)]),
+        source.group(2500, 2, 3, 1, 6000),
+        placed(source.group(2500, 2, 12, 1, 6000), True, [(0, 0, RE, -8193)]),
+    ]
+
+
+def clip_stall(source):
+    # Four small groups back to back. Groups 2 and 3 clip on their first beat; group 3 takes the half
+    # of group 1, which is clean, and group 2 releases the other half while group 1 waits.
+    return [source.group(1500, 3, 2, 1, 4000) for _ in range(2)] + [
+        placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 0, RE, 4096)]) for _ in range(2)]
+
+
+def array_range(source):
+    return [
+        placed(range_group(source, 0, 8), False, [(0, element, RE, -32768) for element in range(source.n)]),
+        range_group(source, 1, 8),
+    ]
+
+
 # Cases
 
 def workload(source):
@@ -281,6 +382,12 @@ CASES = [
     ("resets", 108, resets),
     ("pressure", 109, pressure),
     ("registers", 110, registers),
+    ("clip_shift", 111, clip_shift),
+    ("clip_negate", 112, clip_negate),
+    ("clip_repeat", 113, clip_repeat),
+    ("clip_events", 114, clip_events),
+    ("array_range", 115, array_range),
+    ("clip_stall", 116, clip_stall),
 ]
 
 
diff --git a/model/qrd_model.py b/model/qrd_model.py
index 874154c..8986ea3 100644
--- a/model/qrd_model.py
+++ b/model/qrd_model.py
@@ -67,6 +67,18 @@ def input_stage(sample, shift):
     return (re, sat16(-im))
 
 
+def input_clips(sample, shift):
+    """True when the input stage saturates a component of the sample, in the left shift or in the
+    conjugation of an imaginary part of -32768."""
+    re = rne(sample[0], -shift)
+    im = rne(sample[1], -shift)
+    return not fits16(re) or not fits16(im) or im == INT16_MIN
+
+
+def group_clips(snapshots, shift):
+    return any(input_clips(sample, shift) for snapshot in snapshots for sample in snapshot)
+
+
 # Boundary cell and rotator
 
 Boundary = namedtuple("Boundary", "r_kk c s_re s_im m_r f")
@@ -167,10 +179,11 @@ def unpack_beats(beats):
     return elements
 
 
-def header_word(exponent, layer, factor, sequence, snapshots, layers):
+def header_word(exponent, layer, factor, sequence, snapshots, layers, saturated=False):
     return ((exponent & 0x1F)
             | ((layer & 0x7) << 8)
             | ((1 if factor else 0) << 16)
+            | ((1 if saturated else 0) << 17)
             | ((sequence & 0xFF) << 24)
             | ((snapshots & 0xFF) << 32)
             | ((layers & 0xF) << 40))
@@ -341,16 +354,17 @@ def check_group(descriptor, snapshots, channels, n):
 
 GroupResult = namedtuple(
     "GroupResult",
-    "factor weights aligned beats tile0_in chain_down_out chain_up_out trace")
+    "factor weights aligned beats tile0_in chain_down_out chain_up_out trace saturated")
 
 
-def output_beats(descriptor, sequence, aligned, factor, n):
+def output_beats(descriptor, sequence, aligned, factor, n, saturated=False):
     beats = []
     for layer, (exponent, elements) in enumerate(aligned):
-        header = header_word(exponent, layer, False, sequence, descriptor.snapshots, descriptor.layers)
+        header = header_word(exponent, layer, False, sequence, descriptor.snapshots, descriptor.layers,
+                             saturated)
         beats.append(Beat(0, 1, header))
         beats += [Beat(0, 0, data) for data in pack_beats(elements)]
-    header = header_word(0, 0, True, sequence, descriptor.snapshots, descriptor.layers)
+    header = header_word(0, 0, True, sequence, descriptor.snapshots, descriptor.layers, saturated)
     beats.append(Beat(0, 1, header))
     for row in factor:
         beats += [Beat(0, 0, data) for data in pack_beats(row)]
@@ -385,9 +399,10 @@ class QrdModel:
             weights[vector.layer] = list(reversed(vector.elements))
         aligned = [align_weights(w) for w in weights]
 
-        beats = output_beats(descriptor, self.sequence, aligned, factor, n)
+        saturated = group_clips(snapshots, descriptor.shift)
+        beats = output_beats(descriptor, self.sequence, aligned, factor, n, saturated)
         self.sequence = (self.sequence + 1) % 256
-        return GroupResult(factor, weights, aligned, beats, vectors, down_out, up_out, trace)
+        return GroupResult(factor, weights, aligned, beats, vectors, down_out, up_out, trace, saturated)
 
 
 def snapshot_beats(snapshots):
@@ -519,6 +534,16 @@ def self_test():
     expect("input right", input_stage((3, -3), -1), (2, 2))
     expect("input conj min", input_stage((0, -32768), 0), (0, 32767))
 
+    # input saturation mark: left shift out of range, or an imaginary part shifted to -32768
+    for sample, shift, want in [
+            ((32767, 32767), 0, False), ((-32768, 0), 0, False), ((0, -32768), 0, True),
+            ((0, -32768), -1, False), ((-32768, -32768), -15, False),
+            ((16383, -16383), 1, False), ((16384, 0), 1, True), ((0, 16384), 1, True),
+            ((-16384, 0), 1, False), ((0, -16384), 1, True), ((-16385, 0), 1, True),
+            ((1, 0), 15, True), ((-1, 0), 15, False), ((0, -1), 15, True), ((0, 0), 15, False)]:
+        expect(f"input_clips({sample}, {shift})", input_clips(sample, shift), want)
+    expect("header saturated", header_word(3, 2, False, 5, 8, 2, True), 0x0208_0502_0203)
+
     # seed table ends
     expect("seed 64", SEED_TABLE[64], 65281)
     expect("seed 255", SEED_TABLE[255], 32800)
