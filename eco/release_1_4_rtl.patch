diff --git a/rtl/dtp_collector.sv b/rtl/dtp_collector.sv
index b442bbe..430851e 100644
--- a/rtl/dtp_collector.sv
+++ b/rtl/dtp_collector.sv
@@ -86,7 +86,8 @@ module dtp_collector (
   // ------------------------------------------------------------------
 
   // owed counts the null words still due to the current sub-frame, and
-  // dropping marks a sweep that arrived while the last one was being padded
+  // dropping marks a sweep that arrived while the last one was being padded.
+  // Only a sub-frame with a word in the FIFO is padded.
   logic [10:0] position;
   logic [10:0] owed;
   logic        skip;
@@ -103,7 +104,7 @@ module dtp_collector (
   assign live_word    = word_now && !discard_word && !dropping;
   assign take_word    = live_word && !skip && !fifo_full;
   assign drop_word    = live_word && (skip || fifo_full);
-  assign pad          = skip && owed != '0 && !fifo_full;
+  assign pad          = skip && owed != '0 && !fifo_full && position != '0;
   assign fifo_write   = take_word || pad;
   assign fifo_data    = skip ? NULL_WORD : word;
 
diff --git a/rtl/dtp_regs.sv b/rtl/dtp_regs.sv
index c26c3c5..c82b9b8 100644
--- a/rtl/dtp_regs.sv
+++ b/rtl/dtp_regs.sv
@@ -83,6 +83,8 @@ module dtp_regs (
   // before answering ERROR. A reset that ended just before the request still
   // shows for that long, through the domain's own reset synchronizer and the
   // three request stages, and an access right after the release must be taken.
+  // A request that rises while the read is out starts the wait again, and the
+  // read is sent again once the request clears.
   localparam int SETTLE_CYCLES = 6;
 
   // ------------------------------------------------------------------
@@ -334,7 +336,8 @@ module dtp_regs (
           end
           STATE_REMOTE: begin
             if (remote_request) begin
-              state <= STATE_ERROR_FIRST;
+              state        <= STATE_SETTLE;
+              settle_count <= '0;
             end else if (remote_done) begin
               state <= STATE_REPLY;
             end
@@ -538,7 +541,7 @@ module dtp_regs (
 
   // Wait three cycles after the capture before acknowledging. An hclk reset
   // seen in that time resets this end through the request synchronizer and
-  // drops the load.
+  // drops the load, and the pending copy keeps what it held.
   always_ff @(posedge core_clk or negedge core_end_rst_n) begin
     if (!core_end_rst_n) begin
       load_state  <= LOAD_IDLE;
@@ -572,7 +575,16 @@ module dtp_regs (
     end
   end
 
-  // Pending copy, kept through an hclk reset
+  // Pending copy, kept through an hclk reset. The offered copy is captured
+  // into the load registers and replaces the pending copy only once the load
+  // is done, so a valid pending copy stays takeable until then.
+  logic [15:0] load_accum;
+  logic [15:0] load_gap;
+  logic [2:0]  load_bin_shift;
+  logic [3:0]  load_gain;
+  logic [2:0]  load_loss_count;
+  logic [10:0] load_lock_thresh;
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       pending_valid <= 1'b0;
@@ -580,19 +592,30 @@ module dtp_regs (
     end else if (load_done) begin
       pending_valid <= 1'b1;
       reload_needed <= 1'b0;
-    end else if (load_capture || pending_take) begin
+    end else if (pending_take) begin
       pending_valid <= 1'b0;
     end
   end
 
   always_ff @(posedge core_clk) begin
     if (load_capture) begin
-      pending_accum       <= committed_accum;
-      pending_gap         <= committed_gap;
-      pending_bin_shift   <= committed_bin_shift;
-      pending_gain        <= committed_gain;
-      pending_loss_count  <= committed_loss_count;
-      pending_lock_thresh <= committed_lock_thresh;
+      load_accum       <= committed_accum;
+      load_gap         <= committed_gap;
+      load_bin_shift   <= committed_bin_shift;
+      load_gain        <= committed_gain;
+      load_loss_count  <= committed_loss_count;
+      load_lock_thresh <= committed_lock_thresh;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (load_done) begin
+      pending_accum       <= load_accum;
+      pending_gap         <= load_gap;
+      pending_bin_shift   <= load_bin_shift;
+      pending_gain        <= load_gain;
+      pending_loss_count  <= load_loss_count;
+      pending_lock_thresh <= load_lock_thresh;
     end
   end
 
