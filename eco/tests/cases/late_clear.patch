diff --git a/rtl/spc_apb.sv b/rtl/spc_apb.sv
index a03fba5..a53d51e 100644
--- a/rtl/spc_apb.sv
+++ b/rtl/spc_apb.sv
@@ -383,6 +383,7 @@ module spc_apb #(
   logic retune_dropped;
   logic capt_done;
   logic retune_merged;
+  logic merged_clear;
 
   assign status_word = {21'd0, retune_merged, capt_done, capt_busy, sets_pending, pass_busy,
                         filled_l5, filled_l1, frame_aligned, retune_dropped, slot_error};
@@ -826,11 +827,13 @@ module spc_apb #(
       retune_dropped <= 1'b0;
       capt_done <= 1'b0;
       retune_merged <= 1'b0;
+      merged_clear <= 1'b0;
     end else begin
       slot_error <= slot_error_set | (slot_error & ~(status_write & cmd_wdata[0]));
       retune_dropped <= retune_dropped_set | (retune_dropped & ~(status_write & cmd_wdata[1]));
       capt_done <= capt_done_set | (capt_done & ~(status_write & cmd_wdata[9]));
-      retune_merged <= retune_merged_set | (retune_merged & ~(status_write & cmd_wdata[10]));
+      merged_clear <= status_write & cmd_wdata[10];
+      retune_merged <= retune_merged_set | (retune_merged & ~merged_clear);
     end
   end
 
