diff -ruN a/model/jfr_model.py b/model/jfr_model.py
--- a/model/jfr_model.py
+++ b/model/jfr_model.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import bisect
 import os
 import re
 import zlib
@@ -66,6 +67,11 @@
 DEFAULT_SEED_THRESHOLD = 0x20
 DEFAULT_LATENCY = 40
 
+# status reads, in core_clk edges; edge n ends port cycle n, and a clear
+# starting its run at port cycle C executes at edge C - 1
+STATUS_LAG = 6
+CLEAR_READ_DELAY = 4
+
 
 def frame_index(eta, phi):
     return FRAME_COLS * eta + phi
@@ -384,7 +390,7 @@
     dropped_count: int = 0
 
 
-def accept_rules(accept_times, latency=DEFAULT_LATENCY, finish_times=(), first_event=0, cycles=False):
+def accept_rules(accept_times, latency=DEFAULT_LATENCY, finish_times=(), first_event=0, cycles=False, clears=()):
     # accept_times: slot of each pulse, None while slots are not running;
     # latency: one setting or one per pulse;
     # finish_times: when the trailer of the k-th stored fragment was
@@ -392,15 +398,32 @@
     # In slots, a fragment finishing in the accept's own slot still counts as
     # occupying; with cycles=True the times are core cycles from the start of
     # slot 0 and a trailer transferred in the accept's cycle frees its slot.
+    # clears: port cycle C of each counter clear, in the same cycles. A clear
+    # restarts the event numbers, the header's drop count and the returned
+    # count of dropped pulses, and changes no outcome.
+    boundaries = sorted(clears)
+    if boundaries and not cycles:
+        raise ValueError("clears are port cycles, so the accept times must be cycles too")
     results = []
     stored_count = 0
     previous_slot = None
     previous_end = None
     pending_drops = 0
     total_drops = 0
+    run = 0
+    run_start = 0
     for index, time in enumerate(accept_times):
         setting = latency[index] if isinstance(latency, (list, tuple)) else latency
