--- a/rtl/wou_regs.sv
+++ b/rtl/wou_regs.sv
@@ -38,7 +38,7 @@
   // and the metal revision, which comes from tie cells in the layout
   localparam logic [23:0] ID_NAME = 24'h574F55;
   localparam logic [3:0] BASE_REVISION = 4'h2;
-  localparam logic [3:0] METAL_REVISION = 4'h1;
+  localparam logic [3:0] METAL_REVISION = 4'h2;
 
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_CTRL = 6'h01;
@@ -142,9 +142,12 @@
       access <= access_start;
   end
 
+  // The core reset never clears the acknowledge. It only stops it rising,
+  // so an acknowledged transfer keeps reg_ack high until reg_req falls and
+  // is not taken as a new access when the reset ends.
   always_ff @(posedge clk) begin
     if (core_reset_early)
-      core_ack <= 1'b0;
+      core_ack <= core_ack & request_synced;
     else
       core_ack <= access | (core_ack & request_synced);
   end
