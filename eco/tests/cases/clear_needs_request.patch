diff --git a/rtl/spc_apb.sv b/rtl/spc_apb.sv
index a03fba5..476f97b 100644
--- a/rtl/spc_apb.sv
+++ b/rtl/spc_apb.sv
@@ -830,7 +830,7 @@ module spc_apb #(
       slot_error <= slot_error_set | (slot_error & ~(status_write & cmd_wdata[0]));
       retune_dropped <= retune_dropped_set | (retune_dropped & ~(status_write & cmd_wdata[1]));
       capt_done <= capt_done_set | (capt_done & ~(status_write & cmd_wdata[9]));
-      retune_merged <= retune_merged_set | (retune_merged & ~(status_write & cmd_wdata[10]));
+      retune_merged <= retune_merged_set | (retune_merged & ~(status_write & cmd_wdata[10] & req_sync));
     end
   end
 
