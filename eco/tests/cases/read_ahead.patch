diff --git a/rtl/spc_apb.sv b/rtl/spc_apb.sv
index a03fba5..10ab6d2 100644
--- a/rtl/spc_apb.sv
+++ b/rtl/spc_apb.sv
@@ -384,7 +384,7 @@ module spc_apb #(
   logic capt_done;
   logic retune_merged;
 
-  assign status_word = {21'd0, retune_merged, capt_done, capt_busy, sets_pending, pass_busy,
+  assign status_word = {21'd0, retune_merged | retune_merged_set, capt_done, capt_busy, sets_pending, pass_busy,
                         filled_l5, filled_l1, frame_aligned, retune_dropped, slot_error};
 
   // Counters
