diff --git a/model/README.rst b/model/README.rst
index f5b63a2..111e59d 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -40,8 +40,8 @@ You check the model with
 
 which works through the kHz conversion, a candidate word and an RLS update
 worked out by hand, the correction over all 2^18 table and fraction pairs, RLS
-convergence of one spur, the loop delay, the set queue and a restart, and ends
-with ``N passed, 0 failed``.
+convergence of one spur, the loop delay, the set queue, the merge flag and a
+restart, and ends with ``N passed, 0 failed``.
 
 You write the test vectors with
 
@@ -181,6 +181,8 @@ Restart inside a block                     The whole block's hand-off is invalid
 ``UPDATE_COUNT``                           Counts every valid hand-off, also one whose
                                            write-back a restart then discards
 Dropped retune                             Leaves the working frequency unchanged
+Two retunes of one source in a dropped     ``STATUS.retune_merged`` is set as well as
+frame                                      ``STATUS.retune_dropped``
 Disabled slot in ``SLOT``, ``SLOT_FREQ``   Enable, band, source, order and frequency read 0;
                                            the generation is kept
 Lane enable                                Does not change the generation
diff --git a/model/spc_model.py b/model/spc_model.py
index 9a8763c..8d2fa83 100644
--- a/model/spc_model.py
+++ b/model/spc_model.py
@@ -53,6 +53,7 @@ STATUS_RETUNE_DROPPED = 1 << 1
 STATUS_ALIGNED = 1 << 2
 STATUS_FILLED_L1 = 1 << 3
 STATUS_FILLED_L5 = 1 << 4
+STATUS_RETUNE_MERGED = 1 << 10
 
 L1 = 0
 L5 = 1
@@ -283,6 +284,7 @@ class SpcModel:
         self.cand_count = 0
         self.commit_held = False
         self.retune_dropped = False
+        self.retune_merged = False
         self.slot_error = False
         self.update_count = 0
         self.sets_allocated = 0
@@ -318,6 +320,8 @@ class SpcModel:
                 self.slot_error = False
             if data & STATUS_RETUNE_DROPPED:
                 self.retune_dropped = False
+            if data & STATUS_RETUNE_MERGED:
+                self.retune_merged = False
         elif addr == ADDR_RLS_CFG:
             self.lambda_shift = data & 0x1F
             self.pll_shift = (data >> 8) & 0x1F
@@ -393,6 +397,8 @@ class SpcModel:
         if self.aligned and self.frame >= RING:
             word |= STATUS_FILLED_L1 | STATUS_FILLED_L5
         word |= len(self.pending) << 6
+        if self.retune_merged:
+            word |= STATUS_RETUNE_MERGED
         return word
 
     def slot_word(self, spur):
@@ -653,6 +659,10 @@ class SpcModel:
                 self.ring[band][frame % RING] = [1, i, q, 0, 0]
 
         # Merge the frame's retunes into a set
+        # A source retuned twice is flagged even when the frame is dropped.
+        sources = [(data >> 22) & 3 for data in retunes]
+        if len(set(sources)) < len(sources):
+            self.retune_merged = True
         commit = self.commit_held and len(self.pending) < SETS_MAX
         if retunes or commit:
             if len(self.pending) == SETS_MAX:
diff --git a/model/test_model.py b/model/test_model.py
index 9848f50..78c682c 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -211,6 +211,42 @@ def third_set_dropped():
     assert model.apb_read(spc.ADDR_STATUS) & 0xC0 == 0
 
 
+@test
+def retune_merged_flag():
+    model = one_spur_model()
+    retune = gen_cases.retune_word
+    merged = spc.STATUS_RETUNE_MERGED
+
+    # Retunes before alignment each make a set of their own
+    model.retune(retune(0, 392800))
+    model.retune(retune(0, 392900))
+    assert model.apb_read(spc.ADDR_STATUS) & merged == 0
+
+    # One retune a source in a frame, and one source in two frames
+    frames = {0: [retune(0, 393000), retune(1, 10000)], 1: [retune(0, 393100)]}
+    for frame in range(300):
+        model.step((0, 0), (0, 0), frames.get(frame, []))
+        assert model.apb_read(spc.ADDR_STATUS) & merged == 0
+
+    # Two retunes of one source in a frame; the later one wins
+    model.step((0, 0), (0, 0), [retune(2, 9990), retune(0, 393300), retune(2, 10010)])
+    assert model.apb_read(spc.ADDR_STATUS) & merged == merged
+    assert model.work_freq[2] == spc.khz_to_freq(10010)
+
+    # Only a write of 1 to bit 10 clears it
+    model.apb_write(spc.ADDR_STATUS, ~merged & spc.MASK32)
+    assert model.apb_read(spc.ADDR_STATUS) & merged == merged
+    model.apb_write(spc.ADDR_STATUS, merged)
+    assert model.apb_read(spc.ADDR_STATUS) & merged == 0
+
+    # A dropped frame is flagged too
+    model.step((0, 0), (0, 0), [retune(3, 19190)])
+    assert model.apb_read(spc.ADDR_STATUS) & (merged | 0xC2) == 0x80
+    model.step((0, 0), (0, 0), [retune(3, 19210), retune(3, 19230)])
+    assert model.apb_read(spc.ADDR_STATUS) & (merged | 0xC2) == merged | 0x82
+    assert model.retunes_dropped == 2
+
+
 @test
 def restart_at_the_marked_sample():
     model = one_spur_model()
