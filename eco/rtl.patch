diff -ru a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -38,6 +38,7 @@
     output reg  [3:0]   peak_clear,
     output reg  [1:0]   port_drops_clear,
     output reg  [1:0]   fallbacks_clear,
+    output reg  [1:0]   last_fallback_clear,
 
     // Status from the decision units
     input  wire [39:0]  stream_fill,
@@ -48,6 +49,7 @@
     input  wire [101:0] port_presets,
     input  wire [63:0]  port_drops,
     input  wire [31:0]  fallbacks,
+    input  wire [13:0]  last_fallback,
     input  wire [63:0]  packets
 );
 
@@ -71,6 +73,7 @@
     localparam [4:0] PORT_PRESETS_R1 = 5'd7;
     localparam [4:0] PORT_PRESETS_R2 = 5'd8;
     localparam [4:0] PORT_PACKETS = 5'd9;
+    localparam [4:0] PORT_LAST_FALLBACK = 5'd10;
 
     // Address regions
     wire       global_region = cfg_addr[11:3] == 9'd0;
@@ -209,11 +212,13 @@
                     sink_status_req[p] <= 1'b0;
                     port_drops_clear[p] <= 1'b0;
                     fallbacks_clear[p] <= 1'b0;
+                    last_fallback_clear[p] <= 1'b0;
                 end else begin
                     port_ctrl_req[p] <= write_control;
                     sink_status_req[p] <= write_sink;
                     port_drops_clear[p] <= port_write & (port_offset == PORT_DROPS);
                     fallbacks_clear[p] <= port_write & (port_offset == PORT_FALLBACKS);
+                    last_fallback_clear[p] <= port_write & (port_offset == PORT_LAST_FALLBACK);
                 end
             end
 
