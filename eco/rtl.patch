--- a/rtl/wou_ingress.sv
+++ b/rtl/wou_ingress.sv
@@ -541,7 +541,8 @@
       event_host_reject <= b_push & host_reject;
       event_beat_in <= w_accept;
       idle <= ~aw_main_valid & ~aw_skid_valid & ~w_main_valid & ~w_skid_valid & (slots_used == 6'd0)
-              & ~|header_stage_valid & ~table_valid & (flag_fill == 3'd0);
+              & ~|header_stage_valid & ~table_valid & (flag_fill == 3'd0)
+              & (b_fill == 3'd0) & ~b_valid;
     end
   end
 
