diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,7 +25,7 @@
      - latencies outside 4 to 84, and long bursts that overrun the copy engine
    * - ``test=backpressure``
      - random ``readout_ready``, ``s_axi_bready`` and ``s_axi_rready`` at six
-       levels
+       levels, with counter clears among the register writes
    * - ``test=phase``
      - ``tower_first`` early and late, and broken BCs
    * - ``test=suppression_switch``
@@ -35,19 +35,60 @@
    * - ``test=resets``
      - each reset alone and both together, at the minimum length, in traffic
    * - ``test=registers``
-     - reset values, full and byte-strobe writes, unmapped addresses, a read
-       and a write to one address at one edge
+     - reset values, full and byte-strobe writes, unmapped addresses,
+       ``COMMAND`` reads and writes, a read and a write to one address at one
+       edge
    * - ``test=review_cases``
      - ``bc_reset``, unreceived slots, event numbers, a latency written before
        a core reset, and an AXI reset at a shadow load
    * - ``test=random +seed=2``
      - a random mix of BC gaps, misaligned BCs, ``bc_reset``, accept bursts,
-       core resets, backpressure and register writes
+       core resets, backpressure, register writes and counter clears
+   * - ``test=clear``
+     - the counter clear: alone, next to accepts, dropped accepts and dropped
+       BCs in each port cycle from C - 4 to C + 4, header drop counts across
+       the boundary, reads at the execution edge and the next two ``axi_clk``
+       edges, back to back, next to a ``CONTROL`` write in both orders, with
+       its run starting in each slot phase, against a core reset and an AXI
+       reset in each cycle around it, and in the first cycle after each reset
 
 The pile-up revision's patch adds ``test=pileup``, which runs the pile-up case
 files and random frames with gaps while ``CONTROL[1]`` is switched between
 accepts, and needs fragments with the subtraction both on and off.
 
+Test names joined by commas run one after another in one simulation, the later
+ones after both resets at their minimum length. Sign-off takes at most twelve
+runs, so the pile-up revision of release 1.1 lists ``test=pileup,clear``.
+
+Counter clear
+-------------
+
+The bench finds each clear from the port. It samples ``s_axi_bvalid`` just
+after every ``axi_clk`` edge, so a clear whose response the AXI reset takes
+away in the next cycle still counts. The edge that loads the response of a
+write to ``COMMAND`` with bit 0 and its strobe set is the execution edge, and
+the next port cycle is C. The bench numbers events from 0 at C and restarts
+the header's drop count there. It keeps the port cycle of every accept pulse,
+dropped pulse and dropped BC, and a status read executing at edge R returns
+the events of its run from R - 6 on, or some of them. The run is the one
+started by the latest clear or core reset that the read can see: a clear from
+the second ``axi_clk`` edge after its execution edge, a core reset from the
+fourth ``core_clk`` edge after the pin falls. A later boundary ends the run.
+
+The clear tests place their stimulus against a planned execution edge. They
+time a clear and a read from idle channels first and fail when a later clear
+or read executes elsewhere, or when an offset from C - 4 to C + 4, a slot
+phase or a read edge was missed. Their register accesses go through one
+process for each channel, and the test itself runs in a process of its own.
+The simulator copies a task into every place that calls it and builds each
+process as one C++ function, whose compile time grows steeply with its size.
+
+An AXI reset that falls in the ``axi_clk`` cycle ending at the execution edge
+may let the clear through or not. The bench then keeps all counts still and
+reads ``EVENT_COUNT``, which differs between the two outcomes, and takes the
+outcome that the value fits. The other counts and the later headers must then
+agree with it.
+
 Long run
 --------
 
@@ -55,7 +96,7 @@
 2,097,152 cycles while no slot runs, reads ``EVENT_COUNT`` and
 ``DROPPED_ACCEPTS``, and then checks two stored fragments whose event numbers
 have bit 21 set. It takes 2,097,689 cycles and about 31 s of simulation, while
-all listed runs together take about 1 s and must stay under 40 s, and the
+all listed runs together take about 2 s and must stay under 40 s, and the
 sign-off repeats every listed run for each mutant and on each netlist.
 ``tb/long_run.sh`` builds the bench from a source folder and runs it:
 
diff -ruN a/tb/bench.json b/tb/bench.json
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -23,6 +23,7 @@
     "+test=resets",
     "+test=registers",
     "+test=review_cases",
-    "+test=random +seed=2"
+    "+test=random +seed=2",
+    "+test=clear"
   ]
 }
diff -ruN a/tb/jfr_slice_tb.sv b/tb/jfr_slice_tb.sv
--- a/tb/jfr_slice_tb.sv
+++ b/tb/jfr_slice_tb.sv
@@ -8,6 +8,7 @@
   localparam int BASE_JET_LATENCY = 11;
   localparam int CONFIG_SETTLE = 12;
   localparam int STATUS_LAG = 6;
+  localparam int CLEAR_READ_DELAY = 4;
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
   localparam int RING_SPAN = RING_SLOTS;
   localparam int LATENCY_SUPPORTED = RING_SPAN - COPY_SLOTS - (COPY_SLOTS - ACCEPT_SPACING) * (DERAND_SLOTS - 1);
@@ -17,6 +18,7 @@
   localparam logic [11:0] ADDR_SEED = 12'h008;
   localparam logic [11:0] ADDR_LATENCY = 12'h00C;
   localparam logic [11:0] ADDR_SLICE = 12'h010;
+  localparam logic [11:0] ADDR_COMMAND = 12'h014;
   localparam logic [11:0] ADDR_ROW = 12'h020;
   localparam logic [11:0] ADDR_OCCUPANCY = 12'h040;
   localparam logic [11:0] ADDR_DROPPED_ACCEPTS = 12'h044;
@@ -162,7 +164,7 @@
 
   function automatic logic [31:0] register_value(regs_t regs, logic [11:0] address);
     case (address[11:2])
-      10'h000: return {16'h4A46, pileup_revision ? 8'h02 : 8'h01, 8'(ETA_ROWS)};
+      10'h000: return {16'h4A46, 4'h1, pileup_revision ? 4'h2 : 4'h1, 8'(ETA_ROWS)};
       10'h001: return {30'd0, regs.control};
       10'h002: return {18'd0, regs.seed};
       10'h003: return {25'd0, regs.latency};
@@ -189,8 +191,17 @@
     return address[11:2] >= 10'h010 && address[11:2] <= 10'h013;
   endfunction
 
+  function automatic bit command_register(logic [11:0] address);
+    return address[11:2] == ADDR_COMMAND[11:2];
+  endfunction
+
   function automatic bit mapped(logic [11:0] address);
