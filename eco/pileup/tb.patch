diff -ruN a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -23,6 +23,7 @@
     "+test=resets",
     "+test=registers",
     "+test=review_cases",
-    "+test=random +seed=2"
+    "+test=random +seed=2",
+    "+test=pileup"
   ]
 }
diff -ruN a/tb/jfr_slice_tb.sv b/tb/jfr_slice_tb.sv
--- a/tb/jfr_slice_tb.sv
+++ b/tb/jfr_slice_tb.sv
@@ -126,7 +126,7 @@
   int errors = 0;
   int notes = 0;
   longint watchdog_cycles = 200000;
-  bit pileup_revision = 0;
+  bit pileup_revision = 1;
   bit verbose = 0;
   bit reset_checks = 0;
 
@@ -295,6 +295,7 @@
   int event_interval_count = 0;
   longint previous_end_cycle = -1;
   int suppressed_fragments = 0;
+  int pileup_fragments = 0;
   longint last_checked_accept_cycle = -1;
   int missing_fragments = 0;
   int flagged_fragments = 0;
@@ -444,6 +445,7 @@
     item = expected.pop_front();
     last_checked_accept_cycle = item.accept_cycle;
     if (header[11]) suppressed_fragments++;
+    if (header[10]) pileup_fragments++;
     if (header[8]) missing_fragments++;
     if (header[9]) flagged_fragments++;
 
@@ -457,27 +459,39 @@
         logic [BC_ID_BITS-1:0] bc_id;
         jets_t jets = '0;
         bit jets_valid = 0;
+        int enable_first;
+        int enable_last;
         for (int t = 0; t < 3; t++) begin
           int slot = named - 1 + t;
           received[t] = slot_received.exists(slot) ? slot_received[slot] : 0;
           slices[t] = received[t] ? core_of(slot_frame[slot]) : '0;
         end
+        bc_id = slot_bc.exists(named) ? slot_bc[named] : '0;
+
+        // the pile-up bit is the enable that applied to slot N, not the one
+        // in force at the header
+        enable_first = k;
+        enable_last = k;
         if (received[1]) begin
-          jets_valid = 1;
-          if (slot_jets.exists(named)) begin
-            jets = slot_jets[named];
-          end else begin
-            jets = find_jets(slot_frame[named], int'(cfg[k].seed), pileup_revision && cfg[k].control[1],
-                             slot_frame.exists(named - 1) ? slot_frame[named - 1] : '0,
-                             slot_received.exists(named - 1) ? slot_received[named - 1] : 0);
+          cfg_window(slot_end[named] - 3, slot_end[named] + 3, enable_first, enable_last);
+        end
+        for (int j = enable_first; j <= enable_last && !matched; j++) begin
+          bit pileup = pileup_revision && cfg[j].control[1];
+          if (received[1]) begin
+            jets_valid = 1;
+            if (slot_jets.exists(named)) begin
+              jets = slot_jets[named];
+            end else begin
+              jets = find_jets(slot_frame[named], int'(cfg[k].seed), pileup,
+                               slot_frame.exists(named - 1) ? slot_frame[named - 1] : '0,
+                               slot_received.exists(named - 1) ? slot_received[named - 1] : 0);
+            end
           end
+          build_fragment(cfg[k].slice, EVENT_BITS'(item.event_number), bc_id, slices, received, jets, jets_valid,
+                         cfg[k].control[0], cfg[k].thresholds, jets_valid && pileup, item.dropped, reference);
+          if (reference == fragment_words) matched = 1;
+          if (l == latency_first && k == first && j == enable_first) best = reference;
         end
-        bc_id = slot_bc.exists(named) ? slot_bc[named] : '0;
-        build_fragment(cfg[k].slice, EVENT_BITS'(item.event_number), bc_id, slices, received, jets, jets_valid,
-                       cfg[k].control[0], cfg[k].thresholds, pileup_revision && cfg[k].control[1], item.dropped,
-                       reference);
-        if (reference == fragment_words) matched = 1;
-        if (l == latency_first && k == first) best = reference;
       end
     end
     fragments_checked++;
@@ -555,7 +569,7 @@
       end
       if (received) begin
         received_count++;
-        jet_queue.push_back('{slot_now, cycle + (pileup_revision ? BASE_JET_LATENCY + 1 : BASE_JET_LATENCY)});
+        jet_queue.push_back('{slot_now, cycle + BASE_JET_LATENCY});
       end
     end
   endfunction
diff -ruN a/tb/jfr_slice_tests.svh b/tb/jfr_slice_tests.svh
--- a/tb/jfr_slice_tests.svh
+++ b/tb/jfr_slice_tests.svh
@@ -312,6 +312,46 @@
     expect_count("jet lists compared with the case files", file_jet_lists, lists, lists);
   endtask
 
+  // pile-up subtraction: the case sequences, then random frames with gaps
+  // while the enable is switched between accepts
+  task automatic test_pileup();
+    int lists;
+    watchdog_cycles = 30000;
+    start_bench();
+    if (!pileup_revision) fail("the pile-up run needs the pile-up revision");
+    axi_write(ADDR_SEED, 20);
+    axi_write(ADDR_CONTROL, 32'h2);
+    write_latency(LATENCY_MIN + 1);
+    read_check(ADDR_CONTROL);
+    tower_mode = TOWERS_CONTINUOUS;
+    wait_running();
+    queue_case_frames("tests/cases/frames_pileup.hex", "tests/cases/jets_pileup.hex");
+    lists = frame_source.size();
+    while (frame_source.size() > 0) begin
+      accept_burst(1, ACCEPT_SPACING + pick(0, 3));
+    end
+    cycles(4 * 8);
+
+    gap_percent = 10;
+    for (int round = 0; round < 40; round++) begin
+      // the header carries the enable of the named slot, so no accept
+      // names a slot from before the switch
+      if (round % 8 == 7) begin
+        axi_write(ADDR_CONTROL, (round % 16 == 7) ? 32'h0 : 32'h2);
+        settle_config();
+        cycles(4 * 8);
+      end
+      accept_burst(1, ACCEPT_SPACING + pick(0, 6));
+      cycles(pick(10, 60));
+    end
+    gap_percent = 0;
+    drain();
+    expect_count("jet lists compared with the case files", file_jet_lists, lists, lists);
+    if (pileup_fragments == 0 || pileup_fragments == fragments_checked) begin
+      fail($sformatf("%0d of %0d fragments had pile-up on, the test needs both kinds", pileup_fragments, fragments_checked));
+    end
+  endtask
+
   // each reset alone and together, at the minimum length, around crossings
   task automatic test_resets();
     logic [31:0] data;
@@ -771,6 +811,7 @@
       "registers": test_registers();
       "review_cases": test_review_cases();
       "random": test_random();
+      "pileup": test_pileup();
       default: fail($sformatf("no test named %s", test_name));
     endcase
   endtask
