--- a/tb/mayenne_tb.sv
+++ b/tb/mayenne_tb.sv
@@ -367,7 +367,8 @@
                      rate_name(rate), lane_total(lanes)));
     end
     cfg_read(REG_STATUS, status);
-    if (status[port] !== 1'b1 || status[2 + port] !== 1'b0) begin
+    if (status[port] !== 1'b1 || status[2 + port] !== 1'b0 || status[4 + port] !== 1'b0 ||
+        status[31:7] !== 25'h0) begin
       fail($sformatf("%s: STATUS %h with port %0d in data mode", what, status, port));
     end
     if (phy_rate_now[port] != rate || phy_lanes_now[port] != lanes) begin
@@ -1548,7 +1549,7 @@
     for (int p = 0; p < 2; p++) begin
       judge_last(p, response_data[tickets[p]], 0, "first read of LAST_FALLBACK after a core reset");
     end
-    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after core reset");
+    read_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after core reset");
     read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, "TARGET_FILL after core reset");
     read_expect(REG_TAG_DROP, 32'h0, 32'hFFFFFFFF, "TAG_DROP after core reset");
     for (int s = 0; s < 4; s++) begin
@@ -1721,7 +1722,7 @@
     final_checks();
   endtask
 
-  // Register map, reset values, clears, back-pressure on responses
+  // Register map, reset values, clears, back-pressure on responses and STATUS[6:4]
   task automatic run_config();
     logic [31:0] model_target;
     logic [31:0] model_cds[2];
@@ -1741,7 +1742,7 @@
     packets_checked[1] = 0;
 
     // Reset values and unmapped words
-    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS");
+    read_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
     read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, "TARGET_FILL");
     for (int s = 0; s < 4; s++) begin
       read_expect(REG_STREAM_CFG + s, 32'h0, 32'hFFFFFFFF, "STREAM_CFG");
