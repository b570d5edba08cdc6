diff -ruN a/rtl/cdc_fifo.v b/rtl/cdc_fifo.v
--- a/rtl/cdc_fifo.v
+++ b/rtl/cdc_fifo.v
@@ -272,19 +272,21 @@
         @(posedge clk) (DEPTH >= 5) && (DEPTH <= 7)
     );
 
+    // A disable condition is not sampled, so at the edge where a reset falls the property
+    // still runs, against a past value from before the reset. Such an edge is no step.
     write_pointer_steps_one_bit: assert property (
-        @(posedge clk) disable iff (rst) $onehot0(write_code ^ $past(write_code))
+        @(posedge clk) disable iff (rst) $past(rst) || $onehot0(write_code ^ $past(write_code))
     );
 
     read_pointer_steps_one_bit: assert property (
-        @(posedge lnk_clk) disable iff (lnk_rst) $onehot0(read_code ^ $past(read_code))
+        @(posedge lnk_clk) disable iff (lnk_rst) $past(lnk_rst) || $onehot0(read_code ^ $past(read_code))
     );
 
     // The link reads at most one entry per link cycle, so the read pointer as seen in
     // the core changes at most one bit per core cycle.
     read_pointer_synchronized_steps_one_bit: assert property (
         @(posedge clk) disable iff (rst || lnk_rst)
-            $onehot0(read_code_core ^ $past(read_code_core))
+            $past(rst) || $onehot0(read_code_core ^ $past(read_code_core))
     );
 
     // The core can write more than one entry per link cycle, so the write pointer seen
diff -ruN a/rtl/port_framer.v b/rtl/port_framer.v
--- a/rtl/port_framer.v
+++ b/rtl/port_framer.v
@@ -63,12 +63,44 @@
     wire [3:0]   needed;
     wire         released_at_end;
     wire [3:0]   needed_after;
+    reg          link_in_reset;
+    wire         link_reset_seen;
+    reg          link_stale;
+    wire         core_side_rst;
+
+    // Reset order of the two halves
+    // A short port reset can release the core half before the link half has acted, and
+    // until then the link side still shows its old acknowledge and read pointer. We keep
+    // the core side of the FIFO and handshake in reset until the link half is seen in
+    // reset, so that the core never reads state from before its own reset.
+    always @(posedge lnk_clk) begin
+        link_in_reset <= lnk_rst;
+    end
+
+    sync_2ff #(
+        .WIDTH (1)
+    ) u_link_reset_sync (
+        .clk (clk),
+        .rst (1'b0),
+        .d   (link_in_reset),
+        .q   (link_reset_seen)
+    );
+
+    always @(posedge clk) begin
+        if (rst) begin
+            link_stale <= 1'b1;
+        end else if (link_reset_seen) begin
+            link_stale <= 1'b0;
+        end
+    end
+
+    assign core_side_rst = rst | link_stale;
 
     cdc_fifo #(
         .DEPTH (DEPTH)
     ) u_fifo (
         .clk        (clk),
-        .rst        (rst),
+        .rst        (core_side_rst),
         .test_en    (test_en),
         .wr_en      (ent_valid),
         .wr_data    (ent_data),
@@ -83,7 +115,7 @@
 
     mode_handshake u_handshake (
         .clk             (clk),
-        .rst             (rst),
+        .rst             (core_side_rst),
         .mode_req        (mode_req),
         .mode_value      (mode_value),
         .mode_lanes      (mode_lanes),
diff -ruN a/rtl/training_sequencer.v b/rtl/training_sequencer.v
--- a/rtl/training_sequencer.v
+++ b/rtl/training_sequencer.v
@@ -345,7 +345,7 @@
     wire resumed = (state == STATE_CDS) & (step == 2'd3);
     wire train_wanted = pending_train | train_again;
     wire take_data_request = in_data & running;
-    wire fallback_wanted = pending_fallback | ~phy_lock;
+    wire fallback_wanted = pending_fallback | lock_lost | ~phy_lock;
 
     // Sequence
 
@@ -518,7 +518,7 @@
                     after_drain <= AFTER_TRAIN;
                 end
             end
-            if ((state == STATE_CDS) & (step != 2'd3) & ~phy_lock) begin
+            if (((state == STATE_CDS) | in_data) & ~phy_lock) begin
                 lock_lost <= 1'b1;
             end
 
@@ -570,6 +570,7 @@
                     end
                     STATE_DATA: begin
                         if (take_data_request) begin
+                            lock_lost <= 1'b0;
                             if (train_wanted) begin
                                 state <= STATE_DRAIN;
                                 after_drain <= AFTER_TRAIN;
@@ -634,9 +635,8 @@
                         end else if ((step == 2'd2) & jobs_settled) begin
                             // Resume here: the link side reads no entry before data mode,
                             // so the FIFO refills behind the CDS blocks. A lock lost from
-                            // now on is taken in data mode.
+                            // now on stays flagged and is taken in data mode.
                             step <= 2'd3;
-                            lock_lost <= 1'b0;
                         end else if ((step == 2'd3) & (framer_mode == MODE_DATA) & mode_acked) begin
                             state <= STATE_DATA;
                             step <= 2'd0;
