diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -311,6 +311,35 @@
         placed(source.group(1500, 3, 2, 1, 4000), True, [(0, 0, RE, 4096)]) for _ in range(2)]
 
 
+def late_vector(source):
+    # Group mark against a late channel vector. Every element j of every snapshot is (100 j, 7), and
+    # the marked group's element 0 of snapshot 0 is (30000, 0), which SHIFT 1 clips. Full-scale channel
+    # vectors give layer 0 the exponent 9. The clean group differs only in that element.
+    n = source.n
+    channels = [source.vector(32767) for _ in range(2)]
+
+    def group(first):
+        data = [[(100 * j, 7) for j in range(n)] for _ in range(3)]
+        data[0][0] = first
+        return Descriptor(1500, 1, 3, 2), data, [list(vector) for vector in channels]
+
+    return [placed(group((30000, 0)), True), placed(group((0, 7)), False)]
+
+
+def descriptor_pair(source):
+    # Descriptors A and B of the first-beat edge tests, on the same data, so that an output beat
+    # tells which descriptor its group ran on
+    descriptor, data, channels = placed(source.group(1000, -1, 2, 2, 8000), False)
+    return [(descriptor, data, channels), placed((Descriptor(2000, 0, 2, 2), data, channels), False)]
+
+
+def descriptor_counts(source):
+    # Descriptors A and B of a COMMIT at a first beat, with unequal counts, so that a group that takes
+    # the other's counts ends its streams at the wrong beats
+    return [placed(source.group(1858, -1, 3, 1, 8000), False),
+            placed(source.group(2951, 0, 2, 2, 8000), False)]
+
+
 def array_range(source):
     return [
         placed(range_group(source, 0, 8), False, [(0, element, RE, -32768) for element in range(source.n)]),
@@ -388,6 +417,9 @@
     ("clip_events", 114, clip_events),
     ("array_range", 115, array_range),
     ("clip_stall", 116, clip_stall),
+    ("late_vector", 117, late_vector),
+    ("descriptor_pair", 118, descriptor_pair),
+    ("descriptor_counts", 119, descriptor_counts),
 ]
 
 
