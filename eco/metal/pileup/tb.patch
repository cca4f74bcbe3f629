diff -ruN a/tb/jfr_slice_tb.sv b/tb/jfr_slice_tb.sv
--- a/tb/jfr_slice_tb.sv
+++ b/tb/jfr_slice_tb.sv
@@ -9,6 +9,8 @@
   localparam int CONFIG_SETTLE = 12;
   localparam int STATUS_LAG = 6;
   localparam int CLEAR_READ_DELAY = 4;
+  localparam logic [3:0] RELEASE = 4'h3;
+  localparam int DROPPED_BCS_FULL = 16'hFFFF;
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
   localparam int RING_SPAN = RING_SLOTS;
   localparam int LATENCY_SUPPORTED = RING_SPAN - COPY_SLOTS - (COPY_SLOTS - ACCEPT_SPACING) * (DERAND_SLOTS - 1);
@@ -164,7 +166,7 @@
 
   function automatic logic [31:0] register_value(regs_t regs, logic [11:0] address);
     case (address[11:2])
-      10'h000: return {16'h4A46, 4'h1, pileup_revision ? 4'h2 : 4'h1, 8'(ETA_ROWS)};
+      10'h000: return {16'h4A46, RELEASE, pileup_revision ? 4'h2 : 4'h1, 8'(ETA_ROWS)};
       10'h001: return {30'd0, regs.control};
       10'h002: return {18'd0, regs.seed};
       10'h003: return {25'd0, regs.latency};
@@ -261,11 +263,17 @@
     return address[11:2] == 10'h011 ? 32 : (address[11:2] == 10'h012 ? EVENT_BITS : 16);
   endfunction
 
+  // DROPPED_BCS holds its largest value once reached, the other counts wrap
+  function automatic bit count_allowed(logic [11:0] address, logic [31:0] value, longint least, longint most);
+    if (address[11:2] == ADDR_DROPPED_BCS[11:2]) return count_saturates(value, counter_bits(address), least, most);
+    return count_fits(value, counter_bits(address), least, most);
+  endfunction
+
   function automatic bit counter_allows(logic [11:0] address, longint read_edge, logic [31:0] value);
     longint least;
     longint most;
     counter_range(address, read_edge, least, most);
-    return count_fits(value, counter_bits(address), least, most);
+    return count_allowed(address, value, least, most);
   endfunction
 
   // a read may return any value the counter held in its last cycles, and 0 once the reset has reached it
@@ -619,7 +627,7 @@
       slot_frame[slot_now] = building[FRAME_TOWERS*TOWER_BITS-1:0];
       slot_end[slot_now] = cycle;
       if (seen && !received) begin
-        dropped_bcs = (dropped_bcs + 1) % 65536;
+        if (dropped_bcs < DROPPED_BCS_FULL) dropped_bcs++;
         dropped_bc_cycles.push_back(cycle);
       end
       if (received) begin
@@ -915,6 +923,8 @@
   bit driven_idle = 0;
   bit driven_broken = 0;
   int break_slots[$];
+  int first_broken_slot = 0;
+  int last_broken_slot = -1;
 
   typedef struct packed {
     logic valid;
@@ -1030,7 +1040,8 @@
       if (phase == 0) begin
         driven_idle = chance(gap_percent);
         while (break_slots.size() > 0 && running && break_slots[0] < slot_of(next)) void'(break_slots.pop_front());
-        driven_broken = running && break_slots.size() > 0 && break_slots[0] == slot_of(next);
+        driven_broken = running && (slot_of(next) >= first_broken_slot && slot_of(next) <= last_broken_slot
+                                    || break_slots.size() > 0 && break_slots[0] == slot_of(next));
         if (running && frame_source.size() > 0 && !driven_idle) begin
           driven_frame = frame_source.pop_front();
           if (source_has_jets.pop_front()) begin
@@ -1287,7 +1298,7 @@
         what = "a value the counter held during the read";
       end else begin
         counter_range(address, address_cycle, least, most);
-        good = count_fits(item.data, counter_bits(address), least, most);
+        good = count_allowed(address, item.data, least, most);
         what = $sformatf("a count of its run from %0d to %0d", least, most);
       end
     end
diff -ruN a/tb/jfr_slice_tb_pkg.sv b/tb/jfr_slice_tb_pkg.sv
--- a/tb/jfr_slice_tb_pkg.sv
+++ b/tb/jfr_slice_tb_pkg.sv
@@ -265,6 +265,13 @@
     return (longint'(value) & ~mask) == 0 && ((longint'(value) - least) & mask) <= most - least;
   endfunction
 