-    return address[11:2] == 10'h000 || writable(address) || spare_row(address) || status_register(address);
+    return address[11:2] == 10'h000 || writable(address) || spare_row(address) || status_register(address)
+           || command_register(address);
+  endfunction
+
+  function automatic bit clear_write(logic [11:0] address, logic [35:0] word);
+    return command_register(address) && word[32] && word[0];
   endfunction
 
   function automatic regs_t register_write(regs_t regs, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
@@ -226,10 +237,36 @@
   endfunction
 
   // status history for reads
-  sample_t history_events[$];
-  sample_t history_dropped[$];
   sample_t history_occupancy[$];
-  sample_t history_dropped_bcs[$];
+
+  // port cycles of the counted events since the bench started
+  longint accept_cycles[$];
+  longint drop_cycles[$];
+  longint dropped_bc_cycles[$];
+
+  boundary_t boundaries[$];
+  longint clear_edges[$];
+  longint clear_starts[$];
+  int clears_seen = 0;
+
+  function automatic void counter_range(logic [11:0] address, longint read_edge, output longint least, output longint most);
+    case (address[11:2])
+      10'h011: run_count_range(drop_cycles, boundaries, read_edge, STATUS_LAG, least, most);
+      10'h012: run_count_range(accept_cycles, boundaries, read_edge, STATUS_LAG, least, most);
+      default: run_count_range(dropped_bc_cycles, boundaries, read_edge, STATUS_LAG, least, most);
+    endcase
+  endfunction
+
+  function automatic int counter_bits(logic [11:0] address);
+    return address[11:2] == 10'h011 ? 32 : (address[11:2] == 10'h012 ? EVENT_BITS : 16);
+  endfunction
+
+  function automatic bit counter_allows(logic [11:0] address, longint read_edge, logic [31:0] value);
+    longint least;
+    longint most;
+    counter_range(address, read_edge, least, most);
+    return count_fits(value, counter_bits(address), least, most);
+  endfunction
 
   // a read may return any value the counter held in its last cycles, and 0 once the reset has reached it
   function automatic bit history_allows(sample_t history[$], longint low, longint high, longint value);
@@ -339,10 +376,8 @@
     prev_readout_valid = 0;
     prev_readout_ready = 0;
     previous_end_cycle = -1;
