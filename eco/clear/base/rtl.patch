diff -ruN a/rtl/jfr_accept_queue.sv b/rtl/jfr_accept_queue.sv
--- a/rtl/jfr_accept_queue.sv
+++ b/rtl/jfr_accept_queue.sv
@@ -4,6 +4,7 @@
   input  logic                      clk,
   input  logic                      reset_n,
   input  logic                      sync_reset_n,
+  input  logic                      counter_clear,
 
   // port cycle
   input  logic                      l1_accept,
@@ -83,6 +84,10 @@
   logic [RING_SLOT_BITS-1:0] job_pointer [DERAND_SLOTS];
 
   logic [7:0]                drops_since_store;
+  logic [7:0]                drops_run;
+  logic [EVENT_BITS-1:0]     event_count_run;
+  logic [31:0]               dropped_accepts_run;
+  logic                      counter_clear_delayed;
   logic                      store_q;
   logic                      drop_q;
   logic                      sent_q;
@@ -134,6 +139,13 @@
   assign drop = accept_q && !store;
   assign history_load = store;
 
+  // counts of the current run
+  // Each count is cleared at the edge that takes the events of port cycle C,
+  // which for the counters behind drop_q is one edge after the others.
+  assign event_count_run = counter_clear ? '0 : event_count;
+  assign drops_run = counter_clear ? '0 : drops_since_store;
+  assign dropped_accepts_run = counter_clear_delayed ? '0 : dropped_accepts;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       since_previous <= 3'(ACCEPT_SPACING);
@@ -152,8 +164,10 @@
       end
       if (store) begin
         drops_since_store <= '0;