+  // a saturating counter holds a count from least to most, or its largest value past it
+  function automatic bit count_saturates(logic [31:0] value, int bits, longint least, longint most);
+    /*verilator no_inline_task*/
+    longint full = (longint'(1) << bits) - 1;
+    return longint'(value) >= (least < full ? least : full) && longint'(value) <= (most < full ? most : full);
+  endfunction
+
   function automatic string tower_list(core_t towers);
     /*verilator no_inline_task*/
     string text = "";
diff -ruN a/tb/jfr_slice_tests.svh b/tb/jfr_slice_tests.svh
--- a/tb/jfr_slice_tests.svh
+++ b/tb/jfr_slice_tests.svh
@@ -1128,6 +1128,31 @@
     wait_idle_readout();
   endtask
 
+  // the release's ID, and a clear in the phase-3 cycle of a dropped BC at a low count
+  task automatic clear_release();
+    logic [31:0] identity = pileup_revision ? 32'h4A463205 : 32'h4A463105;
+    request_read(ACCESS_READ, ADDR_ID);
+    if (raw_read_data !== identity) fail($sformatf("ID reads 0x%08h, expected 0x%08h", raw_read_data, identity));
+    if (!phase_reachable(3)) restart_slots(1);
+    for (int round = 0; round < 2; round++) begin
+      longint execution = plan_clear(48, 3);
+      void'(schedule_dropped_bc(execution - 24));
+      void'(schedule_dropped_bc(execution - 16));
+      if (schedule_dropped_bc(execution + 1) != execution + 1) fail("bench placed the dropped BC off the clear's cycle");
+      fork
+        clear_at(execution);
+        read_at(ADDR_DROPPED_BCS, execution - 4);
+      join
+      if (raw_read_data < 2) fail($sformatf("DROPPED_BCS reads %0d before the clear, after at least 2 drops", raw_read_data));
+      wait_until(execution + 24);
+      request_read(ACCESS_READ, ADDR_DROPPED_BCS);
+      if (raw_read_data !== 32'd1) fail($sformatf("DROPPED_BCS reads %0d after a drop in the clear's cycle, expected 1",
+                                                  raw_read_data));
+      request_read(ACCESS_STATUS);
+    end
+    wait_idle_readout();
+  endtask
+
   // accepts, dropped accepts and dropped BCs in each port cycle from C - 4 to C + 4
   task automatic clear_offsets();
     for (int alignment = 0; alignment < 2; alignment++) begin
@@ -1498,6 +1523,7 @@
   task automatic test_clear();
     clear_setup();
     clear_alone();
+    clear_release();
     clear_offsets();
     clear_header();
     clear_saturation();
@@ -1513,6 +1539,112 @@
     clear_report();
   endtask
 
