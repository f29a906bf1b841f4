--- a/tb/wou_tb_regs.svh
+++ b/tb/wou_tb_regs.svh
@@ -10,7 +10,7 @@
   localparam logic [5:0]  REG_ERROR_COUNTS   = 6'h08;
   localparam logic [5:0]  REG_OCCUPANCY      = 6'h09;
   localparam logic [5:0]  REG_OUTSTANDING    = 6'h0A;
-  localparam logic [31:0] ID_VALUE           = 32'h574F_5521;
+  localparam logic [31:0] ID_VALUE           = 32'h574F_5522;
 
   // REGISTER MASTER STATE
   bit           reg_command;                            // a transfer is asked for
