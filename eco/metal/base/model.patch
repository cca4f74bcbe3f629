diff -ruN a/model/jfr_model.py b/model/jfr_model.py
--- a/model/jfr_model.py
+++ b/model/jfr_model.py
@@ -63,6 +63,7 @@
 HEADER_MARK = 0xA5
 TRAILER_MARK = 0x5A
 DROPPED_ACCEPTS_BITS = 32
+DROPPED_BCS_BITS = 16
 
 DEFAULT_SEED_THRESHOLD = 0x20
 DEFAULT_LATENCY = 40
@@ -472,12 +473,13 @@
     return bisect.bisect_right(sorted(clears), cycle)
 
 
-def status_count(event_cycles, read_edge, clears=(), bits=32):
+def status_count(event_cycles, read_edge, clears=(), bits=32, saturate=False):
     # least and most that a status read executing at read_edge may return for
     # a count of events at the given port cycles. A read returns the new run
     # from the second axi_clk edge after the clear's execution edge. Within
     # its run it has every event that ends STATUS_LAG edges before it, and
-    # none that ends at its own edge or later.
+    # none that ends at its own edge or later. A saturating count holds its
+    # largest value, where the others wrap.
     boundaries = sorted(clears)
     first = None
     last = read_edge - 1
@@ -490,9 +492,16 @@
     counted = [c for c in event_cycles if (first is None or c >= first) and c <= last]
     least = sum(1 for c in counted if c <= read_edge - STATUS_LAG)
     mask = (1 << bits) - 1
+    if saturate:
+        return min(least, mask), min(len(counted), mask)
     return least & mask, len(counted) & mask
 
 
+def dropped_bcs(event_cycles, read_edge, clears=()):
+    # DROPPED_BCS saturates at 0xFFFF from release 1.3 on
+    return status_count(event_cycles, read_edge, clears, bits=DROPPED_BCS_BITS, saturate=True)
+
+
 def stored_fragments(slots, records, threshold=DEFAULT_SEED_THRESHOLD, pileup=False, slice_id=0,
                      suppress=False, row_thresholds=(0,) * ETA_ROWS, bc_ids=None):
     # slots: frame of slot k (None if not received), slot 0 being the first
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -383,6 +383,25 @@
         self.assertEqual(model.status_count(phase_three, 200, [107]), (2, 2))
         self.assertEqual(model.status_count(phase_three, 200, [108]), (1, 1))
 
+    def test_dropped_bcs_saturate(self):
+        # every slot dropped: phase-3 port cycles 3, 7, 11, ...
+        full = 0xFFFF
+        phase_three = [4 * k + 3 for k in range(full + 10)]
+        end = phase_three[-1] + 20
+        self.assertEqual(model.dropped_bcs(phase_three[:full - 1], end), (full - 1, full - 1))
+        self.assertEqual(model.dropped_bcs(phase_three[:full], end), (full, full))
+        self.assertEqual(model.dropped_bcs(phase_three, end), (full, full))
+        self.assertEqual(model.status_count(phase_three, end, bits=16), (9, 9))
+        # a clear whose port cycle C is each phase of the last dropped slot
+        last = phase_three[-1]
+        for phase in range(4):
+            self.assertEqual(model.dropped_bcs(phase_three, end, [last - 3 + phase]), (1, 1))
+        self.assertEqual(model.dropped_bcs(phase_three, end, [last + 1]), (0, 0))
+        # reads at the execution edge and the next axi_clk edge still see the old run
+        boundary = last
+        self.assertEqual(model.dropped_bcs(phase_three, boundary - 1, [boundary]), (full, full))
+        self.assertEqual(model.dropped_bcs(phase_three, boundary + 1, [boundary]), (full, full))
+
 
 class Cases(unittest.TestCase):
     @classmethod