-    history_events.push_back('{cycle + 3, 0, 1});
-    history_dropped.push_back('{cycle + 3, 0, 1});
     history_occupancy.push_back('{cycle + 3, 0, 1});
-    history_dropped_bcs.push_back('{cycle + 3, 0, 1});
+    boundaries.push_back('{cycle + 4, cycle + 1});
   endfunction
 
   // jets allowed for a slot, over the seed thresholds the core may have used
@@ -497,6 +532,7 @@
   // monitor, every core_clk edge
   always @(posedge core_clk) begin
     cycle++;
+    apply_clears();
     core_pins = {core_pins[1:0], core_reset_n};
     core_active = &core_pins;
     if (axi_clk) begin
@@ -520,6 +556,25 @@
     end
   end
 
+  // counts of the reference restart at port cycle C of each clear
+  function automatic void apply_clears();
+    while (clear_starts.size() > 0 && clear_starts[0] <= cycle) begin
+      void'(clear_starts.pop_front());
+      event_count = 0;
+      dropped_total = 0;
+      drops_since_stored = 0;
+      dropped_bcs = 0;
+    end
+  endfunction
+
+  function automatic void clear_executed(longint execution);
+    clear_edges.push_back(execution);
+    clear_starts.push_back(execution + 1);
+    boundaries.push_back('{execution + CLEAR_READ_DELAY, execution + 1});
+    clears_seen++;
+    if (verbose) $display("%0d clear executed, run starts in cycle %0d", execution, execution + 1);
+  endfunction
+
   function automatic void tower_monitor();
     int phase;
     if (!running && tower_valid && tower_first) begin
@@ -551,7 +606,7 @@
       slot_end[slot_now] = cycle;
       if (seen && !received) begin
         dropped_bcs = (dropped_bcs + 1) % 65536;
-        history_dropped_bcs.push_back('{cycle, dropped_bcs, 0});
+        dropped_bc_cycles.push_back(cycle);
       end
       if (received) begin
         received_count++;
@@ -567,7 +622,7 @@
     int start;
     int number = event_count;
     event_count = (event_count + 1) % (1 << EVENT_BITS);
-    history_events.push_back('{cycle, event_count, 0});
+    accept_cycles.push_back(cycle);
     cfg_window(cycle, cycle, latency_first, latency_last);
     outcome = accept_outcome(cycle, int'(cfg[latency_last].latency), start);
     for (int k = latency_first; k < latency_last; k++) begin
@@ -577,10 +632,11 @@
       end
     end
     outcome_count[outcome]++;
+    if (verbose) $display("%0d accept %0d in slot %0d, outcome %0d, occupancy %0d", cycle, number, slot_of(cycle), outcome, occupancy);
     if (outcome != STORED) begin
       dropped_total++;
       drops_since_stored++;
-      history_dropped.push_back('{cycle, dropped_total, 0});
+      drop_cycles.push_back(cycle);
     end else begin
       expected_fragment item = new;
       item.event_number = number;
@@ -756,6 +812,9 @@
           logic [35:0] word = write_data.pop_front();
           longint executed = cycle - 2;
           if (executed - write_ready_cycle > 4) fail($sformatf("write executed %0d cycles after it could", executed - write_ready_cycle));
+          if (clear_write(address, word) && (clear_edges.size() == 0 || clear_edges[$] != executed)) begin
+            fail($sformatf("bench missed the clear executed in cycle %0d", executed));
+          end
           if (writable(address)) begin
             cfg.push_back(register_write(cfg_now(), address, word[31:0], word[35:32]));
             cfg_exec.push_back(executed);
@@ -814,6 +873,17 @@
     prev_rdata = s_axi_rdata;
   endfunction
 
+  // A write executes at the axi_clk edge that loads its response. It is
+  // judged just after that edge, so that an axi reset later in the cycle
+  // cannot hide a clear that the core still carries out.
+  always @(posedge axi_clk) begin
+    #0.01;
+    if (axi_active && s_axi_bvalid === 1'b1 && (!prev_bvalid || prev_bready)
+        && write_addresses.size() > 0 && write_data.size() > 0) begin
+      if (clear_write(write_addresses[0], write_data[0])) clear_executed(edge_cycle);
+    end
+  end
+
   // stimulus knobs
   localparam int TOWERS_IDLE = 0;
   localparam int TOWERS_CONTINUOUS = 1;
@@ -829,6 +899,8 @@
   int file_jet_lists = 0;
   frame_t driven_frame;
   bit driven_idle = 0;
+  bit driven_broken = 0;
+  int break_slots[$];
 
   typedef struct packed {
     logic valid;
@@ -943,6 +1015,8 @@
     end else if (tower_mode == TOWERS_CONTINUOUS) begin
       if (phase == 0) begin
         driven_idle = chance(gap_percent);
+        while (break_slots.size() > 0 && running && break_slots[0] < slot_of(next)) void'(break_slots.pop_front());
+        driven_broken = running && break_slots.size() > 0 && break_slots[0] == slot_of(next);
         if (running && frame_source.size() > 0 && !driven_idle) begin
           driven_frame = frame_source.pop_front();
           if (source_has_jets.pop_front()) begin
@@ -954,7 +1028,7 @@
         end
       end
       tower_valid = !driven_idle;
-      tower_first = !driven_idle && phase == 0;
+      tower_first = !driven_idle && !driven_broken && phase == 0;
       tower_data = driven_idle ? junk() : bus_word(driven_frame, phase);
     end else begin
       tower_valid = 0;
@@ -1033,7 +1107,10 @@
   int writes_done = 0;
   int reads_done = 0;
 
-  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int expect_resp = -1);
+  longint write_taken_cycle = -1;
+
+  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int expect_resp = -1,
+                           longint at = -1);
     int epoch;
     int address_delay = axi_zero_delay ? 0 : pick(0, 2);
     int data_delay = axi_zero_delay ? 0 : pick(0, 2);
@@ -1045,6 +1122,13 @@
     while (write_busy) axi_step();
     write_busy = 1;
     axi_step();
+
+    // offered to the edge at, when it is given
+    if (at >= 0) begin
+      address_delay = 0;
+      data_delay = 0;
+      while (cycle + 2 < at) axi_step();
+    end
     epoch = axi_epoch;
     forever begin
       if (epoch != axi_epoch) begin
@@ -1061,7 +1145,10 @@
         data_cycle = edge_cycle;
         s_axi_wvalid = 0;
       end
-      if (address_done && data_done) break;
+      if (address_done && data_done) begin
+        write_taken_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;
+        break;
+      end
       if (!address_done && !s_axi_awvalid) begin
         if (address_delay == 0) begin
           s_axi_awvalid = 1;
@@ -1101,7 +1188,10 @@
     write_busy = 0;
   endtask
 
-  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
+  longint read_exec_cycle = -1;
+  bit read_unchecked = 0;
+
+  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input longint at = -1);
     int epoch;
     int address_delay = axi_zero_delay ? 0 : pick(0, 2);
     longint address_cycle = 0;
@@ -1110,6 +1200,12 @@
     while (read_busy) axi_step();
     read_busy = 1;
     axi_step();
+
+    // offered to the edge at, when it is given
+    if (at >= 0) begin
+      address_delay = 0;
+      while (cycle + 2 < at) axi_step();
+    end
     epoch = axi_epoch;
     forever begin
       if (epoch != axi_epoch) begin
@@ -1142,7 +1238,8 @@
     end
     item = read_responses.pop_front();
     data = item.data;
-    check_read(address, item, address_cycle);
+    read_exec_cycle = item.first_cycle - 2;
+    if (!read_unchecked) check_read(address, item, address_cycle);
     reads_done++;
     if (verbose) $display("%0d read 0x%03h: 0x%08h resp %0d", cycle, address, data, item.resp);
     read_busy = 0;
@@ -1156,7 +1253,7 @@
       fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, item.resp, expect_resp));
     end
     address_cycle = item.first_cycle - 2;
-    if (!mapped(address) || address[11:2] == 10'h000 || spare_row(address)) begin
+    if (!mapped(address) || address[11:2] == 10'h000 || spare_row(address) || command_register(address)) begin
       good = item.data == register_value(REGS_RESET, address);
       what = $sformatf("0x%08h", register_value(REGS_RESET, address));
     end else if (writable(address)) begin
@@ -1169,13 +1266,16 @@
     end else begin
       longint low = address_cycle - STATUS_LAG;
       longint high = address_cycle;
-      case (address[11:2])
-        10'h010: good = item.data[31:4] == 0 && history_allows(history_occupancy, low, high, longint'(item.data));
-        10'h011: good = history_allows(history_dropped, low, high, longint'(item.data));
-        10'h012: good = item.data[31:EVENT_BITS] == 0 && history_allows(history_events, low, high, longint'(item.data));
-        default: good = item.data[31:16] == 0 && history_allows(history_dropped_bcs, low, high, longint'(item.data));
-      endcase
-      what = "a value the counter held during the read";
+      longint least;
+      longint most;
+      if (address[11:2] == 10'h010) begin
+        good = item.data[31:4] == 0 && history_allows(history_occupancy, low, high, longint'(item.data));
+        what = "a value the counter held during the read";
+      end else begin
+        counter_range(address, address_cycle, least, most);
+        good = count_fits(item.data, counter_bits(address), least, most);
+        what = $sformatf("a count of its run from %0d to %0d", least, most);
+      end
     end
     if (!good) fail($sformatf("read of 0x%03h gave 0x%08h, expected %s", address, item.data, what));
   endfunction
@@ -1270,7 +1370,7 @@
     // outputs are judged from here on, since at time 0 no reset edge has acted yet
     reset_checks = 1;
     axi_read(ADDR_ID, id);
-    pileup_revision = id[15:8] == 8'h02;
+    pileup_revision = id[11:8] == 4'h2;
   endtask
 
   // burst of accepts at a given spacing in slots
@@ -1302,6 +1402,7 @@
   // background register traffic
   bit axi_traffic = 0;
   bit axi_traffic_writes = 0;
+  bit axi_traffic_clears = 0;
 
   task automatic axi_traffic_loop();
     forever begin
@@ -1328,7 +1429,7 @@
               1: axi_write(ADDR_ROW + 12'(4 * pick(0, ETA_ROWS - 1)), pick(0, 3) == 0 ? 0 : pick(0, 40));
               2: axi_write(ADDR_CONTROL, random32() & 32'h1);
               3: axi_write(ADDR_SEED, pick(1, 300));
-              default: axi_write(12'h014 + 12'(4 * pick(0, 2)), random32());
+              default: axi_write(ADDR_COMMAND + 12'(4 * pick(0, 2)), axi_traffic_clears ? random32() : random32() & ~32'h1);
             endcase
           end
         end
diff -ruN a/tb/jfr_slice_tb_pkg.sv b/tb/jfr_slice_tb_pkg.sv
--- a/tb/jfr_slice_tb_pkg.sv
+++ b/tb/jfr_slice_tb_pkg.sv
@@ -215,6 +215,56 @@
     words.push_back({8'h5A, 8'h00, 16'(words.size() + 1), crc32(words, words.size())});
   endfunction
 
+  // A status read executing at edge read_from or later counts events from
+  // port cycle first_cycle on. Every core reset and every clear adds one.
+  typedef struct packed {
+    longint read_from;
+    longint first_cycle;
+  } boundary_t;
+
+  // events before a cycle, the list in cycle order
+  function automatic int events_before(longint events[$], longint at);
+    /*verilator no_inline_task*/
+    int low = 0;
+    int high = events.size();
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (events[middle] < at) low = middle + 1;
+      else high = middle;
+    end
+    return low;
+  endfunction
+
+  function automatic longint events_between(longint events[$], longint first, longint last);
+    /*verilator no_inline_task*/
+    if (last < first) return 0;
+    return longint'(events_before(events, last + 1) - events_before(events, first));
+  endfunction
+
+  // a count read at an edge holds every event of its run that ended lag
+  // cycles before it, maybe later ones, and none from its own edge on
+  function automatic void run_count_range(longint events[$], boundary_t boundaries[$], longint read_edge, int lag,
+                                          output longint least, output longint most);
+    /*verilator no_inline_task*/
+    longint first = 0;
+    longint last = read_edge - 1;
+    foreach (boundaries[k]) begin
+      if (boundaries[k].read_from <= read_edge && boundaries[k].first_cycle > first) first = boundaries[k].first_cycle;
+    end
+    foreach (boundaries[k]) begin
+      if (boundaries[k].first_cycle > first && boundaries[k].first_cycle - 1 < last) last = boundaries[k].first_cycle - 1;
+    end
+    least = events_between(events, first, read_edge - lag < last ? read_edge - lag : last);
+    most = events_between(events, first, last);
+  endfunction
+
+  // a counter of the given width holds a count from least to most, wrapped
+  function automatic bit count_fits(logic [31:0] value, int bits, longint least, longint most);
+    /*verilator no_inline_task*/
+    longint mask = (longint'(1) << bits) - 1;
+    return (longint'(value) & ~mask) == 0 && ((longint'(value) - least) & mask) <= most - least;
+  endfunction
+
   function automatic string tower_list(core_t towers);
     /*verilator no_inline_task*/
     string text = "";
diff -ruN a/tb/jfr_slice_tests.svh b/tb/jfr_slice_tests.svh
--- a/tb/jfr_slice_tests.svh
+++ b/tb/jfr_slice_tests.svh
@@ -155,6 +155,7 @@
     axi_ready_percent = 50;
     axi_traffic = 1;
     axi_traffic_writes = 1;
+    axi_traffic_clears = 1;
     wait_running();
     cycles(4 * 45);
     foreach (levels[k]) begin
@@ -167,8 +168,10 @@
     end
     axi_traffic = 0;
     axi_traffic_writes = 0;
+    axi_traffic_clears = 0;
     cycles(40);
     drain();
+    if (clears_seen == 0) fail("no clear in the background writes");
   endtask
 
   // R4: tower_first early and late, and broken BCs
@@ -448,7 +451,7 @@
 
   // register map, reset values, strobes, unmapped addresses, same-address access
   task automatic test_registers();
-    logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
+    logic [11:0] unmapped[10] = '{12'h058, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
     logic [11:0] all[17];
     logic [31:0] data;
     watchdog_cycles = 30000;
@@ -473,6 +476,17 @@
       read_check(address);
     end
 
+    // COMMAND reads 0, and only bit 0 with its strobe clears
+    read_check(ADDR_COMMAND);
+    read_check(ADDR_COMMAND | 12'(pick(1, 3)));
+    axi_write(ADDR_COMMAND, 32'hFFFF_FFFE);
+    axi_write(ADDR_COMMAND, 32'h0000_0001, 4'b1110);
+    read_check(ADDR_COMMAND);
+    expect_count("clears from writes without bit 0 and its strobe", clears_seen, 0, 0);
+    axi_write(ADDR_COMMAND | 12'h2, 32'h8000_0001, 4'b0001);
+    read_check(ADDR_COMMAND);
+    expect_count("clears from a write of bit 0 with its strobe", clears_seen, 1, 1);
+
     // writes, full and by byte
     foreach (all[k]) begin
       axi_write(all[k], random32());
@@ -684,6 +698,7 @@
     gap_percent = 3;
     axi_traffic = 1;
     axi_traffic_writes = 1;
+    axi_traffic_clears = 1;
     axi_ready_percent = 70;
     wait_running();
     cycles(4 * 45);
@@ -706,8 +721,647 @@
     end
     axi_traffic = 0;
     axi_traffic_writes = 0;
+    axi_traffic_clears = 0;
     gap_percent = 0;
     drain();
+    if (clears_seen == 0) fail("no clear in the background writes");
+  endtask
+
+  // counter clear
+  localparam int CLEAR_LATENCY = LATENCY_MIN + 4;
+
+  // The clear tests reach the registers through two processes, one for each
+  // channel, so that the simulator builds each access task once and not at
+  // every call. The clear test runs in a process of its own as well, because
+  // the simulator builds each process as one function, and inside the process
+  // of the other tests it made the bench far slower to compile.
+  localparam int ACCESS_READ = 0;
+  localparam int ACCESS_STATUS = 1;
+  localparam int ACCESS_RAW_READ = 2;
+  localparam int ACCESS_WRITE = 3;
+  localparam int ACCESS_POST = 4;
+
+  typedef struct {
+    int kind;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    longint at;
+  } access_t;
+
+  access_t read_jobs[$];
+  access_t write_jobs[$];
+  int read_jobs_issued = 0;
+  int read_jobs_done = 0;
+  int write_jobs_issued = 0;
+  int write_jobs_done = 0;
+  event read_posted;
+  event read_served;
+  event write_posted;
+  event write_served;
+  logic [31:0] raw_read_data;
+
+  task automatic read_server();
+    forever begin
+      access_t job;
+      while (read_jobs_issued == read_jobs_done) @(read_posted);
+      job = read_jobs[0];
+      case (job.kind)
+        ACCESS_STATUS: read_status();
+        ACCESS_RAW_READ: begin
+          read_unchecked = 1;
+          axi_read(job.address, raw_read_data, job.at);
+          read_unchecked = 0;
+        end
+        default: axi_read(job.address, raw_read_data, job.at);
+      endcase
+      void'(read_jobs.pop_front());
+      read_jobs_done++;
+      -> read_served;
+    end
+  endtask
+
+  task automatic write_server();
+    forever begin
+      access_t job;
+      while (write_jobs_issued == write_jobs_done) @(write_posted);
+      job = write_jobs[0];
+      if (job.kind == ACCESS_POST) axi_post_write(job.address, job.data, job.at);
+      else axi_write(job.address, job.data, job.strobe, -1, job.at);
+      void'(write_jobs.pop_front());
+      write_jobs_done++;
+      -> write_served;
+    end
+  endtask
+
+  task automatic request_read(int kind, logic [11:0] address = '0, longint at = -1);
+    int ticket = read_jobs_issued;
+    read_jobs.push_back('{kind, address, 32'd0, 4'd0, at});
+    read_jobs_issued++;
+    -> read_posted;
+    while (read_jobs_done <= ticket) @(read_served);
+  endtask
+
+  task automatic request_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, longint at = -1,
+                               int kind = ACCESS_WRITE);
+    int ticket = write_jobs_issued;
+    write_jobs.push_back('{kind, address, data, strobe, at});
+    write_jobs_issued++;
+    -> write_posted;
+    while (write_jobs_done <= ticket) @(write_served);
+  endtask
+
+  int clear_delay = -1;
+  int read_delay = -1;
+  bit stored_offset[9];
+  bit dropped_offset[9];
+  bit bc_offset[9];
+  int unsure_applied = 0;
+  int unsure_kept = 0;
+
+  function automatic bit is_axi_edge(longint at);
+    return ((at - edge_cycle) & 1) == 0;
+  endfunction
+
+  // a run can start in a slot phase only on the core edge between two axi_clk edges
+  function automatic bit phase_reachable(int phase);
+    return is_axi_edge(start_cycle + phase - 1);
+  endfunction
+
+  // execution edge of a clear at least lead cycles ahead, its run starting in the phase asked
+  function automatic longint plan_clear(int lead, int phase = -1);
+    longint execution = cycle + lead;
+    for (int k = 0; k < 8; k++) begin
+      if (is_axi_edge(execution) && (phase < 0 || phase_of(execution + 1) == phase)) return execution;
+      execution++;
+    end
+    fail($sformatf("bench found no execution edge with the run starting in phase %0d", phase));
+    return execution;
+  endfunction
+
+  function automatic void schedule_pulses(longint first, longint last);
+    if (accept_force.size() > 0 && accept_force[$] >= first) fail("bench scheduled accept pulses out of order");
+    for (longint at = first; at <= last; at++) accept_force.push_back(at);
+  endfunction
+
+  // a dropped BC in the first slot that ends at or after a cycle
+  function automatic longint schedule_dropped_bc(longint at);
+    while (phase_of(at) != 3) at++;
+    if (break_slots.size() > 0 && break_slots[$] >= slot_of(at)) fail("bench scheduled broken slots out of order");
+    break_slots.push_back(slot_of(at));
+    return at;
+  endfunction
+
+  task automatic wait_until(longint at);
+    while (cycle < at) cycles(1);
+  endtask
+
+  task automatic clear_at(longint execution);
+    int seen = clears_seen;
+    request_write(ADDR_COMMAND, 32'h1, 4'hF, execution - clear_delay);
+    if (clears_seen != seen + 1 || clear_edges[$] != execution) begin
+      fail($sformatf("clear planned for cycle %0d executed in cycle %0d", execution, clears_seen > seen ? clear_edges[$] : -1));
+    end
+  endtask
+
+  task automatic read_at(logic [11:0] address, longint execution);
+    request_read(ACCESS_READ, address, execution - read_delay);
+    if (read_exec_cycle != execution) fail($sformatf("read planned for cycle %0d executed in cycle %0d", execution, read_exec_cycle));
+  endtask
+
+  // delays from a transfer to its execution, for a write and a read from idle channels
+  task automatic measure_clear_timing();
+    longint transfer;
+    axi_step();
+    transfer = cycle + 4;
+    fork
+      request_write(ADDR_COMMAND, 32'h1, 4'hF, transfer);
+      request_read(ACCESS_READ, ADDR_EVENT_COUNT, transfer);
+    join
+    if (write_taken_cycle != transfer || last_read_taken != transfer || clears_seen == 0) begin
+      fail("bench could not time the first clear");
+    end
+    clear_delay = int'(clear_edges[$] - write_taken_cycle);
+    read_delay = int'(read_exec_cycle - last_read_taken);
+    $display("NOTE a clear executes %0d cycles after its transfer, a read %0d", clear_delay, read_delay);
+  endtask
+
+  // slots started again, slot 0 on an axi_clk edge or between two
+  task automatic restart_slots(bit on_axi_edge);
+    wait_idle_readout();
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      tower_mode = TOWERS_IDLE;
+      core_reset_pulse(4);
+      cycles(4 + attempt);
+      tower_mode = TOWERS_CONTINUOUS;
+      wait_running();
+      if (is_axi_edge(start_cycle) == on_axi_edge) break;
+    end
+    if (is_axi_edge(start_cycle) != on_axi_edge) fail("bench could not start the slots on the axi_clk phase wanted");
+    cycles(4 * 12);
+  endtask
+
+  function automatic void note_offsets();
+    longint start = clear_edges[$] + 1;
+    for (int offset = -4; offset <= 4; offset++) begin
+      longint at = start + offset;
+      longint pulses = events_between(accept_cycles, at, at);
+      longint drops = events_between(drop_cycles, at, at);
+      if (pulses > drops) stored_offset[offset + 4] = 1;
+      if (drops > 0) dropped_offset[offset + 4] = 1;
+      if (events_between(dropped_bc_cycles, at, at) > 0) bc_offset[offset + 4] = 1;
+    end
+  endfunction
+
+  task automatic clear_setup();
+    if (reset_checks) begin
+      // a later test of a list starts from both resets
+      wait_idle_readout();
+      tower_mode = TOWERS_IDLE;
+      gap_percent = 0;
+      ready_percent = 100;
+      axi_ready_percent = 100;
+      frame_kind = -1;
+      fork
+        core_reset_pulse(4);
+        axi_reset_pulse(4);
+      join
+      cycles(8);
+    end else begin
+      start_bench();
+    end
+    watchdog_cycles = cycle + 60000;
+    request_write(ADDR_LATENCY, CLEAR_LATENCY);
+    settle_config();
+    tower_mode = TOWERS_CONTINUOUS;
+    wait_running();
+    cycles(4 * 10);
+    if (clear_delay < 0) measure_clear_timing();
+  endtask
+
+  // a clear with no traffic, and writes to COMMAND that clear nothing
+  task automatic clear_alone();
+    int seen;
+    accept_burst(2, ACCEPT_SPACING);
+    accept_burst(2, 1, 1);
+    void'(schedule_dropped_bc(cycle + 8));
+    cycles(4 * 6);
+    request_read(ACCESS_STATUS);
+    wait_idle_readout();
+    wait_phase(0);
+    tower_mode = TOWERS_IDLE;
+    cycles(12);
+    seen = clears_seen;
+    request_write(ADDR_COMMAND, 32'h1);
+    cycles(8);
+    request_read(ACCESS_STATUS);
+    request_read(ACCESS_READ, ADDR_COMMAND);
+    expect_count("clears of a lone write", clears_seen - seen, 1, 1);
+
+    // bit 0 without its strobe, other bits, the low address bits
+    wait_phase(0);
+    tower_mode = TOWERS_CONTINUOUS;
+    cycles(4 * 4);
+    accept_burst(2, ACCEPT_SPACING);
+    accept_burst(1, 1, 1);
+    void'(schedule_dropped_bc(cycle + 4));
+    cycles(4 * 4);
+    seen = clears_seen;
+    request_write(ADDR_COMMAND, 32'h0);
+    request_write(ADDR_COMMAND, 32'hFFFF_FFFE);
+    request_write(ADDR_COMMAND | 12'h1, 32'h0000_00FF, 4'b1110);
+    cycles(8);
+    request_read(ACCESS_STATUS);
+    expect_count("clears of writes without bit 0 and its strobe", clears_seen - seen, 0, 0);
+    request_write(ADDR_COMMAND | 12'h3, 32'h0000_0001, 4'b0001);
+    cycles(8);
+    request_read(ACCESS_STATUS);
+    expect_count("clears of a write with the low address bits set", clears_seen - seen, 1, 1);
+    accept_burst(2, ACCEPT_SPACING);
+    wait_idle_readout();
+  endtask
+
+  // accepts, dropped accepts and dropped BCs in each port cycle from C - 4 to C + 4
+  task automatic clear_offsets();
+    for (int alignment = 0; alignment < 2; alignment++) begin
+      restart_slots(alignment);
+      for (int offset = -5; offset <= 4; offset++) begin
+        int phase = ((3 - offset) % 4 + 4) % 4;
+        bit with_bc = phase_reachable(phase);
+        longint execution = plan_clear(48, with_bc ? phase : -1);
+        schedule_pulses(execution + 1 + offset, execution + 1 + (offset + 2 > 4 ? offset + 2 : 4));
+        if (with_bc) void'(schedule_dropped_bc(execution + 1 + offset));
+        clear_at(execution);
+        wait_until(execution + 24);
+        request_read(ACCESS_STATUS);
+        note_offsets();
+      end
+    end
+    wait_idle_readout();
+    for (int offset = -4; offset <= 4; offset++) begin
+      if (!stored_offset[offset + 4] || !dropped_offset[offset + 4] || !bc_offset[offset + 4]) begin
+        fail($sformatf("offset %0d from C lacks a stored accept (%b), a dropped accept (%b) or a dropped BC (%b)", offset,
+                       stored_offset[offset + 4], dropped_offset[offset + 4], bc_offset[offset + 4]));
+      end
+    end
+  endtask
+
+  // header drop counts with drops and stores on both sides of C
+  task automatic clear_header();
+    int patterns[6][$] = '{'{-40, -39, -38, 24},
+                           '{-2, -1, 0, 64},
+                           '{-30, -29, -28, -27, -1, 0, 1, 2, 40, 60},
+                           '{-31, -30, -29, 0, 1, 30},
+                           '{-3, -2, -1, 0, 20},
+                           '{-24, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 40}};
+    int drops[6] = '{2, 2, 6, 3, 3, 11};
+    int flagged = flagged_fragments;
+    foreach (patterns[k]) begin
+      longint execution;
+      longint first_drops = drop_cycles.size();
+      wait_idle_readout();
+      execution = plan_clear(48);
+      for (int j = 0; j < patterns[k].size(); j++) schedule_pulses(execution + 1 + patterns[k][j], execution + 1 + patterns[k][j]);
+      void'(schedule_dropped_bc(execution - 12));
+      clear_at(execution);
+      wait_until(execution + 1 + patterns[k][$] + 12);
+      request_read(ACCESS_STATUS);
+      if (verbose) foreach (drop_cycles[d]) if (d >= first_drops) $display("drop at C + %0d", drop_cycles[d] - execution - 1);
+      expect_count($sformatf("pulses dropped in pattern %0d", k), drop_cycles.size() - first_drops, drops[k], drops[k]);
+    end
+    wait_idle_readout();
+    if (flagged_fragments - flagged < 4) fail("too few headers after the clears carry drops");
+  endtask
+
+  // header drop counts near and past saturation, with a clear inside a long run of drops
+  task automatic clear_saturation();
+    int flagged = flagged_fragments;
+    longint execution;
+    wait_idle_readout();
+    execution = plan_clear(24);
+    schedule_pulses(execution + 12, execution + 12 + 230);
+    clear_at(execution);
+    wait_until(execution + 12 + 230 + 20);
+    schedule_pulses(cycle + 4, cycle + 4);
+    cycles(12);
+    wait_idle_readout();
+    execution = plan_clear(140);
+    schedule_pulses(execution + 1 - 120, execution + 1 + 260);
+    clear_at(execution);
+    wait_until(execution + 1 + 260 + 20);
+    schedule_pulses(cycle + 4, cycle + 4);
+    cycles(12);
+    request_read(ACCESS_STATUS);
+    wait_idle_readout();
+    expect_count("headers after long runs of drops", flagged_fragments - flagged, 2, 2);
+  endtask
+
+  // each count read at the clear's execution edge and at the next two axi_clk edges
+  task automatic clear_reads();
+    logic [11:0] counters[3] = '{ADDR_DROPPED_ACCEPTS, ADDR_EVENT_COUNT, ADDR_DROPPED_BCS};
+    for (int k = 0; k < 9; k++) begin
+      logic [11:0] address = counters[k % 3];
+      longint execution = plan_clear(48);
+      longint bc = schedule_dropped_bc(execution - 8);
+      void'(schedule_dropped_bc(bc + 4));
+      void'(schedule_dropped_bc(bc + 8));
+      schedule_pulses(execution - 9, execution + 9);
+      fork
+        clear_at(execution);
+        begin
+          read_at(address, execution - 12);
+          read_at(address, execution + 2 * (k / 3));
+          read_at(address, execution + 24);
+        end
+      join
+      wait_until(execution + 40);
+      request_read(ACCESS_STATUS);
+    end
+    wait_idle_readout();
+  endtask
+
+  // clears with their writes taken before the first responds
+  task automatic clear_back_to_back();
+    for (int round = 0; round < 4; round++) begin
+      longint execution = plan_clear(48);
+      int seen = clears_seen;
+      int count = round == 3 ? 3 : 2;
+      schedule_pulses(execution - 5, execution + 14);
+      void'(schedule_dropped_bc(execution - 4));
+      void'(schedule_dropped_bc(execution + 4));
+      fork
+        begin
+          for (int k = 0; k < count; k++) begin
+            request_write(ADDR_COMMAND, 32'h1, 4'hF,
+                          k == 0 ? execution - clear_delay : execution - clear_delay + 2 * k + 2 * (round % 3), ACCESS_POST);
+          end
+          while (write_responses.size() < count) axi_step();
+          for (int k = 0; k < count; k++) begin
+            response item = write_responses.pop_front();
+            if (item.resp != OKAY) fail("clear taken behind another write not answered OKAY");
+          end
+        end
+        begin
+          logic [11:0] counters[3] = '{ADDR_EVENT_COUNT, ADDR_DROPPED_ACCEPTS, ADDR_DROPPED_BCS};
+          int pick_counter = 0;
+          while (cycle < execution + 40) begin
+            request_read(ACCESS_READ, counters[pick_counter]);
+            pick_counter = (pick_counter + 1) % 3;
+          end
+        end
+      join
+      expect_count("clears executed back to back", clears_seen - seen, count, count);
+      for (int k = 1; k < count && clears_seen - seen == count; k++) begin
+        longint spacing = clear_edges[clear_edges.size() - count + k] - clear_edges[clear_edges.size() - count + k - 1];
+        if (spacing < 4) fail($sformatf("two clears executed %0d cycles apart", spacing));
+      end
+      request_read(ACCESS_STATUS);
+    end
+    wait_idle_readout();
+  endtask
+
+  // the clear next to a CONTROL write, both orders, with the jets and headers that follow
+  task automatic clear_control();
+    logic [31:0] control = pileup_revision ? 32'h3 : 32'h1;
+    int suppressed = suppressed_fragments;
+    for (int order = 0; order < 4; order++) begin
+      int seen = clears_seen;
+      int checked = fragments_checked;
+      logic [31:0] value = order < 2 ? control : 32'h0;
+      accept_burst(2, ACCEPT_SPACING);
+      axi_step();
+      if (order % 2 == 0) begin
+        request_write(ADDR_CONTROL, value, 4'hF, -1, ACCESS_POST);
+        request_write(ADDR_COMMAND, 32'h1, 4'hF, -1, ACCESS_POST);
+      end else begin
+        request_write(ADDR_COMMAND, 32'h1, 4'hF, -1, ACCESS_POST);
+        request_write(ADDR_CONTROL, value, 4'hF, -1, ACCESS_POST);
+      end
+      while (write_responses.size() < 2) axi_step();
+      for (int k = 0; k < 2; k++) begin
+        response item = write_responses.pop_front();
+        if (item.resp != OKAY) fail("CONTROL or COMMAND write in a burst not answered OKAY");
+      end
+      expect_count("clears in a burst with CONTROL", clears_seen - seen, 1, 1);
+      request_read(ACCESS_READ, ADDR_CONTROL);
+      request_read(ACCESS_READ, ADDR_SEED);
+      request_read(ACCESS_READ, ADDR_LATENCY);
+      settle_config();
+      cycles(4 * CLEAR_LATENCY);
+      accept_burst(4, ACCEPT_SPACING);
+      wait_idle_readout();
+      request_read(ACCESS_STATUS);
+      expect_count("fragments after a burst with CONTROL", fragments_checked - checked, 6, 6);
+      if (order == 1 && suppressed_fragments - suppressed < 4) fail("no suppressed fragments after CONTROL was set with a clear");
+    end
+  endtask
+
+  // the run starting in each slot phase
+  task automatic clear_phases();
+    bit seen_phase[4];
+    for (int alignment = 0; alignment < 2; alignment++) begin
+      restart_slots(alignment);
+      for (int phase = 0; phase < 4; phase++) begin
+        if (!phase_reachable(phase)) continue;
+        for (int round = 0; round < 2; round++) begin
+          longint execution = plan_clear(40 + 4 * round, phase);
+          schedule_pulses(execution - 3, execution + 3);
+          void'(schedule_dropped_bc(execution - 2));
+          void'(schedule_dropped_bc(execution + 3));
+          clear_at(execution);
+          wait_until(execution + 20);
+          request_read(ACCESS_STATUS);
+          accept_burst(1, ACCEPT_SPACING);
+          seen_phase[phase_of(execution + 1)] = 1;
+        end
+      end
+    end
+    wait_idle_readout();
+    foreach (seen_phase[k]) if (!seen_phase[k]) fail($sformatf("no clear started its run in phase %0d", k));
+  endtask
+
+  // old-run events of every count, over before the clear's transfer starts
+  function automatic void schedule_history(longint execution);
+    schedule_pulses(execution - 30, execution - 28);
+    void'(schedule_dropped_bc(execution - 26));
+  endfunction
+
+  // a core reset asserted in each cycle from before the clear's execution to after the core takes it
+  task automatic clear_core_resets();
+    logic [11:0] counters[3] = '{ADDR_EVENT_COUNT, ADDR_DROPPED_ACCEPTS, ADDR_DROPPED_BCS};
+    for (int offset = -2; offset <= 6; offset++) begin
+      longint execution = plan_clear(40);
+      schedule_history(execution);
+      fork
+        clear_at(execution);
+        begin
+          wait_until(execution + offset - 1);
+          core_reset_pulse(4);
+          schedule_pulses(core_release_cycle + 3, core_release_cycle + 6);
+        end
+        begin
+          wait_until(execution - 12);
+          read_at(counters[(offset + 2) % 3], execution + 2 * ((offset + 2) % 3));
+        end
+      join
+      wait_running();
+      cycles(24);
+      request_read(ACCESS_STATUS);
+      accept_burst(1, ACCEPT_SPACING);
+      cycles(4 * 4);
+    end
+    wait_idle_readout();
+  endtask
+
+  // the clear's run starting before, at and after the first port cycle after a core reset
+  task automatic clear_after_core_reset();
+    for (int offset = -3; offset <= 3; offset++) begin
+      longint execution;
+      longint release_cycle;
+      wait_idle_readout();
+      execution = plan_clear(48);
+      release_cycle = execution + 1 - offset - 3;
+      if (cycle >= release_cycle - 6) begin
+        fail("bench planned a core reset in the past");
+        continue;
+      end
+      schedule_pulses(release_cycle + 3, release_cycle + 8);
+      fork
+        clear_at(execution);
+        begin
+          wait_until(release_cycle - 5);
+          core_reset_pulse(4);
+        end
+      join
+      if (core_release_cycle != release_cycle) fail($sformatf("core reset released in cycle %0d, planned %0d",
+                                                              core_release_cycle, release_cycle));
+      wait_running();
+      cycles(24);
+      request_read(ACCESS_STATUS);
+      accept_burst(2, ACCEPT_SPACING);
+    end
+    wait_idle_readout();
+  endtask
+
+  // An axi reset that falls in the axi_clk cycle ending at the execution edge
+  // may or may not let the clear through, and only the counts tell.
+  task automatic resolve_clear(longint execution);
+    logic [31:0] data;
+    bit kept;
+    bit applied;
+    request_read(ACCESS_RAW_READ, ADDR_EVENT_COUNT);
+    data = raw_read_data;
+    kept = counter_allows(ADDR_EVENT_COUNT, read_exec_cycle, data);
+    boundaries.push_back('{execution + CLEAR_READ_DELAY, execution + 1});
+    applied = counter_allows(ADDR_EVENT_COUNT, read_exec_cycle, data);
+    void'(boundaries.pop_back());
+    if (applied && !kept) begin
+      clear_executed(execution);
+      unsure_applied++;
+    end else if (kept && !applied) begin
+      unsure_kept++;
+    end else begin
+      fail($sformatf("EVENT_COUNT 0x%08h after an axi reset at the clear fits %s", data, kept ? "both outcomes" : "neither outcome"));
+    end
+  endtask
+
+  // an axi reset falling in each core cycle from before the clear's transfer to after its execution
+  task automatic clear_axi_resets();
+    for (int offset = -5; offset <= 5; offset++) begin
+      longint execution = plan_clear(40);
+      int seen = clears_seen;
+      schedule_history(execution);
+      fork
+        request_write(ADDR_COMMAND, 32'h1, 4'hF, execution - clear_delay);
+        begin
+          wait_until(execution + offset);
+          axi_reset_assert();
+          cycles(8);
+          axi_reset_n = 1;
+        end
+      join
+      cycles(12);
+      if (offset == -2 || offset == -1) begin
+        if (clears_seen != seen) fail("bench took a clear whose execution edge the axi reset overlapped");
+        resolve_clear(execution);
+      end else begin
+        expect_count($sformatf("clears with the axi reset %0d cycles from the execution edge", offset), clears_seen - seen,
+                     offset >= 0 ? 1 : 0, offset >= 0 ? 1 : 0);
+      end
+      request_read(ACCESS_STATUS);
+      request_write(ADDR_LATENCY, CLEAR_LATENCY);
+      settle_config();
+      accept_burst(1, ACCEPT_SPACING);
+    end
+    wait_idle_readout();
+  endtask
+
+  // a clear taken at the first axi_clk edge that can take a transfer after an axi reset
+  task automatic clear_after_axi_reset();
+    for (int round = 0; round < 2; round++) begin
+      longint first_high;
+      longint transfer;
+      longint execution;
+      schedule_history(cycle + 40);
+      wait_until(cycle + 20);
+      axi_step();
+      axi_reset_assert();
+      cycles(8 + round);
+      axi_reset_n = 1;
+      first_high = is_axi_edge(cycle + 1) ? cycle + 1 : cycle + 2;
+      transfer = first_high + 6;
+      execution = transfer + clear_delay;
+      schedule_pulses(execution - 3, execution + 5);
+      void'(schedule_dropped_bc(execution - 3));
+      void'(schedule_dropped_bc(execution + 2));
+      clear_at(execution);
+      if (write_taken_cycle != transfer) fail($sformatf("clear after the axi reset taken in cycle %0d, expected %0d",
+                                                        write_taken_cycle, transfer));
+      wait_until(execution + 24);
+      request_read(ACCESS_STATUS);
+      request_write(ADDR_LATENCY, CLEAR_LATENCY);
+      settle_config();
+      accept_burst(1, ACCEPT_SPACING);
+    end
+    wait_idle_readout();
+  endtask
+
+  task automatic clear_report();
+    $display("NOTE %0d clears, %0d of them with an axi reset at the execution edge carried out and %0d not",
+             clears_seen, unsure_applied, unsure_kept);
+  endtask
+
+  initial read_server();
+  initial write_server();
+
+  bit clear_requested = 0;
+  bit clear_finished = 0;
+  event clear_start;
+  event clear_end;
+
+  initial begin
+    while (!clear_requested) @(clear_start);
+    test_clear();
+    clear_finished = 1;
+    -> clear_end;
+  end
+
+  task automatic test_clear();
+    clear_setup();
+    clear_alone();
+    clear_offsets();
+    clear_header();
+    clear_saturation();
+    clear_reads();
+    clear_back_to_back();
+    clear_control();
+    clear_phases();
+    clear_core_resets();
+    clear_after_core_reset();
+    clear_axi_resets();
+    clear_after_axi_reset();
+    drain();
+    clear_report();
   endtask
 
   // event numbers across bit 21 of the counter, from 2^21 pulses with no slot
@@ -734,11 +1388,11 @@
   endtask
 
   // address and data phases only, the response is collected by the caller
-  task automatic axi_post_write(logic [11:0] address, logic [31:0] data);
+  task automatic axi_post_write(logic [11:0] address, logic [31:0] data, longint at = -1);
     bit address_done = 0;
     bit data_done = 0;
     axi_step();
-    while (s_axi_awvalid || s_axi_wvalid) axi_step();
+    while (s_axi_awvalid || s_axi_wvalid || cycle + 2 < at) axi_step();
     s_axi_awvalid = 1;
     s_axi_awaddr = address;
     s_axi_wvalid = 1;
@@ -757,8 +1411,21 @@
     end
   endtask
 
+  // several tests separated by commas run one after another
   task automatic run_test();
-    case (test_name)
+    string names[$];
+    int first = 0;
+    for (int k = 0; k <= test_name.len(); k++) begin
+      if (k == test_name.len() || test_name[k] == ",") begin
+        names.push_back(test_name.substr(first, k - 1));
+        first = k + 1;
+      end
+    end
+    foreach (names[k]) run_one(names[k]);
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "event_count": test_event_count();
       "workload": test_workload();
       "burst_latency": test_burst_latency();
@@ -771,6 +1438,11 @@
       "registers": test_registers();
       "review_cases": test_review_cases();
       "random": test_random();
-      default: fail($sformatf("no test named %s", test_name));
+      "clear": begin
+        clear_requested = 1;
+        -> clear_start;
+        while (!clear_finished) @(clear_end);
+      end
+      default: fail($sformatf("no test named %s", name));
     endcase
   endtask
