--- a/rtl/wou.sv
+++ b/rtl/wou.sv
@@ -159,6 +159,7 @@
 
   // INTERNAL NETS
   logic               ingress_enable;
+  logic               flag_hold;
   logic               tables_init_done;
   logic               completion_init_done;
   logic               tables_ready;
@@ -472,6 +473,7 @@
     .flag_valid         (flag_valid),
     .flag_room          (flag_room),
     .flag_room_behind   (flag_room_behind),
+    .flag_hold          (flag_hold),
     .flag_address       (flag_address),
     .flag_data          (flag_data),
     .flag_strobe        (flag_strobe),
@@ -504,6 +506,7 @@
     .core_reset_early    (core_reset_early),
     .core_reset          (core_reset),
     .ctrl_ingress_enable (ingress_enable),
+    .ctrl_flag_hold      (flag_hold),
     .init_done           (tables_ready),
     .idle                (idle),
     .event_unexpected_b  (event_unexpected_b),
--- a/rtl/wou_completion.sv
+++ b/rtl/wou_completion.sv
@@ -31,6 +31,7 @@
   output logic [3:0]        flag_valid,
   input  logic [3:0]        flag_room,
   input  logic [3:0]        flag_room_behind,
+  input  logic              flag_hold,         // CTRL.flag_hold: dispatch no flag
   output logic [3:0][47:4]  flag_address,
   output logic [3:0][127:0] flag_data,
   output logic [3:0][15:0]  flag_strobe,
@@ -187,6 +188,7 @@
     .load_zero        (load_zero),
     .flag_room        (flag_room),
     .flag_room_behind (flag_room_behind),
+    .flag_hold        (flag_hold),
     .live             (flag_live),
     .read_enable      (read_enable),
     .read_entry       (read_entry),
--- a/rtl/wou_regs.sv
+++ b/rtl/wou_regs.sv
@@ -16,6 +16,7 @@
   input  logic            core_reset_early,
   input  logic            core_reset,
   output logic            ctrl_ingress_enable,
+  output logic            ctrl_flag_hold,
 
   input  logic            init_done,
   input  logic            idle,
@@ -37,7 +38,7 @@
   // and the metal revision, which comes from tie cells in the layout
   localparam logic [23:0] ID_NAME = 24'h574F55;
   localparam logic [3:0] BASE_REVISION = 4'h2;
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
 
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_CTRL = 6'h01;
@@ -213,6 +214,13 @@
       ctrl_ingress_enable <= core_wdata[0];
   end
 
+  always_ff @(posedge clk) begin
+    if (core_reset)
+      ctrl_flag_hold <= 1'b0;
+    else if (write_ctrl)
+      ctrl_flag_hold <= core_wdata[1];
+  end
+
   // Write one to clear; an event in the clearing cycle is kept
   always_ff @(posedge clk) begin
     if (core_reset)
@@ -318,7 +326,7 @@
   always_comb begin
     case (core_addr)
       ADDR_ID: read_value = {ID_NAME, BASE_REVISION, metal_revision};
-      ADDR_CTRL: read_value = {31'd0, ctrl_ingress_enable};
+      ADDR_CTRL: read_value = {30'd0, ctrl_flag_hold, ctrl_ingress_enable};
       ADDR_STATUS: read_value = {30'd0, idle, init_done};
       ADDR_ERROR: read_value = {22'd0, error};
       ADDR_LAST_ERROR: read_value = {20'd0, last_error_id, last_error_bit};
--- a/rtl/wou_release.sv
+++ b/rtl/wou_release.sv
@@ -26,6 +26,7 @@
 
   input  logic [3:0]      flag_room,           // a flag sent now finds a slot at the port
   input  logic [3:0]      flag_room_behind,    // the same behind the flag sent last cycle
+  input  logic            flag_hold,           // dispatch no flag
   input  logic [63:0]     live,
   output logic            read_enable,         // flag store read of the selected entry
   output logic [5:0]      read_entry,
@@ -263,13 +264,14 @@
   end
 
   // A port that gets a flag this cycle takes another only if its slots
-  // leave room for both.
+  // leave room for both. The hold goes on the eligibility, ahead of every
+  // use of the selection, so a held flag leaves no trace in the state.
   logic [3:0] port_eligible;
   logic [1:0] last_port;
   logic [1:0] select_port;
 
   assign port_open = (flag_valid & flag_room_behind) | (~flag_valid & flag_room);
-  assign port_eligible = port_found & port_open;
+  assign port_eligible = port_found & port_open & ~{4{flag_hold}};
 
   always_comb begin
     select_port = last_port;
