diff -ruN a/rtl/jfr_accept_queue.sv b/rtl/jfr_accept_queue.sv
--- a/rtl/jfr_accept_queue.sv
+++ b/rtl/jfr_accept_queue.sv
@@ -19,6 +19,7 @@
   output logic                      history_load,
   input  logic                      history_valid,
   input  logic [BC_ID_BITS-1:0]     history_bc_id,
+  input  logic                      history_pileup,
 
   // event record into the derandomizer
   output logic                      record_write,
@@ -173,7 +174,7 @@
 
   assign record_write = store;
   assign record_slot = allocate_pointer[SLOT_BITS-1:0];
-  assign record_info = {8'hA5, 8'h00, record_event, history_bc_id, 1'b0, 1'b0,
+  assign record_info = {8'hA5, 8'h00, record_event, history_bc_id, 1'b0, history_pileup,
                         record_drops != 8'h00, !(history_valid && &record_received), record_drops};
 
   // derandomizer slots, used and freed in accept order
diff -ruN a/rtl/jfr_config_shadow.sv b/rtl/jfr_config_shadow.sv
--- a/rtl/jfr_config_shadow.sv
+++ b/rtl/jfr_config_shadow.sv
@@ -15,6 +15,7 @@
 
   // configuration registers on the axi clock
   input  logic                           config_suppress,
+  input  logic                           config_pileup,
   input  logic [SUM_BITS-1:0]            config_seed_threshold,
   input  logic [LATENCY_BITS-1:0]        config_latency,
   input  logic [7:0]                     config_slice_id,
@@ -22,6 +23,7 @@
 
   // shadow copies for the core
   output logic                           cfg_suppress,
+  output logic                           cfg_pileup,
   output logic [SUM_BITS-1:0]            cfg_seed_threshold,
   output logic [LATENCY_BITS-1:0]        cfg_latency,
   output logic [7:0]                     cfg_slice_id,
@@ -45,12 +47,14 @@
   always_ff @(posedge shadow_clk or negedge reset_n) begin
     if (!reset_n) begin
       cfg_suppress <= 1'b0;
+      cfg_pileup <= 1'b0;
       cfg_seed_threshold <= SEED_THRESHOLD_RESET;
       cfg_latency <= LATENCY_RESET;
       cfg_slice_id <= 8'd0;
       cfg_row_thresholds <= '0;
     end else begin
       cfg_suppress <= config_suppress;
+      cfg_pileup <= config_pileup;
       cfg_seed_threshold <= config_seed_threshold;
       cfg_latency <= config_latency;
       cfg_slice_id <= config_slice_id;
diff -ruN a/rtl/jfr_jet_history.sv b/rtl/jfr_jet_history.sv
--- a/rtl/jfr_jet_history.sv
+++ b/rtl/jfr_jet_history.sv
@@ -17,13 +17,15 @@
   input  logic                      jet_list_valid,
   input  logic [JET_LIST_BITS-1:0]  jet_list,
   input  logic [RING_SLOT_BITS-1:0] jet_list_pointer,
+  input  logic                      jet_list_pileup,
 
   // named entry, read in the cycle after the accept's port cycle
   input  logic [LATENCY_BITS-1:0]   cfg_latency,
   input  logic                      load,
   output logic [JET_LIST_BITS-1:0]  named_jets,
   output logic [BC_ID_BITS-1:0]     named_bc_id,
-  output logic                      named_valid
+  output logic                      named_valid,
+  output logic                      named_pileup
 );
 
   localparam int INDEX_BITS = $clog2(HISTORY_DEPTH);
@@ -53,6 +55,7 @@
   logic [BC_ID_BITS-1:0]     write_bc_id;
 
   logic [HISTORY_DEPTH-1:0]  entry_valid;
+  logic [HISTORY_DEPTH-1:0]  entry_pileup;
   logic [BC_ID_BITS-1:0]     entry_bc_id [HISTORY_DEPTH];
   logic [JET_LIST_BITS-1:0]  entry_jets [HISTORY_DEPTH];
 
@@ -143,6 +146,7 @@
   for (genvar i = 0; i < HISTORY_DEPTH; i++) begin : g_entry
     logic                     entry_clk;
     logic                     valid;
+    logic                     pileup;
     logic [BC_ID_BITS-1:0]    bc_id;
     logic [JET_LIST_BITS-1:0] jets;
 
@@ -156,9 +160,11 @@
     always_ff @(posedge entry_clk or negedge reset_n) begin
       if (!reset_n) begin
         valid <= 1'b0;
+        pileup <= 1'b0;
         bc_id <= '0;
       end else begin
         valid <= jet_write;
+        pileup <= jet_write && jet_list_pileup;
         bc_id <= write_bc_id;
       end
     end
@@ -169,6 +175,7 @@
     end
 
     assign entry_valid[i] = valid;
+    assign entry_pileup[i] = pileup;
     assign entry_bc_id[i] = bc_id;
     assign entry_jets[i] = jets;
   end
@@ -186,10 +193,12 @@
   always_ff @(posedge named_clk or negedge reset_n) begin
     if (!reset_n) begin
       named_valid <= 1'b0;
+      named_pileup <= 1'b0;
       named_bc_id <= '0;
       named_entry_jets <= '0;
     end else begin
       named_valid <= entry_valid[named_index];
+      named_pileup <= entry_pileup[named_index];
       named_bc_id <= entry_bc_id[named_index];
       named_entry_jets <= entry_jets[named_index];
     end
diff -ruN a/rtl/jfr_local_max.sv b/rtl/jfr_local_max.sv
--- a/rtl/jfr_local_max.sv
+++ b/rtl/jfr_local_max.sv
@@ -8,9 +8,9 @@
   input  logic                                             load,
   input  logic [SUM_BITS-1:0]                              cfg_seed_threshold,
   input  logic                                             sums_valid,
-  input  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]  core_sums,
-  input  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]         halo_row_sums,
-  input  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]           halo_column_sums,
+  input  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS:0]    core_sums,
+  input  logic [1:0][FRAME_COLS-1:0][SUM_BITS:0]           halo_row_sums,
+  input  logic [1:0][ETA_ROWS-1:0][SUM_BITS:0]             halo_column_sums,
 
   output logic                                             candidates_valid,
   output logic [CANDIDATES-1:0][JET_BITS-1:0]              candidates
