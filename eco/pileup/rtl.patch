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
@@ -171,7 +172,7 @@
 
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
 
@@ -142,6 +145,7 @@
   for (genvar i = 0; i < HISTORY_DEPTH; i++) begin : g_entry
     logic                     entry_clk;
     logic                     valid;
+    logic                     pileup;
     logic [BC_ID_BITS-1:0]    bc_id;
     logic [JET_LIST_BITS-1:0] jets;
 
@@ -155,9 +159,11 @@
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
@@ -168,6 +174,7 @@
     end
 
     assign entry_valid[i] = valid;
+    assign entry_pileup[i] = pileup;
     assign entry_bc_id[i] = bc_id;
     assign entry_jets[i] = jets;
   end
@@ -183,10 +190,12 @@
   always_ff @(posedge named_clk or negedge reset_n) begin
     if (!reset_n) begin
       named_valid <= 1'b0;
+      named_pileup <= 1'b0;
       named_bc_id <= '0;
       named_jets <= '0;
     end else begin
       named_valid <= entry_valid[named_index];
+      named_pileup <= entry_pileup[named_index];
       named_bc_id <= entry_bc_id[named_index];
       named_jets <= entry_valid[named_index] ? entry_jets[named_index] : '0;
     end
diff -ruN a/rtl/jfr_jet_output.sv b/rtl/jfr_jet_output.sv
--- a/rtl/jfr_jet_output.sv
+++ b/rtl/jfr_jet_output.sv
@@ -19,20 +19,20 @@
   output logic [RING_SLOT_BITS-1:0]         jet_list_pointer
 );
 
-  // The list of slot n reaches the readout in phase 1 of slot n+3.
+  // The list of slot n reaches the readout in phase 2 of slot n+3.
   localparam int LIST_SLOT_LAG = 3;
 
   logic [1:0] word;
   logic       gated_clk;
 
   // jet list to the readout