@@ -262,6 +267,7 @@
             PORT_PRESETS_R1: port_word = {15'd0, port_presets[51*port_index + 17 +: 17]};
             PORT_PRESETS_R2: port_word = {15'd0, port_presets[51*port_index + 34 +: 17]};
             PORT_PACKETS: port_word = packets[32*port_index +: 32];
+            PORT_LAST_FALLBACK: port_word = {25'd0, last_fallback[7*port_index +: 7]};
             default: port_word = 32'd0;
         endcase
     end
diff -ru a/rtl/mayenne.v b/rtl/mayenne.v
--- a/rtl/mayenne.v
+++ b/rtl/mayenne.v
@@ -190,6 +190,7 @@
     wire [3:0]   peak_clear;
     wire [1:0]   port_drops_clear;
     wire [1:0]   fallbacks_clear;
+    wire [1:0]   last_fallback_clear;
     wire [39:0]  stream_fill;
     wire [39:0]  stream_peak;
     wire [15:0]  stream_status;
@@ -198,6 +199,7 @@
     wire [101:0] port_presets;
     wire [63:0]  port_drops;
     wire [31:0]  fallbacks;
+    wire [13:0]  last_fallback;
     wire [63:0]  packets;
 
     config_regs u_config (
@@ -225,6 +227,7 @@
         .peak_clear        (peak_clear),
         .port_drops_clear  (port_drops_clear),
         .fallbacks_clear   (fallbacks_clear),
+        .last_fallback_clear (last_fallback_clear),
         .stream_fill       (stream_fill),
         .stream_peak       (stream_peak),
         .stream_status     (stream_status),
@@ -233,6 +236,7 @@
         .port_presets      (port_presets),
         .port_drops        (port_drops),
         .fallbacks         (fallbacks),
+        .last_fallback     (last_fallback),
         .packets           (packets)
     );
 
@@ -340,7 +344,9 @@
         .port_drops        (port_drops),
         .port_drops_clear  (port_drops_clear),
         .fallbacks         (fallbacks),
+        .last_fallback     (last_fallback),
         .fallbacks_clear   (fallbacks_clear),
+        .last_fallback_clear (last_fallback_clear),
         .packets           (packets),
         .ent_valid         (ent_valid),
         .ent_data          (ent_data),
diff -ru a/rtl/pacing_core.v b/rtl/pacing_core.v
--- a/rtl/pacing_core.v
+++ b/rtl/pacing_core.v
@@ -30,6 +30,8 @@
     input  wire [1:0]   port_drops_clear,
     output wire [31:0]  fallbacks,
     input  wire [1:0]   fallbacks_clear,
+    output wire [13:0]  last_fallback,
+    input  wire [1:0]   last_fallback_clear,
     output wire [63:0]  packets,
 
     // port framers, core side
@@ -205,7 +207,9 @@
                 .port_status        (port_status[32*p +: 32]),
                 .presets            (port_presets[51*p +: 51]),
                 .fallbacks          (fallbacks[16*p +: 16]),
-                .fallbacks_clear    (fallbacks_clear[p])
+                .fallbacks_clear    (fallbacks_clear[p]),
+                .last_fallback      (last_fallback[7*p +: 7]),
+                .last_fallback_clear (last_fallback_clear[p])
             );
         end
     endgenerate
diff -ru a/rtl/training_sequencer.v b/rtl/training_sequencer.v
--- a/rtl/training_sequencer.v
+++ b/rtl/training_sequencer.v
@@ -48,7 +48,9 @@
     output wire [31:0] port_status,
     output wire [50:0] presets,
     output reg  [15:0] fallbacks,
-    input  wire        fallbacks_clear
+    input  wire        fallbacks_clear,
+    output reg  [6:0]  last_fallback,
+    input  wire        last_fallback_clear
 );
 
     localparam [3:0] STATE_UNTRAINED = 4'd0;
@@ -76,6 +78,10 @@
     localparam [1:0] ENGINE_UP = 2'd2;
     localparam [1:0] ENGINE_DOWN = 2'd3;
 
+    localparam [1:0] CAUSE_CONTROL = 2'd1;
+    localparam [1:0] CAUSE_FAILURE = 2'd2;
+    localparam [1:0] CAUSE_LOCK = 2'd3;
+
     reg  [3:0] state;
     reg  [1:0] step;
     reg  [3:0] state_saved;
@@ -692,6 +698,24 @@
         end
     end
 
+    // Causes of a waiting fallback, for LAST_FALLBACK
+    reg pending_control;
+    reg pending_failure;
+
+    always @(posedge clk) begin
+        if (rst | port_rst | ~in_data) begin
+            pending_control <= 1'b0;
+            pending_failure <= 1'b0;
+        end else begin
+            if (request_fallback) begin
+                pending_control <= 1'b1;
+            end
+            if (event_failure) begin
+                pending_failure <= 1'b1;
+            end
+        end
+    end
+
     always @(posedge clk) begin
         if (request_change & in_data) begin
             pending_rate <= request_rate;
@@ -718,6 +742,21 @@
         end
     end
 
+    // Cause, rate and lanes of the last step. Steps outside data mode follow a
+    // switch without lock or a lock lost during the CDS burst.
+    wire [1:0] step_cause = ~in_data ? CAUSE_LOCK : pending_control ? CAUSE_CONTROL : pending_failure ? CAUSE_FAILURE : CAUSE_LOCK;
+    wire [6:0] step_record = {1'b0, lane_code, rate_code, step_cause};
+
+    always @(posedge clk) begin
+        if (rst) begin
+            last_fallback <= 7'd0;
+        end else if (last_fallback_clear) begin
+            last_fallback <= (fallback_count & ~port_rst) ? step_record : 7'd0;
+        end else if (fallback_count & ~port_rst) begin
+            last_fallback <= step_record | {last_fallback[1:0] != 2'd0, 6'd0};
+        end
+    end
+
     // Status
     wire data_mode = state == STATE_DATA;
     wire held = (state == STATE_DRAIN) | (state == STATE_SWITCH) | (state == STATE_CDS) | (state == STATE_RESET);