@@ -18,8 +18,8 @@
 
   localparam int BLOCK_COLS = PHI_COLS / 2;
 
-  // sums in frame order, partial sums on the halo
-  logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][SUM_BITS-1:0] window;
+  // sums in frame order, partial sums on the halo, all less the row offset plus 2^14
+  logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][SUM_BITS:0]   window;
 
   // strict compares of each core sum against its east and upper neighbours
   logic [ETA_ROWS-1:0][PHI_COLS-1:0] beats_east;
@@ -34,13 +34,13 @@
 
   // extended sum array
   for (genvar col = 0; col < FRAME_COLS; col++) begin : g_halo_rows
-    assign window[0][col] = SUM_BITS'(halo_row_sums[0][col]);
-    assign window[FRAME_ROWS-1][col] = SUM_BITS'(halo_row_sums[1][col]);
+    assign window[0][col] = halo_row_sums[0][col];
+    assign window[FRAME_ROWS-1][col] = halo_row_sums[1][col];
   end
 
   for (genvar eta = 0; eta < ETA_ROWS; eta++) begin : g_window_rows
-    assign window[eta+1][0] = SUM_BITS'(halo_column_sums[0][eta]);
-    assign window[eta+1][FRAME_COLS-1] = SUM_BITS'(halo_column_sums[1][eta]);
+    assign window[eta+1][0] = halo_column_sums[0][eta];
+    assign window[eta+1][FRAME_COLS-1] = halo_column_sums[1][eta];
     for (genvar phi = 0; phi < PHI_COLS; phi++) begin : g_core
       assign window[eta+1][phi+1] = core_sums[eta][phi];
     end
@@ -51,7 +51,7 @@
   // side takes its complement as the non-strict result.
   for (genvar eta = 0; eta < ETA_ROWS; eta++) begin : g_eta
     for (genvar phi = 0; phi < PHI_COLS; phi++) begin : g_phi
-      logic [SUM_BITS-1:0] sum;
+      logic [SUM_BITS:0]   sum;
       logic                above_threshold;
       logic                beats_west;
       logic                beats_south_west;
@@ -59,7 +59,7 @@
       logic                beats_south_east;
 
       assign sum = core_sums[eta][phi];