-  assign jet_list_valid = jets_valid && (slot_phase == 2'd1);
+  assign jet_list_valid = jets_valid && (slot_phase == 2'd2);
   assign jet_list = jets;
   assign jet_list_pointer = current_pointer - RING_SLOT_BITS'(LIST_SLOT_LAG);
 
-  // The sorted list is held from phase 1 to phase 0, so word w is taken in
-  // phase w+1 and leaves one cycle later.
-  assign word = slot_phase - 2'd1;
+  // The sorted list is held from phase 2 to phase 1, so word w is taken in
+  // phase w+2 and leaves one cycle later.
+  assign word = slot_phase - 2'd2;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
diff -ruN a/rtl/jfr_pileup_subtract.sv b/rtl/jfr_pileup_subtract.sv
--- a/rtl/jfr_pileup_subtract.sv
+++ b/rtl/jfr_pileup_subtract.sv
@@ -0,0 +1,135 @@
+module jfr_pileup_subtract
+  import jfr_pkg::*;
+(
+  input  logic                                             clk,
+  input  logic                                             reset_n,
+  input  logic                                             test_enable,
+
+  // frame of the closing slot
+  input  logic                                             slot_tick,
+  input  logic                                             slot_received,
+  input  logic [FRAME_TOWERS*TOWER_BITS-1:0]               frame,
+  input  logic                                             cfg_pileup,
+
+  // window sums
+  input  logic                                             load,
+  input  logic                                             sums_valid,
+  input  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]  core_sums,
+  input  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]         halo_row_sums,
+  input  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]           halo_column_sums,
+
+  // corrected sums
+  output logic                                             corrected_valid,
+  output logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]  corrected_core_sums,
+  output logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]         corrected_halo_row_sums,
+  output logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]           corrected_halo_column_sums,
+
+  // enable of the slot whose jet list is on the list port
+  output logic                                             list_pileup
+);
+
+  localparam int PARTIAL_BITS = SUM_BITS - 1;
+  localparam int PRODUCT_BITS = SUM_BITS + 4;
+  localparam int LIST_SLOT_LAG = 3;
+
+  logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][TOWER_BITS-1:0] towers;
+  logic [ETA_ROWS-1:0][SUM_BITS-1:0]                     row_totals;
+  logic [ETA_ROWS-1:0][SUM_BITS-1:0]                     row_sum_q;
+  logic                                                  row_received_q;
+  logic [ETA_ROWS-1:0][SUM_BITS-1:0]                     offset_q;
+  logic [LIST_SLOT_LAG-1:0]                              enable_history_q;
+  logic                                                  slot_clk;
+  logic                                                  stage_clk;
+
+  // the borrow of the subtraction selects zero
+  function automatic logic [SUM_BITS-1:0] clamped_difference(logic [SUM_BITS-1:0] sum, logic [SUM_BITS-1:0] offset);
+    logic [SUM_BITS:0] difference;
+    difference = {1'b0, sum} - {1'b0, offset};
+    return difference[SUM_BITS] ? '0 : difference[SUM_BITS-1:0];
+  endfunction
+
+  assign towers = frame;
+
+  // core row totals of the closing slot
+  always_comb begin
+    for (int eta = 0; eta < ETA_ROWS; eta++) begin
+      row_totals[eta] = '0;
+      for (int phi = 0; phi < PHI_COLS; phi++) begin
+        row_totals[eta] = row_totals[eta] + SUM_BITS'(towers[eta+1][phi+1]);
+      end
+    end
+  end
+
+  // row sums and offsets, one slot apart
+  // Both load at the same slot tick, so the offsets always come from the row
+  // sums of the slot before the one whose window sums load with them.
+  jfr_clock_gate u_slot_gate (
+    .clk         (clk),
+    .enable      (slot_tick),
+    .test_enable (test_enable),
+    .gated_clk   (slot_clk)
+  );
+
+  // The enable of a slot reaches the end of the history with that slot's jet
+  // list, three slot ticks later, as the list pointer does.
+  always_ff @(posedge slot_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      row_received_q <= 1'b0;
+      enable_history_q <= '0;
+    end else begin
+      row_received_q <= slot_received;
+      enable_history_q <= {enable_history_q[LIST_SLOT_LAG-2:0], cfg_pileup};
+    end
+  end
+
+  // The enable is taken with the offsets rather than at the subtraction. The
+  // shadow copy holds one value from phase 0 to phase 3, so both see the same.
+  always_ff @(posedge slot_clk) begin
+    row_sum_q <= row_totals;
+    for (int eta = 0; eta < ETA_ROWS; eta++) begin
+      if (cfg_pileup && row_received_q) begin
+        offset_q[eta] <= SUM_BITS'((PRODUCT_BITS'(row_sum_q[eta]) * PRODUCT_BITS'(9)) >> 4);
+      end else begin
+        offset_q[eta] <= '0;
+      end
+    end
+  end
+
+  // subtraction stage
+  jfr_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (load),
+    .test_enable (test_enable),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      corrected_valid <= 1'b0;
+    end else begin
+      corrected_valid <= sums_valid;
+    end
+  end
+
+  // Halo rows take the offset of the core row beside them, so that their
+  // partial sums stay lower bounds of the neighbouring slice's corrected sums.
+  always_ff @(posedge stage_clk) begin
+    for (int eta = 0; eta < ETA_ROWS; eta++) begin
+      for (int phi = 0; phi < PHI_COLS; phi++) begin
+        corrected_core_sums[eta][phi] <= clamped_difference(core_sums[eta][phi], offset_q[eta]);
+      end
+      for (int side = 0; side < 2; side++) begin
+        corrected_halo_column_sums[side][eta] <= PARTIAL_BITS'(clamped_difference(SUM_BITS'(halo_column_sums[side][eta]), offset_q[eta]));
+      end
+    end
+
+    for (int side = 0; side < 2; side++) begin
+      for (int col = 0; col < FRAME_COLS; col++) begin
+        corrected_halo_row_sums[side][col] <= PARTIAL_BITS'(clamped_difference(SUM_BITS'(halo_row_sums[side][col]), offset_q[side*(ETA_ROWS-1)]));
+      end
+    end
+  end
+
+  assign list_pileup = enable_history_q[LIST_SLOT_LAG-1];
+
+endmodule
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
@@ -94,6 +96,7 @@
     .history_load    (history_load),
     .history_valid   (named_valid),
     .history_bc_id   (named_bc_id),
