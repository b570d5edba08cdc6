diff -ruN a/rtl/sram_256x256.v b/rtl/sram_256x256.v
--- a/rtl/sram_256x256.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_256x256.v	2026-12-24 14:59:09.461739645 +0000
@@ -0,0 +1,20 @@
+// Stream buffer memory: one fakeram7_256x256 macro
+module sram_256x256 (
+    input  wire         clk,
+    input  wire         ce,
+    input  wire         we,
+    input  wire [7:0]   addr,
+    input  wire [255:0] wdata,
+    output wire [255:0] rdata
+);
+
+    fakeram7_256x256 u_macro (
+        .clk     (clk),
+        .ce_in   (ce),
+        .we_in   (we),
+        .addr_in (addr),
+        .wd_in   (wdata),
+        .rd_out  (rdata)
+    );
+
+endmodule
diff -ruN a/rtl/stream_channel.v b/rtl/stream_channel.v
--- a/rtl/stream_channel.v	2026-12-24 14:58:37.789703237 +0000
+++ b/rtl/stream_channel.v	2026-12-24 14:59:09.464280741 +0000
@@ -1,11 +1,11 @@
-// Stream buffer of one stream: two banks of 256 words, even and odd
+// Stream buffer of one stream: one macro of 256 rows, two words a row
 //