-      assign above_threshold = sum >= cfg_seed_threshold;
+      assign above_threshold = sum >= {1'b1, cfg_seed_threshold};
 
       assign beats_east[eta][phi] = sum > window[eta+1][phi+2];
       assign beats_north_west[eta][phi] = sum > window[eta+2][phi];
diff -ruN a/rtl/jfr_readout.sv b/rtl/jfr_readout.sv
--- a/rtl/jfr_readout.sv
+++ b/rtl/jfr_readout.sv
@@ -26,6 +26,7 @@
   input  logic                               jet_list_valid,
   input  logic [JET_LIST_BITS-1:0]           jet_list,
   input  logic [RING_SLOT_BITS-1:0]          jet_list_pointer,
+  input  logic                               jet_list_pileup,
 
   // configuration
   input  logic [LATENCY_BITS-1:0]            cfg_latency,
@@ -45,6 +46,7 @@
   logic [JET_LIST_BITS-1:0]    named_jets;
   logic [BC_ID_BITS-1:0]       named_bc_id;
   logic                        named_valid;
+  logic                        named_pileup;
 
   logic                        record_write;
   logic [2:0]                  record_slot;
@@ -95,6 +97,7 @@
     .history_load    (history_load),
     .history_valid   (named_valid),
     .history_bc_id   (named_bc_id),
+    .history_pileup  (named_pileup),
     .record_write    (record_write),
     .record_slot     (record_slot),
     .record_info     (record_info),
@@ -130,11 +133,13 @@
     .jet_list_valid   (jet_list_valid),
     .jet_list         (jet_list),
     .jet_list_pointer (jet_list_pointer),
+    .jet_list_pileup  (jet_list_pileup),
     .cfg_latency      (cfg_latency),
     .load             (history_load),
     .named_jets       (named_jets),
     .named_bc_id      (named_bc_id),
-    .named_valid      (named_valid)
+    .named_valid      (named_valid),
+    .named_pileup     (named_pileup)
   );
 
   // towers of the last 128 slots
diff -ruN a/rtl/jfr_register_file.sv b/rtl/jfr_register_file.sv
--- a/rtl/jfr_register_file.sv
+++ b/rtl/jfr_register_file.sv
@@ -26,6 +26,7 @@
 
   // configuration
   output logic                       config_suppress,
+  output logic                       config_pileup,
   output logic [SUM_BITS-1:0]        config_seed_threshold,
   output logic [LATENCY_BITS-1:0]    config_latency,
   output logic [7:0]                 config_slice_id,
@@ -33,7 +34,7 @@
 );
 
   localparam int WORD_BITS = AXI_ADDR_BITS - 2;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [31:0] ID_VALUE = {16'h4A46, REVISION, 8'(ETA_ROWS)};
 
   // word addresses
@@ -99,12 +100,14 @@
   always_ff @(posedge clk) begin
     if (!sync_reset_n) begin
       config_suppress <= 1'b0;
+      config_pileup <= 1'b0;
       config_seed_threshold <= SEED_THRESHOLD_RESET;
       config_latency <= LATENCY_RESET;
       config_slice_id <= 8'd0;
     end else begin
       if (write_control && write_strobe[0]) begin
         config_suppress <= write_data[0];