+    .history_pileup  (named_pileup),
     .record_write    (record_write),
     .record_slot     (record_slot),
     .record_info     (record_info),
@@ -129,11 +132,13 @@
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
diff -ruN a/rtl/jfr_sort_top8.sv b/rtl/jfr_sort_top8.sv
--- a/rtl/jfr_sort_top8.sv
+++ b/rtl/jfr_sort_top8.sv
@@ -101,7 +101,7 @@
   assign stage_next[6] = exchange(merge(stage_value[5], INPUTS / 2), JETS, 4, 2 * JETS);
   assign stage_next[7] = exchange(exchange(stage_value[6], JETS, 2, 2 * JETS), JETS, 1, 2 * JETS);
 
-  // stage registers, loaded in the cycles T+3 to T+9
+  // stage registers, loaded in the cycles T+4 to T+10
   for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
     localparam int COUNT = (stage <= 3) ? FILLED : (stage <= 5) ? INPUTS / 2 : JETS;
 
@@ -111,7 +111,7 @@
 
     jfr_clock_gate u_gate (
       .clk         (clk),
-      .enable      (phase_active[(stage + 1) % 4]),
+      .enable      (phase_active[(stage + 2) % 4]),
       .test_enable (test_enable),
       .gated_clk   (gated_clk)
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
@@ -51,6 +53,11 @@
   logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]        halo_row_sums;
   logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]          halo_column_sums;
 
+  logic                                            corrected_valid;
+  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0] corrected_core_sums;
+  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]        corrected_halo_row_sums;
+  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]          corrected_halo_column_sums;
+
   logic                                            candidates_valid;
   logic [CANDIDATES-1:0][JET_BITS-1:0]             candidates;
 
@@ -103,16 +110,36 @@
     .halo_column_sums (halo_column_sums)
   );
 
+  jfr_pileup_subtract u_pileup (
+    .clk                        (clk),
+    .reset_n                    (reset_n),
+    .test_enable                (test_enable),
+    .slot_tick                  (slot_tick),
+    .slot_received              (slot_received),
+    .frame                      (frame_towers),
+    .cfg_pileup                 (cfg_pileup),
+    .load                       (phase_active[1]),
+    .sums_valid                 (sums_valid),
+    .core_sums                  (core_sums),
+    .halo_row_sums              (halo_row_sums),
+    .halo_column_sums           (halo_column_sums),
+    .corrected_valid            (corrected_valid),
+    .corrected_core_sums        (corrected_core_sums),
+    .corrected_halo_row_sums    (corrected_halo_row_sums),
+    .corrected_halo_column_sums (corrected_halo_column_sums),
+    .list_pileup                (jet_list_pileup)
+  );
+
   jfr_local_max u_local_max (
     .clk                (clk),
     .reset_n            (reset_n),
     .test_enable        (test_enable),
-    .load               (phase_active[1]),
+    .load               (phase_active[2]),
     .cfg_seed_threshold (cfg_seed_threshold),
-    .sums_valid         (sums_valid),
-    .core_sums          (core_sums),
-    .halo_row_sums      (halo_row_sums),
-    .halo_column_sums   (halo_column_sums),
+    .sums_valid         (corrected_valid),
+    .core_sums          (corrected_core_sums),
+    .halo_row_sums      (corrected_halo_row_sums),
+    .halo_column_sums   (corrected_halo_column_sums),
     .candidates_valid   (candidates_valid),
     .candidates         (candidates)
   );
