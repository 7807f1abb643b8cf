diff --git a/rtl/spc_predictor.sv b/rtl/spc_predictor.sv
index 937be3f..dbc5b2d 100644
--- a/rtl/spc_predictor.sv
+++ b/rtl/spc_predictor.sv
@@ -97,7 +97,13 @@ module spc_predictor #(
   end
 
   // Flag a retune that replaces one of the same frame
-  assign retune_merged_set = |(rt_hit & acc_retuned);
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      retune_merged_set <= 1'b0;
+    end else begin
+      retune_merged_set <= |(rt_hit & acc_retuned);
+    end
+  end
 
   // Keep the newest retune of each source
   // Every gate is held open during reset, so that the registers behind it