+        config_pileup <= write_data[1];
       end
       if (write_seed_threshold) begin
         config_seed_threshold <= (seed_threshold_merged == '0) ? SUM_BITS'(1) : seed_threshold_merged;
@@ -147,7 +150,7 @@
     read_error = 1'b0;
     case (read_address)
       WORD_ID: read_data = ID_VALUE;
-      WORD_CONTROL: read_data = {31'd0, config_suppress};
+      WORD_CONTROL: read_data = {30'd0, config_pileup, config_suppress};
       WORD_SEED_THRESHOLD: read_data = 32'(config_seed_threshold);
       WORD_LATENCY: read_data = 32'(config_latency);
       WORD_SLICE_ID: read_data = 32'(config_slice_id);
diff -ruN a/rtl/jfr_registers.sv b/rtl/jfr_registers.sv
--- a/rtl/jfr_registers.sv
+++ b/rtl/jfr_registers.sv
@@ -42,6 +42,7 @@
   output logic [SUM_BITS-1:0]        cfg_seed_threshold,
   output logic [LATENCY_BITS-1:0]    cfg_latency,
   output logic                       cfg_suppress,
+  output logic                       cfg_pileup,
   output logic [ETA_ROWS*TOWER_BITS-1:0] cfg_row_thresholds,
   output logic [7:0]                 cfg_slice_id
 );
@@ -59,6 +60,7 @@
   logic                       read_error;
 
   logic                       config_suppress;
+  logic                       config_pileup;
   logic [SUM_BITS-1:0]        config_seed_threshold;
   logic [LATENCY_BITS-1:0]    config_latency;
   logic [7:0]                 config_slice_id;
@@ -113,6 +115,7 @@
     .status_dropped_accepts (status_dropped_accepts),
     .status_event_count     (status_event_count),
     .config_suppress        (config_suppress),
+    .config_pileup          (config_pileup),
     .config_seed_threshold  (config_seed_threshold),
     .config_latency         (config_latency),
     .config_slice_id        (config_slice_id),
@@ -129,11 +132,13 @@
     .slot_phase            (slot_phase),
     .slots_running         (slots_running),
     .config_suppress       (config_suppress),
+    .config_pileup         (config_pileup),
     .config_seed_threshold (config_seed_threshold),
     .config_latency        (config_latency),
     .config_slice_id       (config_slice_id),
     .config_row_thresholds (config_row_thresholds),
     .cfg_suppress          (cfg_suppress),
+    .cfg_pileup            (cfg_pileup),
     .cfg_seed_threshold    (cfg_seed_threshold),
     .cfg_latency           (cfg_latency),
     .cfg_slice_id          (cfg_slice_id),
diff -ruN a/rtl/jfr_slice.sv b/rtl/jfr_slice.sv
--- a/rtl/jfr_slice.sv
+++ b/rtl/jfr_slice.sv
@@ -70,10 +70,12 @@
   logic                            jet_list_valid;
   logic [JET_LIST_BITS-1:0]        jet_list;
   logic [RING_SLOT_BITS-1:0]       jet_list_pointer;
+  logic                            jet_list_pileup;
 
   logic [SUM_BITS-1:0]             cfg_seed_threshold;
   logic [LATENCY_BITS-1:0]         cfg_latency;
   logic                            cfg_suppress;
+  logic                            cfg_pileup;
   logic [ETA_ROWS*TOWER_BITS-1:0]  cfg_row_thresholds;
   logic [7:0]                      cfg_slice_id;
 
@@ -110,6 +112,7 @@
     .tower_data         (tower_data),
     .bc_reset           (bc_reset),
     .cfg_seed_threshold (cfg_seed_threshold),
+    .cfg_pileup         (cfg_pileup),
     .jet_valid          (jet_valid),
     .jet_first          (jet_first),
     .jet_data           (jet_data),
@@ -125,6 +128,7 @@
     .jet_list_valid     (jet_list_valid),
     .jet_list           (jet_list),
     .jet_list_pointer   (jet_list_pointer),
+    .jet_list_pileup    (jet_list_pileup),
     .dropped_bcs        (status_dropped_bcs)
   );
 
@@ -151,6 +155,7 @@
     .jet_list_valid     (jet_list_valid),
     .jet_list           (jet_list),
     .jet_list_pointer   (jet_list_pointer),
+    .jet_list_pileup    (jet_list_pileup),
     .cfg_latency        (cfg_latency),
     .cfg_suppress       (cfg_suppress),
     .cfg_row_thresholds (cfg_row_thresholds),
@@ -194,6 +199,7 @@
     .cfg_seed_threshold     (cfg_seed_threshold),
     .cfg_latency            (cfg_latency),
     .cfg_suppress           (cfg_suppress),
+    .cfg_pileup             (cfg_pileup),
     .cfg_row_thresholds     (cfg_row_thresholds),
     .cfg_slice_id           (cfg_slice_id)
   );
diff -ruN a/rtl/jfr_trigger.sv b/rtl/jfr_trigger.sv
--- a/rtl/jfr_trigger.sv
+++ b/rtl/jfr_trigger.sv
@@ -14,6 +14,7 @@
 
   // configuration
   input  logic [SUM_BITS-1:0]                cfg_seed_threshold,
+  input  logic                               cfg_pileup,
 
   // jets
   output logic                               jet_valid,
@@ -37,6 +38,7 @@
   output logic                               jet_list_valid,
   output logic [JET_LIST_BITS-1:0]           jet_list,
   output logic [RING_SLOT_BITS-1:0]          jet_list_pointer,
+  output logic                               jet_list_pileup,
 
   // status
   output logic [15:0]                        dropped_bcs