-      end else if (drop && drops_since_store != 8'hFF) begin
-        drops_since_store <= drops_since_store + 1'b1;
+      end else if (drop && drops_run != 8'hFF) begin
+        drops_since_store <= drops_run + 1'b1;
+      end else begin
+        drops_since_store <= drops_run;
       end
     end
   end
@@ -165,8 +179,8 @@
       record_drops <= '0;
       record_received <= '0;
     end else if (store) begin
-      record_event <= event_count;
-      record_drops <= drops_since_store;
+      record_event <= event_count_run;
+      record_drops <= drops_run;
       record_received <= named_received;
     end
   end
@@ -267,6 +281,14 @@
 
   always_ff @(posedge clk) begin
     if (!sync_reset_n) begin
+      counter_clear_delayed <= 1'b0;
+    end else begin
+      counter_clear_delayed <= counter_clear;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!sync_reset_n) begin
       occupancy <= '0;
       dropped_accepts <= '0;
       event_count <= '0;
@@ -276,12 +298,8 @@
       end else if (sent_q && !store_q) begin
         occupancy <= occupancy - 1'b1;
       end
-      if (drop_q) begin
-        dropped_accepts <= dropped_accepts + 1'b1;
-      end
-      if (accept_q) begin
-        event_count <= event_count + 1'b1;
-      end
+      dropped_accepts <= dropped_accepts_run + 32'(drop_q);
+      event_count <= event_count_run + EVENT_BITS'(accept_q);
     end
   end
 
diff -ruN a/rtl/jfr_bc_timing.sv b/rtl/jfr_bc_timing.sv
--- a/rtl/jfr_bc_timing.sv
+++ b/rtl/jfr_bc_timing.sv
@@ -4,6 +4,7 @@
   input  logic                      clk,
   input  logic                      reset_n,
   input  logic                      sync_reset_n,
+  input  logic                      counter_clear,
   input  logic                      test_enable,
 
   input  logic                      word_valid,
@@ -138,8 +139,8 @@
   always_ff @(posedge clk) begin
     if (!sync_reset_n) begin
       dropped_bcs <= '0;
-    end else if (slot_tick && slot_seen && !slot_received) begin
-      dropped_bcs <= dropped_bcs + 1'b1;
+    end else begin
+      dropped_bcs <= (counter_clear ? '0 : dropped_bcs) + 16'(slot_tick && slot_seen && !slot_received);
     end
   end
 
diff -ruN a/rtl/jfr_derandomizer.sv b/rtl/jfr_derandomizer.sv
--- a/rtl/jfr_derandomizer.sv
+++ b/rtl/jfr_derandomizer.sv
@@ -137,14 +137,17 @@
   end
 
   // two-cycle read path, per sram
+  // The checks are off while the local reset is low. Its synchronizer can
+  // first assert it just after a clock edge, and that edge still clocks these
+  // registers from their power-up state.
   for (genvar s = 0; s < DERAND_SRAMS; s++) begin : g_check
     property capture_two_cycles_after_read;
-      @(posedge clk)
+      @(posedge clk) disable iff (!reset_n)
         read_d2[s] |-> $past(sram_read[s], 2) && !$past(sram_read[s], 1);
     endproperty
 
     property no_back_to_back_read;
-      @(posedge clk)
+      @(posedge clk) disable iff (!reset_n)
         sram_read[s] |=> !sram_read[s];
     endproperty
 
@@ -153,7 +156,7 @@
   end
 
   property one_capture_source;
-    @(posedge clk)
+    @(posedge clk) disable iff (!reset_n)
       read_d2[0] |-> !read_d2[1];
   endproperty
 
diff -ruN a/rtl/jfr_latency_ring.sv b/rtl/jfr_latency_ring.sv
--- a/rtl/jfr_latency_ring.sv
+++ b/rtl/jfr_latency_ring.sv
@@ -264,18 +264,21 @@
   end
 
   // two-cycle read path
+  // The checks are off while the local reset is low. Its synchronizer can
+  // first assert it just after a clock edge, and that edge still clocks these
+  // registers from their power-up state.
   property capture_two_cycles_after_read;
-    @(posedge clk)
+    @(posedge clk) disable iff (!reset_n)
       read_d2 |-> $past(sram_read, 2) && !$past(sram_read, 1);
   endproperty
 
   property no_back_to_back_read;
-    @(posedge clk)
+    @(posedge clk) disable iff (!reset_n)
       sram_read |=> !sram_read;
   endproperty
 
   property read_apart_from_write;
-    @(posedge clk)
+    @(posedge clk) disable iff (!reset_n)
       sram_read |-> !sram_write;
   endproperty
 
diff -ruN a/rtl/jfr_readout.sv b/rtl/jfr_readout.sv
--- a/rtl/jfr_readout.sv
+++ b/rtl/jfr_readout.sv
@@ -4,6 +4,7 @@
   input  logic                               clk,
   input  logic                               reset_n,
   input  logic                               sync_reset_n,
+  input  logic                               counter_clear,
   input  logic                               test_enable,
 
   // ports
@@ -84,6 +85,7 @@
     .clk             (clk),
     .reset_n         (reset_n),
     .sync_reset_n    (sync_reset_n),
+    .counter_clear   (counter_clear),
     .l1_accept       (l1_accept),
     .slot_phase      (slot_phase),
     .slots_running   (slots_running),
diff -ruN a/rtl/jfr_register_file.sv b/rtl/jfr_register_file.sv
--- a/rtl/jfr_register_file.sv
+++ b/rtl/jfr_register_file.sv
@@ -18,6 +18,9 @@
   output logic [AXI_DATA_BITS-1:0]   read_data,
   output logic                       read_error,
 
+  // counter clear, read by the core
+  output logic                       counter_clear_request,
+
   // status from the core
   input  logic [15:0]                status_dropped_bcs,
   input  logic [3:0]                 status_occupancy,
@@ -33,7 +36,7 @@
 );
 
   localparam int WORD_BITS = AXI_ADDR_BITS - 2;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h11;
   localparam logic [31:0] ID_VALUE = {16'h4A46, REVISION, 8'(ETA_ROWS)};
 
   // word addresses
@@ -42,6 +45,7 @@
   localparam logic [WORD_BITS-1:0] WORD_SEED_THRESHOLD = 10'h002;
   localparam logic [WORD_BITS-1:0] WORD_LATENCY = 10'h003;
   localparam logic [WORD_BITS-1:0] WORD_SLICE_ID = 10'h004;
+  localparam logic [WORD_BITS-1:0] WORD_COMMAND = 10'h005;
   localparam logic [WORD_BITS-1:0] WORD_ROW_THRESHOLD = 10'h008;
   localparam logic [WORD_BITS-1:0] WORD_OCCUPANCY = 10'h010;
   localparam logic [WORD_BITS-1:0] WORD_DROPPED_ACCEPTS = 10'h011;
@@ -70,6 +74,7 @@
       WORD_SEED_THRESHOLD,
       WORD_LATENCY,
       WORD_SLICE_ID,
+      WORD_COMMAND,
       WORD_OCCUPANCY,
       WORD_DROPPED_ACCEPTS,
       WORD_EVENT_COUNT,
@@ -118,6 +123,16 @@
     end
   end
 
+  // A clear lasts one axi_clk cycle. The register is on the synchronous reset,
+  // so a reset never cuts it short between core_clk edges.
+  always_ff @(posedge clk) begin
+    if (!sync_reset_n) begin
+      counter_clear_request <= 1'b0;
+    end else begin
+      counter_clear_request <= write_enable && (write_address == WORD_COMMAND) && write_strobe[0] && write_data[0];
+    end
+  end
+
   for (genvar row = 0; row < ETA_ROWS; row++) begin : g_row_threshold
     always_ff @(posedge clk) begin
       if (!sync_reset_n) begin
@@ -151,6 +166,7 @@
       WORD_SEED_THRESHOLD: read_data = 32'(config_seed_threshold);
       WORD_LATENCY: read_data = 32'(config_latency);
       WORD_SLICE_ID: read_data = 32'(config_slice_id);
+      WORD_COMMAND: read_data = '0;
       WORD_OCCUPANCY: read_data = 32'(status_occupancy);
       WORD_DROPPED_ACCEPTS: read_data = status_dropped_accepts;
       WORD_EVENT_COUNT: read_data = 32'(status_event_count);
diff -ruN a/rtl/jfr_registers.sv b/rtl/jfr_registers.sv
--- a/rtl/jfr_registers.sv
+++ b/rtl/jfr_registers.sv
@@ -7,6 +7,7 @@
   input  logic                       axi_sync_reset_n,
   input  logic                       core_clk,
   input  logic                       core_reset_n,
+  input  logic                       core_sync_reset_n,
   input  logic                       test_enable,
 
   // axi4-lite slave
@@ -38,6 +39,9 @@
   input  logic [31:0]                status_dropped_accepts,
   input  logic [EVENT_BITS-1:0]      status_event_count,
 
+  // counter clear, one core_clk cycle
+  output logic                       counter_clear,
+
   // configuration for the core
   output logic [SUM_BITS-1:0]        cfg_seed_threshold,
   output logic [LATENCY_BITS-1:0]    cfg_latency,
@@ -63,6 +67,7 @@
   logic [LATENCY_BITS-1:0]    config_latency;
   logic [7:0]                 config_slice_id;
   logic [ETA_ROWS*TOWER_BITS-1:0] config_row_thresholds;
+  logic                       counter_clear_request;
 
   jfr_axi_slave u_axi_slave (
     .clk           (axi_clk),
@@ -108,6 +113,7 @@
     .read_address           (read_address),
     .read_data              (read_data),
     .read_error             (read_error),
+    .counter_clear_request  (counter_clear_request),
     .status_dropped_bcs     (status_dropped_bcs),
     .status_occupancy       (status_occupancy),
     .status_dropped_accepts (status_dropped_accepts),
@@ -119,6 +125,16 @@
     .config_row_thresholds  (config_row_thresholds)
   );
 
+  // The request is high for the two core_clk cycles of one axi_clk cycle,
+  // and the clear for the first of them.
+  always_ff @(posedge core_clk) begin
+    if (!core_sync_reset_n) begin
+      counter_clear <= 1'b0;
+    end else begin
+      counter_clear <= counter_clear_request && !counter_clear;
+    end
+  end
+
   jfr_config_shadow #(
     .SEED_THRESHOLD_RESET (SEED_THRESHOLD_RESET),
     .LATENCY_RESET        (LATENCY_RESET)
diff -ruN a/rtl/jfr_slice.sv b/rtl/jfr_slice.sv
--- a/rtl/jfr_slice.sv
+++ b/rtl/jfr_slice.sv
@@ -55,6 +55,7 @@
 
   logic core_rst_n;
   logic core_sync_rst_n;
+  logic counter_clear;
   logic axi_rst_n;
   logic axi_sync_rst_n;
 
@@ -104,6 +105,7 @@
     .clk                (core_clk),
     .reset_n            (core_rst_n),
     .sync_reset_n       (core_sync_rst_n),
+    .counter_clear      (counter_clear),
     .test_enable        (scan_enable),
     .tower_valid        (tower_valid),
     .tower_first        (tower_first),
@@ -133,6 +135,7 @@
     .clk                (core_clk),
     .reset_n            (core_rst_n),
     .sync_reset_n       (core_sync_rst_n),
+    .counter_clear      (counter_clear),
     .test_enable        (scan_enable),
     .l1_accept          (l1_accept),
     .readout_ready      (readout_ready),
@@ -167,6 +170,7 @@
     .axi_sync_reset_n       (axi_sync_rst_n),
     .core_clk               (core_clk),
     .core_reset_n           (core_rst_n),
+    .core_sync_reset_n      (core_sync_rst_n),
     .test_enable            (scan_enable),
     .s_axi_awvalid          (s_axi_awvalid),
     .s_axi_awready          (s_axi_awready),
@@ -187,6 +191,7 @@
     .s_axi_rresp            (s_axi_rresp),
     .slot_phase             (slot_phase),
     .slots_running          (slots_running),
+    .counter_clear          (counter_clear),
     .status_dropped_bcs     (status_dropped_bcs),
     .status_occupancy       (status_occupancy),
     .status_dropped_accepts (status_dropped_accepts),
diff -ruN a/rtl/jfr_trigger.sv b/rtl/jfr_trigger.sv
--- a/rtl/jfr_trigger.sv
+++ b/rtl/jfr_trigger.sv
@@ -4,6 +4,7 @@
   input  logic                               clk,
   input  logic                               reset_n,
   input  logic                               sync_reset_n,
+  input  logic                               counter_clear,
   input  logic                               test_enable,
 
   // tower bus
@@ -74,6 +75,7 @@
     .clk             (clk),
     .reset_n         (reset_n),
     .sync_reset_n    (sync_reset_n),
+    .counter_clear   (counter_clear),
     .test_enable     (test_enable),
     .word_valid      (word_valid),
     .word_first      (word_first),
