diff --git a/rtl/spc_predictor.sv b/rtl/spc_predictor.sv
index 937be3f..ae1d17d 100644
--- a/rtl/spc_predictor.sv
+++ b/rtl/spc_predictor.sv
@@ -97,7 +97,7 @@ module spc_predictor #(
   end
 
   // Flag a retune that replaces one of the same frame
-  assign retune_merged_set = |(rt_hit & acc_retuned);
+  assign retune_merged_set = |(rt_hit & acc_retuned) | (rt_valid & acc_commit);
 
   // Keep the newest retune of each source
   // Every gate is held open during reset, so that the registers behind it
