diff -ruN a/rtl/jfr_bc_timing.sv b/rtl/jfr_bc_timing.sv
--- a/rtl/jfr_bc_timing.sv
+++ b/rtl/jfr_bc_timing.sv
@@ -136,11 +136,15 @@
   end
 
   // dropped bc counter, read by the axi clock
+  // The count saturates: at 16'hFFFF it holds until a core reset or a counter
+  // clear. A drop in a clear's cycle still counts 1 after the clear, at
+  // saturation too.
   always_ff @(posedge clk) begin
     if (!sync_reset_n) begin
       dropped_bcs <= '0;
     end else begin
-      dropped_bcs <= (counter_clear ? '0 : dropped_bcs) + 16'(slot_tick && slot_seen && !slot_received);
+      dropped_bcs <= (counter_clear ? '0 : dropped_bcs)
+                   + 16'(slot_tick && slot_seen && !slot_received && (counter_clear || dropped_bcs != 16'hFFFF));
     end
   end
 
diff -ruN a/rtl/jfr_register_file.sv b/rtl/jfr_register_file.sv
--- a/rtl/jfr_register_file.sv
+++ b/rtl/jfr_register_file.sv
@@ -36,7 +36,7 @@
 );
 
   localparam int WORD_BITS = AXI_ADDR_BITS - 2;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h31;
   localparam logic [31:0] ID_VALUE = {16'h4A46, REVISION, 8'(ETA_ROWS)};
 
   // word addresses