@@ -47,9 +49,9 @@
   logic [3:0]                                      phase_active;
 
   logic                                            sums_valid;
-  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0] core_sums;
-  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]        halo_row_sums;
-  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]          halo_column_sums;
+  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS:0]   core_sums;
+  logic [1:0][FRAME_COLS-1:0][SUM_BITS:0]          halo_row_sums;
+  logic [1:0][ETA_ROWS-1:0][SUM_BITS:0]            halo_column_sums;
 
   logic                                            candidates_valid;
   logic [CANDIDATES-1:0][JET_BITS-1:0]             candidates;
@@ -97,10 +99,12 @@
     .load             (slot_tick),
     .frame_valid      (slot_received),
     .frame            (frame_towers),
+    .cfg_pileup       (cfg_pileup),
     .sums_valid       (sums_valid),
     .core_sums        (core_sums),
     .halo_row_sums    (halo_row_sums),
-    .halo_column_sums (halo_column_sums)
+    .halo_column_sums (halo_column_sums),
+    .list_pileup      (jet_list_pileup)
   );
 
   jfr_local_max u_local_max (
diff -ruN a/rtl/jfr_window_sum.sv b/rtl/jfr_window_sum.sv
--- a/rtl/jfr_window_sum.sv
+++ b/rtl/jfr_window_sum.sv
@@ -8,20 +8,32 @@
   input  logic                                                 load,
   input  logic                                                 frame_valid,
   input  logic [FRAME_TOWERS*TOWER_BITS-1:0]                   frame,
+  input  logic                                                 cfg_pileup,
 
   output logic                                                 sums_valid,
-  output logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]      core_sums,
-  output logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]             halo_row_sums,
-  output logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]               halo_column_sums
+  output logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS:0]        core_sums,
+  output logic [1:0][FRAME_COLS-1:0][SUM_BITS:0]               halo_row_sums,
+  output logic [1:0][ETA_ROWS-1:0][SUM_BITS:0]                 halo_column_sums,
+
+  // enable of the slot whose jet list is on the list port
+  output logic                                                 list_pileup
 );
 
-  localparam int PARTIAL_BITS = SUM_BITS - 1;
   localparam int ROW_BITS = TOWER_BITS + 2;
   localparam int PAIR_BITS = TOWER_BITS + 1;
+  localparam int BIASED_BITS = SUM_BITS + 1;
+  localparam int PRODUCT_BITS = SUM_BITS + 4;
+  localparam logic [BIASED_BITS-1:0] BIAS = BIASED_BITS'(1) << SUM_BITS;
+  localparam int LIST_SLOT_LAG = 3;
 
   logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][TOWER_BITS-1:0] towers;
   logic [FRAME_ROWS-1:0][PHI_COLS-1:0][ROW_BITS-1:0]     row_sums;
   logic [FRAME_ROWS-1:0][1:0][PAIR_BITS-1:0]             edge_pairs;
+  logic [ETA_ROWS-1:0][SUM_BITS-1:0]                     row_totals;
+  logic [ETA_ROWS-1:0][BIASED_BITS-1:0]                  bias_less_offsets;
+  logic [ETA_ROWS-1:0][BIASED_BITS-1:0]                  bias_less_offset_q;
+  logic [ETA_ROWS-1:0][BIASED_BITS-1:0]                  row_bias;
+  logic [LIST_SLOT_LAG-1:0]                              pileup_history_q;
   logic                                                  gated_clk;
 
   assign towers = frame;
@@ -37,6 +49,16 @@
     assign edge_pairs[row][1] = PAIR_BITS'(towers[row][FRAME_COLS-2]) + PAIR_BITS'(towers[row][FRAME_COLS-1]);
   end
 
+  // pile-up offsets of this slot, for the sums of the next one
+  // Five horizontal sums cover core columns 0 to 14 of a row, so only the
+  // last core tower is added on its own.
+  for (genvar eta = 0; eta < ETA_ROWS; eta++) begin : g_offset
+    assign row_totals[eta] = SUM_BITS'(row_sums[eta+1][1]) + SUM_BITS'(row_sums[eta+1][4]) + SUM_BITS'(row_sums[eta+1][7])
+                           + SUM_BITS'(row_sums[eta+1][10]) + SUM_BITS'(row_sums[eta+1][13]) + SUM_BITS'(towers[eta+1][PHI_COLS]);
+    assign bias_less_offsets[eta] = BIAS - BIASED_BITS'((PRODUCT_BITS'(row_totals[eta]) * PRODUCT_BITS'(9)) >> 4);
+    assign row_bias[eta] = cfg_pileup ? bias_less_offset_q[eta] : BIAS;
+  end
+
   // vertical sums, loaded in the cycle after the last word
   jfr_clock_gate u_gate (
     .clk         (clk),
@@ -45,36 +67,49 @@
     .gated_clk   (gated_clk)
   );
 
