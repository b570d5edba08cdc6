--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -85,6 +85,7 @@
     wire [4:0] port_offset = cfg_addr[4:0];
 
     // Global registers
+    wire clear_status = cfg_write & global_region & (cfg_addr[2:0] == 3'd1);
     wire clear_tag_drop = cfg_write & global_region & (cfg_addr[2:0] == 3'd2);
     wire clear_bad_config = cfg_write & global_region & (cfg_addr[2:0] == 3'd3);
     wire write_target_fill = cfg_write & global_region & (cfg_addr[2:0] == 3'd4);
@@ -108,6 +109,18 @@
         end
     end
 
+    // A stop in the cycle of the clearing write is kept
+    wire port_stopped = port_status[10] | port_status[42];
+    reg  stop_seen;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            stop_seen <= 1'b0;
+        end else begin
+            stop_seen <= port_stopped | (stop_seen & ~clear_status);
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             target_fill <= TARGET_FILL_RESET;
@@ -233,7 +246,8 @@
     reg [31:0] stream_word;
     reg [31:0] port_word;
 
-    wire [31:0] block_status = {28'd0, port_status[41], port_status[9], port_status[40], port_status[8]};
+    wire [31:0] block_status = {25'd0, stop_seen, port_status[42], port_status[10], port_status[41], port_status[9],
+                                port_status[40], port_status[8]};
 
     always @(*) begin
         case (cfg_addr[2:0])