-        event = (first_event + index) & ((1 << EVENT_BITS) - 1)
+        if boundaries:
+            if time is None:
+                raise ValueError("pulse %d has no cycle to place it against the clears" % index)
+            pulse_run = run_of(time, boundaries)
+            if pulse_run != run:
+                run = pulse_run
+                run_start = index
+                pending_drops = 0
+                total_drops = 0
+        event = ((first_event if run == 0 else 0) + index - run_start) & ((1 << EVENT_BITS) - 1)
         slot = None if time is None else (time // WORDS_PER_BC if cycles else time)
         named = None if slot is None else slot - setting
         record = Accept(event=event, slot=slot, named=named, stored=False)
@@ -437,9 +460,39 @@
             pending_drops += 1
             total_drops += 1
         results.append(record)
+    if boundaries and run != len(boundaries):
+        total_drops = 0
     return results, total_drops & ((1 << DROPPED_ACCEPTS_BITS) - 1)
 
 
+# counter clear
+
+def run_of(cycle, clears):
+    # 0 before the first clear, k from the k-th clear's port cycle C on
+    return bisect.bisect_right(sorted(clears), cycle)
+
+
+def status_count(event_cycles, read_edge, clears=(), bits=32):
+    # least and most that a status read executing at read_edge may return for
+    # a count of events at the given port cycles. A read returns the new run
+    # from the second axi_clk edge after the clear's execution edge. Within
+    # its run it has every event that ends STATUS_LAG edges before it, and
+    # none that ends at its own edge or later.
+    boundaries = sorted(clears)
+    first = None
+    last = read_edge - 1
+    for start in boundaries:
+        if start - 1 + CLEAR_READ_DELAY <= read_edge:
+            first = start
+        else:
+            last = min(last, start - 1)
+            break
+    counted = [c for c in event_cycles if (first is None or c >= first) and c <= last]
+    least = sum(1 for c in counted if c <= read_edge - STATUS_LAG)
+    mask = (1 << bits) - 1
+    return least & mask, len(counted) & mask
+
+
 def stored_fragments(slots, records, threshold=DEFAULT_SEED_THRESHOLD, pileup=False, slice_id=0,
                      suppress=False, row_thresholds=(0,) * ETA_ROWS, bc_ids=None):
     # slots: frame of slot k (None if not received), slot 0 being the first
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -315,6 +315,75 @@
         self.assertEqual(second["jets"], model.find_jets(slots[42], 20))
 
 
+class CounterClear(unittest.TestCase):
+    def test_example_of_the_specification(self):
+        # stored in C - 2, dropped in C - 1 and C, stored in C + 64
+        boundary = 400
+        times = [boundary - 2, boundary - 1, boundary, boundary + 64]
+        records, drops = model.accept_rules(times, 40, cycles=True, first_event=7, clears=[boundary])
+        self.assertEqual([r.reason for r in records], [None, "spacing", "spacing", None])
+        self.assertEqual([r.event for r in records], [7, 8, 0, 1])
+        self.assertEqual((records[3].dropped_flag, records[3].dropped_count), (True, 1))
+        self.assertEqual(drops, 1)
+
+    def test_outcomes_do_not_change(self):
+        times = [40 + 7 * k for k in range(40)]
+        plain, _ = model.accept_rules(times, 40, cycles=True)
+        cleared, _ = model.accept_rules(times, 40, cycles=True, clears=[100, 101, 150, 230])
+        self.assertEqual([(r.reason, r.copy_start) for r in plain], [(r.reason, r.copy_start) for r in cleared])
+
+    def test_header_counts_by_run(self):
+        # old drops stay with the old run, new drops go to the first stored event
+        times = [100, 101, 102, 200, 201, 202, 300]
+        records, drops = model.accept_rules(times, 40, cycles=True, clears=[150])
+        self.assertEqual([r.stored for r in records], [True, False, False, True, False, False, True])
+        self.assertEqual([r.event for r in records], [0, 1, 2, 0, 1, 2, 3])
+        self.assertEqual((records[3].dropped_flag, records[3].dropped_count), (False, 0))
+        self.assertEqual(records[6].dropped_count, 2)
+        self.assertEqual(drops, 2)
+        records, drops = model.accept_rules(times, 40, cycles=True, clears=[201])
+        self.assertEqual([r.event for r in records], [0, 1, 2, 3, 0, 1, 2])
+        self.assertEqual((records[6].dropped_flag, records[6].dropped_count), (True, 2))
+        records, _ = model.accept_rules(times + [301], 40, cycles=True, clears=[301])
+        self.assertEqual((records[7].event, records[7].reason), (0, "spacing"))
+        _, drops = model.accept_rules(times, 40, cycles=True, clears=[400])
+        self.assertEqual(drops, 0)
+
+    def test_back_to_back(self):
+        # events between two boundaries leave the counts at the second
+        times = [100, 103, 104, 105, 106, 107]
+        records, drops = model.accept_rules(times, 40, cycles=True, clears=[104, 106])
+        self.assertEqual([r.event for r in records], [0, 1, 0, 1, 0, 1])
+        self.assertEqual(drops, 2)
+
+    def test_needs_cycles(self):
+        with self.assertRaises(ValueError):
+            model.accept_rules([10, 20], 40, clears=[50])
+        with self.assertRaises(ValueError):
+            model.accept_rules([None, 20], 40, cycles=True, clears=[50])
+
+    def test_reads_near_the_clear(self):
+        boundary = 101
+        execution = boundary - 1
+        events = [60, 90, 96, 99, 100, 101, 102, 106]
+        self.assertEqual(model.status_count(events, execution, [boundary]), (2, 4))
+        self.assertEqual(model.status_count(events, execution + 2, [boundary]), (3, 5))
+        self.assertEqual(model.status_count(events, execution + 4, [boundary]), (0, 2))
+        self.assertEqual(model.status_count(events, execution + 8, [boundary]), (2, 3))
+        self.assertEqual(model.status_count(events, execution + 20, [boundary]), (3, 3))
+        self.assertEqual(model.status_count(events, execution + 20, [boundary, boundary + 2]), (1, 1))
+        self.assertEqual(model.status_count(events, execution + 4, [boundary, boundary + 2]), (0, 2))
+        self.assertEqual(model.status_count(events, execution + 20), (8, 8))
+        self.assertEqual(model.status_count([5] * 70000, 20, bits=16), (70000 & 0xFFFF, 70000 & 0xFFFF))
+
+    def test_dropped_bcs(self):
+        # the event of a dropped BC is its phase-3 port cycle
+        phase_three = [4 * k + 3 for k in (10, 11, 25, 26, 27)]
+        self.assertEqual(model.status_count(phase_three, 200, [104]), (2, 2))
+        self.assertEqual(model.status_count(phase_three, 200, [107]), (2, 2))
+        self.assertEqual(model.status_count(phase_three, 200, [108]), (1, 1))
+
+
 class Cases(unittest.TestCase):
     @classmethod
     def setUpClass(cls):