+  // The offsets load with the sums, so the sums of a slot always meet the
+  // offsets of the slot before it, and an unreceived slot leaves none.
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
       sums_valid <= 1'b0;
+      bias_less_offset_q <= {ETA_ROWS{BIAS}};
+      pileup_history_q <= '0;
     end else begin
       sums_valid <= frame_valid;
+      bias_less_offset_q <= frame_valid ? bias_less_offsets : {ETA_ROWS{BIAS}};
+      pileup_history_q <= {pileup_history_q[LIST_SLOT_LAG-2:0], cfg_pileup};
     end
   end
 
+  // Every sum is kept as its difference with the row offset plus 2^14, which
+  // orders the differences as unsigned numbers. No clamp is needed, because a
+  // seed is above a threshold of at least 1 and so beats any sum that a clamp
+  // would have raised to zero in the same way.
   always_ff @(posedge gated_clk) begin
     for (int eta = 0; eta < ETA_ROWS; eta++) begin
       for (int phi = 0; phi < PHI_COLS; phi++) begin
-        core_sums[eta][phi] <= SUM_BITS'(row_sums[eta][phi]) + SUM_BITS'(row_sums[eta+1][phi]) + SUM_BITS'(row_sums[eta+2][phi]);
+        core_sums[eta][phi] <= BIASED_BITS'(row_sums[eta][phi]) + BIASED_BITS'(row_sums[eta+1][phi]) + BIASED_BITS'(row_sums[eta+2][phi]) + row_bias[eta];
       end
     end
 
-    // partial sums of the halo rows, corners from the edge pairs
+    // halo rows take the offset of the core row beside them, corners from the edge pairs
     for (int side = 0; side < 2; side++) begin
-      halo_row_sums[side][0] <= PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)][0]) + PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][0]);
-      halo_row_sums[side][FRAME_COLS-1] <= PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)][1]) + PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][1]);
+      halo_row_sums[side][0] <= BIASED_BITS'(edge_pairs[side*(FRAME_ROWS-2)][0]) + BIASED_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][0]) + row_bias[side*(ETA_ROWS-1)];
+      halo_row_sums[side][FRAME_COLS-1] <= BIASED_BITS'(edge_pairs[side*(FRAME_ROWS-2)][1]) + BIASED_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][1]) + row_bias[side*(ETA_ROWS-1)];
       for (int phi = 0; phi < PHI_COLS; phi++) begin
-        halo_row_sums[side][phi+1] <= PARTIAL_BITS'(row_sums[side*(FRAME_ROWS-2)][phi]) + PARTIAL_BITS'(row_sums[side*(FRAME_ROWS-2)+1][phi]);
+        halo_row_sums[side][phi+1] <= BIASED_BITS'(row_sums[side*(FRAME_ROWS-2)][phi]) + BIASED_BITS'(row_sums[side*(FRAME_ROWS-2)+1][phi]) + row_bias[side*(ETA_ROWS-1)];
       end
     end
 
-    // partial sums of the halo columns
+    // halo columns take the offset of their own row
     for (int side = 0; side < 2; side++) begin
       for (int eta = 0; eta < ETA_ROWS; eta++) begin
-        halo_column_sums[side][eta] <= PARTIAL_BITS'(edge_pairs[eta][side]) + PARTIAL_BITS'(edge_pairs[eta+1][side]) + PARTIAL_BITS'(edge_pairs[eta+2][side]);
+        halo_column_sums[side][eta] <= BIASED_BITS'(edge_pairs[eta][side]) + BIASED_BITS'(edge_pairs[eta+1][side]) + BIASED_BITS'(edge_pairs[eta+2][side]) + row_bias[eta];
       end
     end
   end
 
+  // the enable of slot n meets its jet list three slot ticks later, as the list pointer does
+  assign list_pileup = pileup_history_q[LIST_SLOT_LAG-1];
+
 endmodule