@@ -1774,7 +1775,7 @@
     cfg_write(port_reg(0, PACKETS), 32'h5);
     cfg_write('h7FF, 32'hFFFFFFFF);
     read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
-    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after a write");
+    read_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a write");
     read_expect(REG_SHARE + 2, 32'h0, 32'h3FFFFF, "SHARE after a write");
     read_expect(port_reg(1, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS after a write");
     read_expect(port_reg(0, PRESETS_R0 + 2), 32'h0, 32'h1FFFF, "PRESETS_R2 after a write");
@@ -1925,6 +1926,7 @@
     drops = raw_accepted[4] + raw_accepted[5] + raw_accepted[6] - 9;
     expect_tag_drop = drops;
     fallback_register();
+    status_register();
     final_checks();
   endtask
 
@@ -2143,7 +2145,8 @@
       fail($sformatf("%s: port %0d PORT_STATUS %h when stopped", what, port, status));
     end
     cfg_read(REG_STATUS, status);
-    if (status[port] !== 1'b0 || status[2 + port] !== 1'b0) begin
+    if (status[port] !== 1'b0 || status[2 + port] !== 1'b0 || status[4 + port] !== 1'b1 || status[6] !== 1'b1 ||
+        status[31:7] !== 25'h0) begin
       fail($sformatf("%s: STATUS %h with port %0d stopped", what, status, port));
     end
   endtask
@@ -2887,6 +2890,322 @@
     final_checks();
   endtask
 
+  // STATUS with both ports' PORT_STATUS, read while neither port moves: [5:0]
+  // repeat the ports' data, held and stopped bits, [6] is as given and the
+  // unnamed bits read 0
+  task automatic expect_status(logic [6:0] expected, string what);
+    logic [31:0] ports[2];
+    logic [31:0] value;
+    logic [5:0] repeated;
+    cfg_read(port_reg(0, PORT_STATUS), ports[0]);
+    cfg_read(port_reg(1, PORT_STATUS), ports[1]);
+    cfg_read(REG_STATUS, value);
+    repeated = {ports[1][10], ports[0][10], ports[1][9], ports[0][9], ports[1][8], ports[0][8]};
+    if (value[5:0] !== repeated) begin
+      fail($sformatf("%s: STATUS %h, the ports' PORT_STATUS %h and %h give [5:0] = %h", what, value, ports[0],
+                     ports[1], repeated));
+    end
+    if (value !== {25'h0, expected}) begin
+      fail($sformatf("%s: STATUS %h, expected %h", what, value, expected));
+    end
+  endtask
+
+  task automatic wait_response(int unsigned ticket, output logic [31:0] value);
+    realtime limit;
+    limit = $realtime + 20000.0;
+    while (responses_taken <= ticket) begin
+      @(posedge core_clk);
+      if ($realtime > limit) begin
+        give_up("no response to a read of STATUS within 20 us");
+      end
+    end
+    value = response_data[ticket];
+  endtask
+
+  // A write to STATUS and a read of it in consecutive cycles
+  task automatic clear_and_read(logic [31:0] word, logic [6:0] expected, string what);
+    int unsigned index;
+    int unsigned ticket;
+    bit packed_burst;
+    logic [31:0] value;
+    index = config_issued;
+    void'(config_push(0, REG_STATUS, word));
+    ticket = config_push(1, REG_STATUS, 32'h0);
+    wait_burst(index, 2, packed_burst);
+    if (!packed_burst) begin
+      fail($sformatf("%s: write and read of STATUS not taken back to back", what));
+    end
+    wait_response(ticket, value);
+    if (value !== {25'h0, expected}) begin
+      fail($sformatf("%s: STATUS read right after its write is %h, expected %h", what, value, expected));
+    end
+  endtask
+
+  // Asserts a port's reset and waits until the port is in state 9
+  task automatic link_reset_start(int port);
+    logic [31:0] status;
+    @(posedge core_clk);
+    #(0.43);
+    if (port == 0) begin
+      lnk0_rst_n = 1'b0;
+    end else begin
+      lnk1_rst_n = 1'b0;
+    end
+    port_resets[port]++;
+    note($sformatf("lnk%0d_rst_n asserted", port));
+    wait_port(port, 9, 1000.0, status);
+  endtask
+
+  // Port to UHBR10 x1 by a change, then a fallback with no step left
+  task automatic stop_port(int port);
+    step_word(port, PORT_CTRL, {26'h0, 2'(LANES1), 2'(UHBR10), 2'b10}, UHBR10, LANES1, "change to UHBR10 x1");
+    read_expect(REG_STATUS, 32'h03, 32'hFFFFFFFF, "STATUS after a change");
+    cfg_write(port_reg(port, PORT_CTRL), 32'h4);
+    expect_stopped(port, "fallback with no step left");
+  endtask
+
+  // A clear of STATUS swept across a PORT_CTRL train of a stopped port, with a
+  // read of STATUS right behind the clear. The PHY refuses lock, so that the
+  // port stops again after the training switch. A clear while the port is still
+  // stopped is lost, so as the clear moves later [6] must go from set to clear
+  // once. The last point at which it stays set puts the clear in the last
+  // stopped cycle.
+  task automatic status_sweep(int port);
+    int read_word;
+    int low;
+    int high;
+    int last_set;
+    int first_clear;
+    int unsigned index;
+    int unsigned ticket;
+    int unsigned handshakes;
+    bit packed_burst;
+    logic [31:0] value;
+
+    last_set = -100;
+    first_clear = 100;
+    phy_refuse_lock[port] = 1;
+    for (int k = -2; k <= 8; k++) begin
+      if (k == 0) begin
+        continue;
+      end
+      handshakes = phy_switches[port] + phy_preset_handshakes[port];
+      read_word = k == -1 ? 1 : k + 1;
+      low = k < 0 ? k : 0;
+      high = read_word > 0 ? read_word : 0;
+      index = config_issued;
+      for (int position = low; position <= high; position++) begin
+        if (position == 0) begin
+          void'(config_push(0, port_reg(port, PORT_CTRL), {26'h0, 2'(LANES4), 4'b0001}));
+        end else if (position == k) begin
+          void'(config_push(0, REG_STATUS, 32'h0));
+        end else if (position == read_word) begin
+          ticket = config_push(1, REG_STATUS, 32'h0);
+        end else begin
+          void'(config_push(0, 'h7FF, 32'h0));
+        end
+      end
+      wait_burst(index, high - low + 1, packed_burst);
+      if (!packed_burst) begin
+        fail($sformatf("STATUS sweep: burst of point %0d not taken back to back", k));
+      end
+      wait_response(ticket, value);
+      note($sformatf("port %0d: STATUS clear %0d words from a train of the stopped port reads %h", port, k, value));
+      if (value[3:0] !== (port == 0 ? 4'h2 : 4'h1) || value[31:7] !== 25'h0) begin
+        fail($sformatf("STATUS clear %0d words from a train of port %0d: STATUS %h", k, port, value));
+      end
+      if (value[6] === 1'b1) begin
+        last_set = k;
+        if (first_clear < k) begin
+          fail($sformatf("STATUS clear %0d words from a train is lost, one at %0d held", k, first_clear));
+        end
+      end else if (k < 0) begin
+        fail($sformatf("STATUS clear %0d words before a train of a stopped port holds (STATUS %h)", k, value));
+      end else if (first_clear > k) begin
+        first_clear = k;
+      end
+      wait_phy_request(port, handshakes, 3000.0);
+      expect_stopped(port, "training switch without lock");
+    end
+    phy_refuse_lock[port] = 0;
+    if (first_clear == 100) begin
+      fail("STATUS sweep: no clear after the train held");
+    end else if (first_clear == last_set + 1) begin
+      note($sformatf("port %0d: a clear %0d words from the train meets the last stopped cycle, one word later it holds",
+                     port, last_set));
+    end else begin
+      note($sformatf("port %0d: the train's own word stands between the last lost clear and the first that holds",
+                     port));
+    end
+  endtask
+
+  // STATUS[6:4] through stops, trainings, clears, port resets and a core reset,
+  // from both ports in data mode at UHBR20 x4. No stream runs until both ports
+  // are back there, so that the changes to one lane need no shares.
+  task automatic status_register();
+    logic [31:0] value;
+    logic [31:0] drops;
+    int unsigned index;
+    int unsigned ticket;
+    int unsigned lost;
+    int unsigned gaps[4];
+    int unsigned tickets[8];
+    realtime limit;
+
+    expect_status(7'h03, "both ports in data mode");
+
+    // Port 1 stops, and a clear in a stopped cycle is lost
+    stop_port(1);
+    expect_status(7'h61, "port 1 stopped");
+    expect_status(7'h61, "port 1 stopped, read again");
+    clear_and_read(32'hFFFF_FFFF, 7'h61, "clear with port 1 stopped");
+    cfg_write(REG_STATUS, 32'h0);
+    expect_status(7'h61, "port 1 stopped after a clear");
+    status_sweep(1);
+
+    // Trained again, port 1 still shows in [6] until a write to STATUS clears it
+    port_ctrl(1, 0, 0, LANES4);
+    expect_data_mode(1, UHBR20, LANES4, "training of the stopped port 1");
+    expect_status(7'h43, "port 1 trained again");
+    read_expect(REG_TAG_DROP, expect_tag_drop, 32'hFFFFFFFF, "TAG_DROP before its clear");
+    cfg_write(REG_TAG_DROP, 32'h0);
+    expect_tag_drop = 0;
+    cfg_write('h7FF, 32'hFFFF_FFFF);
+    expect_status(7'h43, "port 1 trained again, after writes elsewhere");
+    clear_and_read(32'hFFFF_FFFF, 7'h03, "clear with no port stopped");
+    expect_status(7'h03, "after the clear");
+
+    // Port 0 stops, and its port reset keeps [6] but sets it no more
+    stop_port(0);
+    expect_status(7'h52, "port 0 stopped");
+    link_reset_start(0);
+    expect_status(7'h46, "port reset of the stopped port 0");
+    clear_and_read(32'h0, 7'h06, "clear in the port reset of the stopped port 0");
+    lnk0_rst_n = 1'b1;
+    expect_stopped(0, "port reset of a stopped port");
+    expect_status(7'h52, "port 0 stopped again after its port reset");
+    port_ctrl(0, 0, 0, LANES4);
+    expect_data_mode(0, UHBR20, LANES4, "training of the stopped port 0");
+    expect_status(7'h43, "port 0 trained again");
+
+    // Port reset of port 0 in traffic: [6] is kept through it and after it
+    use_stream(0, 0, 15000);
+    use_stream(1, 0, 10000);
+    use_stream(2, 1, 15000);
+    use_stream(3, 1, 10000);
+    #(1000.0);
+    lost = stream_lost[0] + stream_lost[1];
+    for (int s = 0; s < 2; s++) begin
+      stream_gaps_allowed[s] = 1;
+      stream_gap_limit[s] = 2 * 62;
+    end
+    cfg_write(port_reg(0, PORT_DROPS), 32'h0);
+    sink_reset_step[0] = 0;
+    link_reset_start(0);
+    expect_status(7'h46, "port reset of port 0 in traffic");
+
+    // Reads back to back from the release on, across the end of the internal reset
+    lnk0_rst_n = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      tickets[i] = config_push(1, REG_STATUS, 32'h0);
+    end
+    for (int i = 0; i < 8; i++) begin
+      wait_response(tickets[i], value);
+      if (value[6:4] !== 3'b100 || value[31:7] !== 25'h0) begin
+        fail($sformatf("read %0d of STATUS after the port reset of port 0 returns %h, expected [6:4] = 100", i, value));
+      end
+    end
+    cfg_read(port_reg(0, PORT_DROPS), drops);
+    expect_data_mode(0, UHBR20, LANES4, "after the port reset");
+    expect_status(7'h43, "after the port reset in traffic");
+    #(1000.0);
+    lost = stream_lost[0] + stream_lost[1] - lost;
+    note($sformatf("port 0: %0d words lost in its port reset, PORT_DROPS %0d", lost, drops));
+    if (lost < drops || lost > drops + 62) begin
+      fail($sformatf("port 0: %0d words lost, outside PORT_DROPS %0d to PORT_DROPS + 62", lost, drops));
+    end
+    for (int s = 0; s < 2; s++) begin
+      stream_gaps_allowed[s] = 0;
+    end
+
+    // Core reset in traffic with [6] set. The sources pause in a cycle in which
+    // ingress has no word on offer, so that the read of STATUS pushed during the
+    // reset is the held word that ingress takes first after the release.
+    read_expect(REG_BAD_CONFIG, expect_bad_config, 32'hFFFFFFFF, "BAD_CONFIG before a core reset");
+    for (int s = 0; s < 4; s++) begin
+      stream_gaps_allowed[s] = 1;
+      stream_gap_limit[s] = 512 + 2 * 62 + 2;
+      gaps[s] = stream_gaps[s];
+    end
+    limit = $realtime + 2000.0;
+    forever begin
+      @(posedge core_clk);
+      #(0.37);
+      if (ing_valid === 1'b0 && source.pending[0] == 0 && source.pending[1] == 0 && source.pending[2] == 0 &&
+          source.pending[3] == 0) begin
+        break;
+      end
+      if ($realtime > limit) begin
+        give_up("no cycle without a word on offer before the core reset");
+      end
+    end
+    stop_sources();
+    core_rst_n = 1'b0;
+    note("core_rst_n asserted in traffic with STATUS[6] set");
+    expect_bad_config = 0;
+    cycles(10);
+    index = config_issued;
+    ticket = config_push(1, REG_STATUS, 32'h0);
+    cycles(30);
+    for (int p = 0; p < 2; p++) begin
+      sink_expect_zero[p] = 1;
+      sink_open_headers[p] = 0;
+    end
+    #(0.61);
+    core_rst_n = 1'b1;
+    limit = $realtime + 20.0 * core_period_ns;
+    forever begin
+      @(negedge core_clk);
+      if (ing_ready === 1'b1) begin
+        break;
+      end
+      if ($realtime > limit) begin
+        give_up("ing_ready low 20 cycles after the core reset");
+      end
+    end
+    if (ing_valid !== 1'b1) begin
+      fail("no word on offer when ingress first accepts after the core reset");
+    end
+    @(posedge core_clk);
+    #(0.1);
+    if (config_accepted != index + 1) begin
+      fail("the read of STATUS is not the first word taken after the core reset");
+    end
+    wait_response(ticket, value);
+    note($sformatf("first read of STATUS after the core reset returns %h", value));
+    if (value !== 32'h0) begin
+      fail($sformatf("first read of STATUS after a core reset returns %h, expected 0", value));
+    end
+    expect_status(7'h00, "after the core reset");
+
+    // Trained again and in traffic, with no stop, [6] stays clear
+    bring_up(2'b11);
+    expect_status(7'h03, "both ports trained after the core reset");
+    for (int s = 0; s < 4; s++) begin
+      add_stream(s, s / 2, stream_mbps[s]);
+      start_source(s, stream_mbps[s] / 1000);
+    end
+    #(1500.0);
+    expect_status(7'h03, "traffic after the core reset");
+    drain(10000.0);
+    for (int s = 0; s < 4; s++) begin
+      if (stream_gaps[s] > gaps[s] + 1) begin
+        fail($sformatf("stream %0d: %0d lost runs in the core reset, expected at most one", s,
+                       stream_gaps[s] - gaps[s]));
+      end
+    end
+  endtask
+
   // Each run is its own process, which keeps the compiled processes small
   bit bench_started;
 
