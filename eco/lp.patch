diff -ru a/rtl/stream_channel.v b/rtl/stream_channel.v
--- a/rtl/stream_channel.v
+++ b/rtl/stream_channel.v
@@ -124,8 +124,26 @@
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
@@ -134,7 +152,7 @@
     );
 
     sram_256x128 u_bank_odd (
-        .clk   (clk),
+        .clk   (odd_clk),
         .ce    (odd_ce),
         .we    (odd_we),
         .addr  (odd_addr),
