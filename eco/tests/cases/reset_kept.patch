diff --git a/rtl/spc_apb.sv b/rtl/spc_apb.sv
index a03fba5..ffcf636 100644
--- a/rtl/spc_apb.sv
+++ b/rtl/spc_apb.sv
@@ -825,7 +825,6 @@ module spc_apb #(
       slot_error <= 1'b0;
       retune_dropped <= 1'b0;
       capt_done <= 1'b0;
-      retune_merged <= 1'b0;
     end else begin
       slot_error <= slot_error_set | (slot_error & ~(status_write & cmd_wdata[0]));
       retune_dropped <= retune_dropped_set | (retune_dropped & ~(status_write & cmd_wdata[1]));