+  // saturation of DROPPED_BCS
+  // Every slot is dropped while the count climbs, so one saturation takes
+  // 65,535 slots (262,140 cycles). The test saturates five times, once before
+  // each clear and before the core reset, and takes about 1.32 million cycles.
+  bit saturation_requested = 0;
+  bit saturation_finished = 0;
+  event saturation_start;
+  event saturation_end;
+
+  initial begin
+    while (!saturation_requested) @(saturation_start);
+    test_saturation();
+    saturation_finished = 1;
+    -> saturation_end;
+  end
+
+  task automatic expect_dropped_bcs(string what, int value);
+    request_read(ACCESS_READ, ADDR_DROPPED_BCS);
+    if (raw_read_data !== 32'(value)) fail($sformatf("DROPPED_BCS reads 0x%04h %s, expected 0x%04h", raw_read_data, what, value));
+  endtask
+
+  // the count read once its events are all in
+  task automatic settle_dropped_bcs(string what, int value);
+    wait_until(start_cycle + 4 * longint'(last_broken_slot) + 3 + STATUS_LAG + 2);
+    expect_dropped_bcs(what, value);
+  endtask
+
+  // count slots in a row dropped from the next slot but one, read on the way
+  task automatic drop_slots(int count);
+    int reads = 0;
+    first_broken_slot = slot_of(cycle) + 2;
+    last_broken_slot = first_broken_slot + count - 1;
+    while (slot_of(cycle) + 4096 < last_broken_slot) begin
+      cycles(4 * 4096);
+      if (++reads % 4 == 0) request_read(ACCESS_READ, ADDR_DROPPED_BCS);
+    end
+    wait_until(start_cycle + 4 * longint'(last_broken_slot) + 3);
+  endtask
+
+  // from a count of from to 0xFFFE, 0xFFFF and past it
+  task automatic saturate(int from, int further);
+    drop_slots(DROPPED_BCS_FULL - 1 - from);
+    settle_dropped_bcs("one drop short of saturation", DROPPED_BCS_FULL - 1);
+    drop_slots(1);
+    settle_dropped_bcs("at saturation", DROPPED_BCS_FULL);
+    drop_slots(further);
+    settle_dropped_bcs($sformatf("after %0d drops past saturation", further), DROPPED_BCS_FULL);
+  endtask
+
+  // a clear whose port cycle C is the given phase of a dropped slot, at 0xFFFF
+  task automatic saturated_clear(int phase);
+    longint execution = plan_clear(48, phase);
+    first_broken_slot = slot_of(cycle) + 2;
+    last_broken_slot = slot_of(execution + 1);
+    fork
+      clear_at(execution);
+      begin
+        read_at(ADDR_DROPPED_BCS, execution - 12);
+        if (raw_read_data !== DROPPED_BCS_FULL) fail($sformatf("DROPPED_BCS reads 0x%04h before the clear", raw_read_data));
+        read_at(ADDR_DROPPED_BCS, execution + 2);
+        if (raw_read_data !== DROPPED_BCS_FULL) fail($sformatf("DROPPED_BCS reads 0x%04h at the edge after the clear",
+                                                                raw_read_data));
+      end
+    join
+    settle_dropped_bcs($sformatf("after a clear in phase %0d of a dropped slot", phase), 1);
+    drop_slots(2);
+    settle_dropped_bcs($sformatf("two drops after the clear in phase %0d", phase), 3);
+  endtask
+
+  task automatic test_saturation();
+    bit phase_done[4];
+    int count = 0;
+    watchdog_cycles = 1400000;
+    start_bench();
+    frame_kind = 0;
+    tower_mode = TOWERS_CONTINUOUS;
+    wait_running();
+    cycles(4 * 10);
+    measure_clear_timing();
+    for (int alignment = 0; alignment < 2; alignment++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        if (!phase_reachable(phase)) continue;
+        saturate(count, alignment == 0 && count == 0 ? 1000 : 3);
+        saturated_clear(phase);
+        phase_done[phase] = 1;
+        count = 3;
+      end
+
+      // a core reset at saturation, then slots in the other alignment
+      if (alignment == 0) begin
+        bit on_axi_edge = !is_axi_edge(start_cycle);
+        saturate(count, 3);
+        last_broken_slot = -1;
+        restart_slots(on_axi_edge);
+        expect_dropped_bcs("after a core reset at saturation", 0);
+        drop_slots(5);
+        settle_dropped_bcs("five drops after the core reset", 5);
+        count = 5;
+      end
+    end
+    last_broken_slot = -1;
+    foreach (phase_done[k]) if (!phase_done[k]) fail($sformatf("no clear at saturation in phase %0d", k));
+    drain();
+    $display("NOTE %0d dropped BCs, %0d clears", dropped_bc_cycles.size(), clears_seen);
+  endtask
+
   // event numbers across bit 21 of the counter, from 2^21 pulses with no slot
   // running and then one stored accept
   task automatic test_event_count();
@@ -1593,6 +1725,11 @@
         -> clear_start;
         while (!clear_finished) @(clear_end);
       end
+      "saturation": begin
+        saturation_requested = 1;
+        -> saturation_start;
+        while (!saturation_finished) @(saturation_end);
+      end
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
