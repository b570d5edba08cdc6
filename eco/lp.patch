diff -ru a/rtl/stream_channel.v b/rtl/stream_channel.v
--- a/rtl/stream_channel.v
+++ b/rtl/stream_channel.v
@@ -100,18 +100,32 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (load_even) begin
-            stage_even_row <= write_pointer[8:1];
-            stage_even_data <= wr_data;
-        end
+    // Stage clocks, open only in cycles that load a stage
+    wire stage_even_clk;
+    wire stage_odd_clk;
+
+    clock_gate u_stage_even_gate (
+        .clk     (clk),
+        .en      (load_even),
+        .test_en (test_en),
+        .gclk    (stage_even_clk)
+    );
+
+    clock_gate u_stage_odd_gate (
+        .clk     (clk),
+        .en      (load_odd),
+        .test_en (test_en),
+        .gclk    (stage_odd_clk)
+    );
+
+    always @(posedge stage_even_clk) begin
+        stage_even_row <= write_pointer[8:1];
+        stage_even_data <= wr_data;
     end
 
-    always @(posedge clk) begin
-        if (load_odd) begin
-            stage_odd_row <= write_pointer[8:1];
-            stage_odd_data <= wr_data;
-        end
+    always @(posedge stage_odd_clk) begin
+        stage_odd_row <= write_pointer[8:1];
+        stage_odd_data <= wr_data;
     end
 
     // SRAM pins
@@ -124,8 +138,26 @@
     wire [7:0]   odd_addr = read_odd ? rd_addr[8:1] : stage_odd_row;
     wire [127:0] odd_rdata;
 
+    // Bank clocks, open only in cycles with an access
+    wire even_clk;
+    wire odd_clk;
+
+    clock_gate u_bank_even_gate (
+        .clk     (clk),
+        .en      (even_ce),
+        .test_en (test_en),
+        .gclk    (even_clk)
+    );
+
+    clock_gate u_bank_odd_gate (
+        .clk     (clk),
+        .en      (odd_ce),
+        .test_en (test_en),
+        .gclk    (odd_clk)
+    );
+
     sram_256x128 u_bank_even (
-        .clk   (clk),
+        .clk   (even_clk),
         .ce    (even_ce),
         .we    (even_we),
         .addr  (even_addr),
@@ -134,7 +166,7 @@
     );
 
     sram_256x128 u_bank_odd (
-        .clk   (clk),
+        .clk   (odd_clk),
         .ce    (odd_ce),
         .we    (odd_we),
         .addr  (odd_addr),
