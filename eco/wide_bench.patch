diff -ruN a/tb/mayenne_tb.sv b/tb/mayenne_tb.sv
--- a/tb/mayenne_tb.sv	2026-12-24 15:19:47.954362378 +0000
+++ b/tb/mayenne_tb.sv	2026-12-24 15:19:48.127256499 +0000
@@ -594,6 +594,49 @@
     #(300.0);
   endtask
 
+  // Single words on one stream, each sent once the reader has caught up and each due
+  // at the sink before the next is sent. An even word among them waits in the buffer
+  // without its partner, so it must be written alone to come out.
+  task automatic single_words(int stream, int words, string what);
+    realtime limit;
+    int unsigned number;
+    source_run[stream] = 0;
+    limit = $realtime + 5000.0;
+    while (source.pending[stream] != 0 || stream_expect[stream] != stream_sent[stream]) begin
+      @(posedge core_clk);
+      if ($realtime > limit) begin
+        give_up($sformatf("%s: stream %0d did not catch up before its single words", what, stream));
+      end
+    end
+    for (int i = 0; i < words; i++) begin
+      number = stream_sent[stream];
+      source_limit[stream] = number + 1;
+      source_rate128[stream] = 128.0;
+      source_run[stream] = 1;
+      limit = $realtime + 3000.0;
+      while (stream_sent[stream] <= number || stream_expect[stream] != stream_sent[stream]) begin
+        @(posedge core_clk);
+        if ($realtime > limit) begin
+          give_up($sformatf("%s: stream %0d word %0d (%s) sent alone, not at the sink after 3000 ns", what, stream,
+                            number, number % 2 == 0 ? "even" : "odd"));
+        end
+      end
+      source_run[stream] = 0;
+      cycles(20 + int'(next_random() % 40));
+    end
+    source_limit[stream] = 0;
+    note($sformatf("%s: %0d single words of stream %0d delivered, up to word %0d", what, words, stream,
+                   stream_sent[stream] - 1));
+  endtask
+
+  // Single words that leave the last word taken even, so its row is half written
+  task automatic leave_lone_word(int stream, string what);
+    single_words(stream, stream_sent[stream] % 2 == 0 ? 3 : 2, what);
+    if (stream_sent[stream] % 2 != 1) begin
+      fail($sformatf("%s: stream %0d has %0d words, expected an odd count", what, stream, stream_sent[stream]));
+    end
+  endtask
+
   task automatic clear_peaks();
     for (int s = 0; s < 4; s++) begin
       cfg_write(REG_PEAK_FILL + s, 32'h0);
@@ -1673,6 +1716,8 @@
       fail($sformatf("port %0d: no CDS after the link reset", port));
     end
     #(1000.0);
+    leave_lone_word(2 * port + 1, $sformatf("stream %0d after the link reset", 2 * port + 1));
+    start_source(2 * port + 1, 10);
     drain(10000.0);
     lost = stream_lost[2 * port] + stream_lost[2 * port + 1];
     // When the header opening the dropped packet reached the sink, the session
@@ -1944,8 +1989,15 @@
     stream_ports[3] = 2'b10;
     stream_gaps_allowed[3] = 1;
     stream_gap_limit[3] = 88;
-    source_limit[3] = 600;
+    source_limit[3] = 511;
     start_source(3, 128);
+    while (stream_sent[3] < 511) begin
+      @(posedge core_clk);
+    end
+    cycles(20);
+    read_expect(REG_STREAM_STAT + 3, 32'd511, 32'h7FF, "fill of a disabled stream after 511 words, the last alone in its row");
+    read_expect(REG_OVERFLOW + 3, 32'd0, 32'hFFFFFFFF, "OVERFLOW of a disabled stream after 511 words");
+    source_limit[3] = 600;
     while (stream_sent[3] < 600) begin
       @(posedge core_clk);
     end
@@ -2053,6 +2105,23 @@
     use_stream(3, 1, 15000);
     #(1200.0);
 
+    // Stream 1 caught up with a half-written row, moved to port 1 and back; the
+    // first word after each move is the odd partner of a word read before it
+    leave_lone_word(1, "stream 1 before a move");
+    stream_ports[1] = 2'b11;
+    stream_request(1, 1, 1, 15000);
+    wait_stream(1, 1, 1, share_q16(15000, UHBR20, LANES4), 3000.0);
+    stream_ports[1] = 2'b10;
+    single_words(1, 2, "stream 1 after a move to port 1");
+    leave_lone_word(1, "stream 1 on port 1");
+    stream_ports[1] = 2'b11;
+    stream_request(1, 1, 0, 15000);
+    wait_stream(1, 1, 0, share_q16(15000, UHBR20, LANES4), 3000.0);
+    stream_ports[1] = 2'b01;
+    single_words(1, 3, "stream 1 after a move back to port 0");
+    start_source(1, 15);
+    #(800.0);
+
     // Stream 1 from port 0 to port 1 in traffic
     stream_ports[1] = 2'b11;
     stream_request(1, 1, 1, 15000);
@@ -3061,6 +3130,18 @@
     clear_and_read(32'hFFFF_FFFF, 7'h61, "clear with port 1 stopped");
     cfg_write(REG_STATUS, 32'h0);
     expect_status(7'h61, "port 1 stopped after a clear");
+
+    // Port 0 stops too, and with both ports stopped a clear is lost again
+    step_word(0, PORT_CTRL, {26'h0, 2'(LANES1), 2'(UHBR10), 2'b10}, UHBR10, LANES1, "change of port 0 to UHBR10 x1");
+    cfg_write(port_reg(0, PORT_CTRL), 32'h4);
+    expect_stopped(0, "fallback of port 0 with no step left, port 1 stopped");
+    expect_status(7'h70, "both ports stopped");
+    clear_and_read(32'hFFFF_FFFF, 7'h70, "clear with both ports stopped");
+    cfg_write(REG_STATUS, 32'h0);
+    expect_status(7'h70, "both ports stopped after a clear");
+    port_ctrl(0, 0, 0, LANES4);
+    expect_data_mode(0, UHBR20, LANES4, "training of port 0 with port 1 stopped");
+    expect_status(7'h61, "port 0 trained again, port 1 stopped");
     status_sweep(1);
 
     // Trained again, port 1 still shows in [6] until a write to STATUS clears it
@@ -3072,6 +3153,8 @@
     expect_tag_drop = 0;
     cfg_write('h7FF, 32'hFFFF_FFFF);
     expect_status(7'h43, "port 1 trained again, after writes elsewhere");
+    cfg_write('h005, 32'hFFFF_FFFF);
+    expect_status(7'h43, "port 1 trained again, after a write to the unmapped word 0x005");
     clear_and_read(32'hFFFF_FFFF, 7'h03, "clear with no port stopped");
     expect_status(7'h03, "after the clear");
 