-// Word k of the stream is written to bank k mod 2 at row (k / 2) mod 256. Each
-// bank has a one-word write stage that drains in every cycle in which the bank
-// is not read, so a read always wins and a stream written every cycle is never
-// refused for a conflict. The late read address passes only the bank select and
-// one 2:1 mux to the SRAM pins. Both banks' outputs are captured and the bank
-// that was read is selected behind the capture registers.
+// Word k of the stream goes to row (k / 2) mod 256, in the low half when k is even.
+// A row write puts both halves, so the last even word is held until its partner
+// comes and the pair is written from a one-row stage; an even word still alone is
+// written by itself in a free cycle, so that a reader that has caught up can have it.
+// Only an even word's read reaches the macro. The odd word is taken from the captured
+// row, or, when it was written after its row was read, from the write that put it in.
 module stream_channel (
     input  wire         clk,
     input  wire         rst,
@@ -41,140 +41,168 @@
         end
     end
 
-    // Bank requests
-    wire read_even = rd_en & ~rd_addr[0];
-    wire read_odd = rd_en & rd_addr[0];
-    wire load_even = accept & ~write_pointer[0];
-    wire load_odd = accept & write_pointer[0];
+    wire take_even = accept & ~write_pointer[0];
+    wire take_odd = accept & write_pointer[0];
 
-    // Last cycle's read
-    reg read_issued;
-    reg read_bank;
+    // Macro requests
+    // The read wins. The stage's row comes next, and an even word still alone only when
+    // no row waits and its partner is not being taken.
+    reg  held_unwritten;
+    reg  stage_waiting;
+    wire row_read = rd_en & ~rd_addr[0];
+    wire lone_write = held_unwritten & ~stage_waiting & ~take_odd;
+    wire write_wanted = stage_waiting | lone_write;
+    wire stage_written = stage_waiting & ~row_read;
+    wire lone_written = lone_write & ~row_read;
+
+    // Held even word
+    wire         held_clk;
+    reg  [127:0] held_even;
 
-    always @(posedge clk) begin
-        if (rst) begin
-            read_issued <= 1'b0;
-        end else begin
-            read_issued <= rd_en;
-        end
+    clock_gate u_held_gate (
+        .clk     (clk),
+        .en      (take_even),
+        .test_en (test_en),
+        .gclk    (held_clk)
+    );
+
+    always @(posedge held_clk) begin
+        held_even <= wr_data;
     end
 
     always @(posedge clk) begin
-        read_bank <= rd_addr[0];
+        if (rst) begin
+            held_unwritten <= 1'b0;
+        end else if (take_even) begin
+            held_unwritten <= 1'b1;
+        end else if (take_odd | lone_written) begin
+            held_unwritten <= 1'b0;
+        end
     end
 
-    wire read_even_last = read_issued & ~read_bank;
-    wire read_odd_last = read_issued & read_bank;
+    // Write stage: one row, the odd word and a copy of its partner
+    wire         stage_clk;
+    reg  [7:0]   stage_row;
+    reg  [127:0] stage_odd;
+    reg  [127:0] stage_even;
+    reg          stage_pair;
 
-    // Write stages
-    // A stage holds a word that was loaded at the last edge or that a read kept
-    // from its bank in the last cycle. The outcome of the read is taken from
-    // registers one cycle later, which keeps rd_en off all but the SRAM pins.
-    // A stage is never loaded while a read holds its word, because reads of
-    // one stream alternate banks.
-    reg          loaded_even;
-    reg          staged_even_last;
-    reg  [7:0]   stage_even_row;
-    reg  [127:0] stage_even_data;
-    reg          loaded_odd;
-    reg          staged_odd_last;
-    reg  [7:0]   stage_odd_row;
-    reg  [127:0] stage_odd_data;
+    clock_gate u_stage_gate (
+        .clk     (clk),
+        .en      (take_odd),
+        .test_en (test_en),
+        .gclk    (stage_clk)
+    );
 
-    wire stage_even_valid = loaded_even | (staged_even_last & read_even_last);
-    wire stage_odd_valid = loaded_odd | (staged_odd_last & read_odd_last);
-    wire wrote_even_last = staged_even_last & ~read_even_last;
-    wire wrote_odd_last = staged_odd_last & ~read_odd_last;
+    always @(posedge stage_clk) begin
+        stage_row <= write_pointer[8:1];
+        stage_odd <= wr_data;
+        stage_even <= held_even;
+    end
 
     always @(posedge clk) begin
         if (rst) begin
-            loaded_even <= 1'b0;
-            loaded_odd <= 1'b0;
-            staged_even_last <= 1'b0;
-            staged_odd_last <= 1'b0;
+            stage_waiting <= 1'b0;
+            stage_pair <= 1'b0;
         end else begin
-            loaded_even <= load_even;
-            loaded_odd <= load_odd;
-            staged_even_last <= stage_even_valid;
-            staged_odd_last <= stage_odd_valid;
+            stage_waiting <= take_odd | (stage_waiting & row_read);
+            if (take_odd) begin
+                stage_pair <= held_unwritten;
+            end
         end
     end
 
-    // Stage clocks, open only in cycles that load a stage
-    wire stage_even_clk;
-    wire stage_odd_clk;
+    // Macro pins
+    // While an even word waits alone, the write pointer sits on its partner in the same row.
+    wire         macro_ce = row_read | write_wanted;
+    wire         macro_we = write_wanted & ~row_read;
+    wire [7:0]   write_row = stage_waiting ? stage_row : write_pointer[8:1];
+    wire [7:0]   macro_addr = row_read ? rd_addr[8:1] : write_row;
+    wire [255:0] macro_wdata = {stage_odd, stage_waiting ? stage_even : held_even};
+    wire [255:0] macro_rdata;
+    wire         macro_clk;
 
-    clock_gate u_stage_even_gate (
+    clock_gate u_macro_gate (
         .clk     (clk),
-        .en      (load_even),
+        .en      (macro_ce),
         .test_en (test_en),
-        .gclk    (stage_even_clk)
+        .gclk    (macro_clk)
     );
 
-    clock_gate u_stage_odd_gate (
-        .clk     (clk),
-        .en      (load_odd),
-        .test_en (test_en),
-        .gclk    (stage_odd_clk)
+    sram_256x256 u_sram (
+        .clk   (macro_clk),
+        .ce    (macro_ce),
+        .we    (macro_we),
+        .addr  (macro_addr),
+        .wdata (macro_wdata),
+        .rdata (macro_rdata)
     );
 
-    always @(posedge stage_even_clk) begin
-        stage_even_row <= write_pointer[8:1];
-        stage_even_data <= wr_data;
-    end
+    // Words written
+    wire [1:0] written = stage_written ? (stage_pair ? 2'd2 : 2'd1) : {1'b0, lone_written};
 
-    always @(posedge stage_odd_clk) begin
-        stage_odd_row <= write_pointer[8:1];
-        stage_odd_data <= wr_data;
+    // Commit report, one word a cycle from the cycle after its write
+    reg  [2:0] unreported;
+
+    assign wr_commit = |unreported;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            unreported <= 3'd0;
+        end else begin
+            unreported <= unreported - {2'd0, wr_commit} + {1'b0, written};
+        end
     end
 
-    // SRAM pins
-    wire         even_ce = read_even | stage_even_valid;
-    wire         even_we = stage_even_valid & ~read_even;
-    wire [7:0]   even_addr = read_even ? rd_addr[8:1] : stage_even_row;
-    wire [127:0] even_rdata;
-    wire         odd_ce = read_odd | stage_odd_valid;
-    wire         odd_we = stage_odd_valid & ~read_odd;
-    wire [7:0]   odd_addr = read_odd ? rd_addr[8:1] : stage_odd_row;
-    wire [127:0] odd_rdata;
+    // Reads
+    reg read_issued;
+    reg read_half;
+    reg row_read_last;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            read_issued <= 1'b0;
+            row_read_last <= 1'b0;
+        end else begin
+            read_issued <= rd_en;
+            row_read_last <= row_read;
+        end
+    end
 
-    // Bank clocks, open only in cycles with an access
-    wire even_clk;
-    wire odd_clk;
+    always @(posedge clk) begin
+        read_half <= rd_addr[0];
+    end
 
-    clock_gate u_bank_even_gate (
-        .clk     (clk),
-        .en      (even_ce),
-        .test_en (test_en),
-        .gclk    (even_clk)
-    );
+    // Words in the macro and not yet read
+    // Reads leave the count a cycle late, so an even read that follows a read by one
+    // cycle needs three words counted to find its partner in the macro.
+    reg  [9:0] macro_unread;
+    wire       partner_written = read_issued ? (macro_unread > 10'd2) : (macro_unread > 10'd1);
 
-    clock_gate u_bank_odd_gate (
-        .clk     (clk),
-        .en      (odd_ce),
-        .test_en (test_en),
-        .gclk    (odd_clk)
-    );
+    always @(posedge clk) begin
+        if (rst) begin
+            macro_unread <= 10'd0;
+        end else begin
+            macro_unread <= macro_unread + {8'd0, written} - {9'd0, read_issued};
+        end
+    end
 
-    sram_256x128 u_bank_even (
-        .clk   (even_clk),
-        .ce    (even_ce),
-        .we    (even_we),
-        .addr  (even_addr),
-        .wdata (stage_even_data),
-        .rdata (even_rdata)
-    );
+    // Odd word owed to the capture: its row was read before it was written, and the next
+    // row write is that row's, since rows are written in order
+    reg  odd_owed;
+    wire write_through = odd_owed & stage_written;
 
-    sram_256x128 u_bank_odd (
-        .clk   (odd_clk),
-        .ce    (odd_ce),
-        .we    (odd_we),
-        .addr  (odd_addr),
-        .wdata (stage_odd_data),
-        .rdata (odd_rdata)
-    );
+    always @(posedge clk) begin
+        if (rst) begin
+            odd_owed <= 1'b0;
+        end else if (row_read) begin
+            odd_owed <= ~partner_written;
+        end else if (write_through) begin
+            odd_owed <= 1'b0;
+        end
+    end
 
-    // Occupancy, staged words included
+    // Occupancy, held and staged words included
     // A read leaves the count one cycle late, so a word that arrives just
     // after a read of a full buffer is still dropped.
     wire [9:0] occupancy_kept = occupancy + {9'd0, accept};
@@ -190,61 +218,44 @@
         end
     end
 
-    // Commit report
-    // Both banks can write in one cycle after a read held one stage. We report
-    // one word a cycle, in the cycle after its write, and carry the second to
-    // the next cycle, so the reader's fill only lags the SRAM. At most one
-    // report is ever owed.
-    reg commit_owed;
-
-    always @(posedge clk) begin
-        if (rst) begin
-            commit_owed <= 1'b0;
-        end else begin
-            commit_owed <= (commit_owed & (wrote_even_last | wrote_odd_last)) | (wrote_even_last & wrote_odd_last);
-        end
-    end
-
-    assign wr_commit = commit_owed | wrote_even_last | wrote_odd_last;
-
     // Read capture
-    reg select_odd;
+    reg select_high;
 
     always @(posedge clk) begin
         if (rst) begin
-            select_odd <= 1'b0;
+            select_high <= 1'b0;
         end else if (read_issued) begin
-            select_odd <= read_bank;
+            select_high <= read_half;
         end
     end
 
-    wire capture_even_clk;
-    wire capture_odd_clk;
-    reg  [127:0] capture_even;
-    reg  [127:0] capture_odd;
+    wire         capture_low_clk;
+    wire         capture_high_clk;
+    reg  [127:0] capture_low;
+    reg  [127:0] capture_high;
 
-    clock_gate u_capture_even_gate (
+    clock_gate u_capture_low_gate (
         .clk     (clk),
-        .en      (read_even_last),
+        .en      (row_read_last),
         .test_en (test_en),
-        .gclk    (capture_even_clk)
+        .gclk    (capture_low_clk)
     );
 
-    clock_gate u_capture_odd_gate (
+    clock_gate u_capture_high_gate (
         .clk     (clk),
-        .en      (read_odd_last),
+        .en      (row_read_last | write_through),
         .test_en (test_en),
-        .gclk    (capture_odd_clk)
+        .gclk    (capture_high_clk)
     );
 
-    always @(posedge capture_even_clk) begin
-        capture_even <= even_rdata;
+    always @(posedge capture_low_clk) begin
+        capture_low <= macro_rdata[127:0];
     end
 
-    always @(posedge capture_odd_clk) begin
-        capture_odd <= odd_rdata;
+    always @(posedge capture_high_clk) begin
+        capture_high <= write_through ? stage_odd : macro_rdata[255:128];
     end
 
-    assign rd_data = select_odd ? capture_odd : capture_even;
+    assign rd_data = select_high ? capture_high : capture_low;
 
 endmodule