diff --git a/rtl/pauridia_spc.sv b/rtl/pauridia_spc.sv
index a94f22e..3aa6c6c 100644
--- a/rtl/pauridia_spc.sv
+++ b/rtl/pauridia_spc.sv
@@ -92,6 +92,7 @@ module pauridia_spc #(
   logic             capt_done_set;
   logic             slot_error_set;
   logic             retune_dropped_set;
+  logic             retune_merged_set;
   logic             update_pulse;
   logic             pass_busy;
   logic [1:0]       sets_pending;
@@ -247,6 +248,7 @@ module pauridia_spc #(
     .sets_pending       (sets_pending),
     .cand_count         (cand_count),
     .retune_dropped_set (retune_dropped_set),
+    .retune_merged_set  (retune_merged_set),
     .work_freq          (work_freq),
     .slot_info          (slot_info),
     .slot_freq          (slot_freq)
@@ -560,6 +562,7 @@ module pauridia_spc #(
     .capt_rd_data       (capt_rd_data),
     .slot_error_set     (slot_error_set),
     .retune_dropped_set (retune_dropped_set),
+    .retune_merged_set  (retune_merged_set),
     .capt_done_set      (capt_done_set),
     .update_pulse       (update_pulse),
     .frame_aligned      (frame_aligned),
diff --git a/rtl/spc_apb.sv b/rtl/spc_apb.sv
index 8ef99d5..a03fba5 100644
--- a/rtl/spc_apb.sv
+++ b/rtl/spc_apb.sv
@@ -61,6 +61,7 @@ module spc_apb #(
   output logic                  capt_on_apply,
   input  logic                  slot_error_set,
   input  logic                  retune_dropped_set,
+  input  logic                  retune_merged_set,
   input  logic                  capt_done_set,
   input  logic                  update_pulse,
   input  logic                  frame_aligned,
@@ -381,9 +382,10 @@ module spc_apb #(
   logic slot_error;
   logic retune_dropped;
   logic capt_done;
+  logic retune_merged;
 
-  assign status_word = {22'd0, capt_done, capt_busy, sets_pending, pass_busy, filled_l5, filled_l1,
-                        frame_aligned, retune_dropped, slot_error};
+  assign status_word = {21'd0, retune_merged, capt_done, capt_busy, sets_pending, pass_busy,
+                        filled_l5, filled_l1, frame_aligned, retune_dropped, slot_error};
 
   // Counters
   logic [31:0] update_count;
@@ -823,10 +825,12 @@ module spc_apb #(
       slot_error <= 1'b0;
       retune_dropped <= 1'b0;
       capt_done <= 1'b0;
+      retune_merged <= 1'b0;
     end else begin
       slot_error <= slot_error_set | (slot_error & ~(status_write & cmd_wdata[0]));
       retune_dropped <= retune_dropped_set | (retune_dropped & ~(status_write & cmd_wdata[1]));
       capt_done <= capt_done_set | (capt_done & ~(status_write & cmd_wdata[9]));
+      retune_merged <= retune_merged_set | (retune_merged & ~(status_write & cmd_wdata[10]));
     end
   end
 
diff --git a/rtl/spc_predictor.sv b/rtl/spc_predictor.sv
index 9bb58d7..937be3f 100644
--- a/rtl/spc_predictor.sv
+++ b/rtl/spc_predictor.sv
@@ -37,6 +37,7 @@ module spc_predictor #(
   output logic [1:0]            sets_pending,
   output logic [8:0]            cand_count,
   output logic                  retune_dropped_set,
+  output logic                  retune_merged_set,
   output logic [159:0]          work_freq,
   output logic [32*4*LANES-1:0] slot_info,
   output logic [32*4*LANES-1:0] slot_freq
@@ -95,6 +96,9 @@ module spc_predictor #(
     end
   end
 
+  // Flag a retune that replaces one of the same frame
+  assign retune_merged_set = |(rt_hit & acc_retuned);
+
   // Keep the newest retune of each source
   // Every gate is held open during reset, so that the registers behind it
   // take their reset values even in a simulator that sees no reset edge.
