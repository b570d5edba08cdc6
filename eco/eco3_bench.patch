diff -ruN a/tb/ingress_source.sv b/tb/ingress_source.sv
--- a/tb/ingress_source.sv
+++ b/tb/ingress_source.sv
@@ -45,6 +45,7 @@
   int unsigned rise_edges;
   bit          after_reset;
   bit          ready_seen;
+  bit          core_fell;
 
   initial begin
     held_kind = KIND_NONE;
@@ -70,6 +71,7 @@
     rise_edges = 0;
     after_reset = 0;
     ready_seen = 1;
+    core_fell = 0;
     ing_valid = 1'b0;
     ing_tag = 3'd0;
     ing_data = '0;
@@ -95,8 +97,10 @@
   // The internal core reset is asserted from the second edge after core_rst_n
   // falls and released four or five edges after it rises. Between the fall and
   // the internal reset at most two words can be taken, and they are discarded.
+  // A pulse shorter than a cycle is released before it is asserted, so both
+  // bounds apply at once.
   function automatic bit internal_reset_window();
-    return (in_reset && fall_edges >= 3) || (after_reset && rise_edges <= 4);
+    return (in_reset || after_reset) && fall_edges >= 3 && (in_reset || rise_edges <= 4);
   endfunction
 
   function automatic bit ready_rule_exempt();
@@ -114,28 +118,37 @@
     responses_taken = reads_accepted;
   endfunction
 
+  // A pulse on core_rst_n between two edges is taken as seen at the next one
+  always @(negedge core_rst_n) begin
+    core_fell = 1;
+  end
+
   always @(posedge core_clk) begin
     int choice;
     bit accepted;
+    bit low;
     config_item_t item;
     raw_item_t raw;
     int unsigned outstanding_before;
 
-    // Core reset phase at this edge
-    if (core_rst_n === 1'b0) begin
-      if (!in_reset) begin
-        in_reset = 1;
-        fall_edges = 0;
-        after_reset = 0;
-      end
+    // Core reset phase at this edge, counted from the fall and from the rise
+    low = core_rst_n === 1'b0;
+    if ((low || core_fell) && !in_reset) begin
+      in_reset = 1;
+      after_reset = 0;
+      fall_edges = 0;
+      rise_edges = 0;
+    end
+    core_fell = 0;
+    if ((in_reset || after_reset) && fall_edges < 1000) begin
       fall_edges++;
-    end else if (in_reset) begin
+    end
+    if (in_reset && !low) begin
       in_reset = 0;
       after_reset = 1;
-      rise_edges = 0;
       ready_seen = 0;
     end
-    if (after_reset) begin
+    if (after_reset && rise_edges < 1000) begin
       rise_edges++;
     end
 
@@ -160,14 +173,14 @@
         end
       end
       if (after_reset && !ready_seen) begin
-        if (ing_ready === 1'b1) begin
+        if (ing_ready === 1'b1 && fall_edges >= 3 && !internal_reset_window()) begin
           ready_seen = 1;
         end else if (rise_edges >= 8) begin
           fail("ing_ready did not rise within eight core cycles of core_rst_n rising");
           ready_seen = 1;
         end
       end
-      if (in_reset && fall_edges == 3) begin
+      if ((in_reset || after_reset) && fall_edges == 3) begin
         abandon_reads();
       end
     end
diff -ruN a/tb/lane_sink.sv b/tb/lane_sink.sv
--- a/tb/lane_sink.sv
+++ b/tb/lane_sink.sv
@@ -43,6 +43,8 @@
   int          grace_lanes;
   int          grace_from;
   bit          lane_grace;
+  bit          cds_last;
+  int unsigned fall_edges;
 
   // Repeated stream words, and the runs of words that the scoreboard skipped as lost
   typedef struct {
@@ -74,6 +76,8 @@
     grace_lanes = 4;
     grace_from = 4;
     lane_grace = 0;
+    cds_last = 0;
+    fall_edges = 0;
     for (int k = 0; k < 4; k++) begin
       first_word[k] = '0;
       lfsr[k] = '0;
@@ -176,7 +180,9 @@
     end
     // Packet numbers: +1 per header within a session; a session opens with 0
     // after a core reset, with the closing header's number after a change, and
-    // with the number after the last header written after a port reset
+    // with the number after the last header written after a port reset. A port
+    // reset after a closing header can discard a no-packet header that never
+    // left the FIFO, so the session may then open one number later.
     if (opening) begin
       if (sink_expect_zero[PORT]) begin
         if (header[201:186] !== 16'd0) begin
@@ -187,6 +193,12 @@
           lane_error($sformatf("session opens with packet number %0d, the closing header carried %0d",
                                header[201:186], closing_count));
         end
+      end else if (open_rule == 3) begin
+        if (header[201:186] !== closing_count && header[201:186] !== 16'(closing_count + 16'd1)) begin
+          lane_error($sformatf("session after a port reset opens with packet number %0d, the closing header carried %0d",
+                               header[201:186], closing_count));
+        end
+        sink_reset_step[PORT] = 1;
       end else if (open_rule == 2 && count_seen) begin
         if (header[201:186] !== 16'(last_count + 16'd1) && header[201:186] !== 16'(last_count + 16'd2)) begin
           lane_error($sformatf("session after a port reset opens with packet number %0d after %0d",
@@ -311,6 +323,23 @@
       if (block[0][131:12] !== filler[127:8]) begin
         lane_error($sformatf("control block of type %h carries %h", kind, block[0][131:12]));
       end
+      if (kind === CTRL_CDS) begin
+        if (!cds_last) begin
+          sink_bursts[PORT]++;
+          sink_burst_blocks[PORT] = 0;
+          sink_burst_cds[PORT] = 0;
+        end
+        sink_burst_cds[PORT]++;
+        if (sink_reset_stage[PORT] == 2) begin
+          sink_reset_stage[PORT] = 3;
+          sink_reset_cds[PORT] = 0;
+        end
+        if (sink_reset_stage[PORT] == 3) begin
+          sink_reset_cds[PORT]++;
+        end
+      end
+      cds_last = kind === CTRL_CDS;
+      sink_burst_blocks[PORT]++;
       if (kind === CTRL_IDLE) begin
         if (in_session && !closed) begin
           sink_idle_in_data[PORT]++;
@@ -338,6 +367,17 @@
 
     // Data block
     sink_block[PORT] = 0;
+    cds_last = 0;
+    sink_burst_blocks[PORT]++;
+    if (sink_reset_stage[PORT] >= 2) begin
+      if (sink_reset_stage[PORT] == 2) begin
+        lane_error("data blocks follow the zero of a reset with no CDS block between them");
+        sink_reset_cds[PORT] = 0;
+      end
+      sink_recovery_cds[PORT] = sink_reset_cds[PORT];
+      sink_recoveries[PORT]++;
+      sink_reset_stage[PORT] = 0;
+    end
     if (fresh) begin
       start_session();
       fresh = 0;
@@ -377,6 +417,17 @@
     endcase
   endfunction
 
+  // A reset pulse can fall and rise between two link edges
+  always @(negedge reset_n) begin
+    if (sink_enable) begin
+      sink_reset_stage[PORT] = 1;
+      fall_edges = 0;
+      if (open_rule == 1) begin
+        open_rule = 3;
+      end
+    end
+  end
+
   always @(posedge lnk_clk) begin
     logic [65:0] word [4];
     logic [131:0] block [4];
@@ -405,6 +456,7 @@
 
     if (!sink_enable) begin
       aligned = 0;
+      sink_reset_stage[PORT] = 0;
     end else if (reset_edges >= 4) begin
       sink_zero_checks[PORT]++;
       for (int k = 0; k < 4; k++) begin
@@ -415,6 +467,11 @@
       end_session("port reset");
       aligned = 0;
       fresh = 1;
+      cds_last = 0;
+      if (sink_reset_stage[PORT] == 1) begin
+        sink_reset_stage[PORT] = 2;
+        sink_reset_zeros[PORT]++;
+      end
       if (sink_pattern[PORT] == 2) begin
         sink_pattern[PORT] = 5;
       end
@@ -425,6 +482,8 @@
       end_session("link down");
       aligned = 0;
       fresh = 1;
+      cds_last = 0;
+      sink_reset_stage[PORT] = 0;
       if (sink_pattern[PORT] == 2) begin
         sink_pattern[PORT] = 5;
       end
@@ -456,7 +515,18 @@
         end
       end
 
-      if (aligned && second_half) begin
+      if (aligned && second_half && sink_reset_stage[PORT] == 1 && quiet &&
+          !(first_word[0][3:0] === SYNC_CONTROL && first_word[0][11:4] === CTRL_IDLE)) begin
+        // The reset cut this block after its first half. An idle block ends in a
+        // zero word anyway, so it is taken whole.
+        end_session("port reset");
+        aligned = 0;
+        second_half = 0;
+        fresh = 1;
+        cds_last = 0;
+        sink_reset_stage[PORT] = 2;
+        sink_reset_zeros[PORT]++;
+      end else if (aligned && second_half) begin
         for (int k = 0; k < lanes; k++) begin
           block[k] = {word[k], first_word[k]};
         end
@@ -475,6 +545,11 @@
         end
         aligned = 0;
         fresh = 1;
+        cds_last = 0;
+        if (sink_reset_stage[PORT] == 1) begin
+          sink_reset_stage[PORT] = 2;
+          sink_reset_zeros[PORT]++;
+        end
       end else begin
         if (aligned) begin
           lane_error($sformatf("lost block lock: lane 0 word %h has no sync header", word[0]));
@@ -482,6 +557,16 @@
         end_session("block lock lost");
         aligned = 0;
         fresh = 1;
+        cds_last = 0;
+      end
+    end
+
+    // Zero is due from the third link edge after the fall
+    if (sink_reset_stage[PORT] == 1) begin
+      fall_edges++;
+      if (fall_edges >= 6) begin
+        lane_error($sformatf("lanes not at zero %0d link edges after a reset fell", fall_edges));
+        sink_reset_stage[PORT] = 0;
       end
     end
   end
diff -ruN a/tb/mayenne_tb.sv b/tb/mayenne_tb.sv
--- a/tb/mayenne_tb.sv
+++ b/tb/mayenne_tb.sv
@@ -3292,6 +3292,549 @@
     end
   endtask
 
+  // Short resets and the cycles right after them
+
+  // Long core reset after a run's own content, so that a phase can start from
+  // reset. The sources have been drained by then, so no word is in the block.
+  task automatic restart_block();
+    @(posedge core_clk);
+    #(0.37);
+    core_rst_n = 1'b0;
+    note("core_rst_n asserted for the next phase");
+    cycles(40);
+    for (int p = 0; p < 2; p++) begin
+      sink_expect_zero[p] = 1;
+      sink_open_headers[p] = 0;
+      phy_switch_ns[p] = 200.0;
+      phy_preset_ns[p] = 40.0;
+    end
+    for (int s = 0; s < 4; s++) begin
+      stream_mbps[s] = 0;
+      stream_ports[s] = 2'b00;
+      stream_gaps_allowed[s] = 0;
+      stream_gap_limit[s] = 0;
+    end
+    #(0.61);
+    core_rst_n = 1'b1;
+    note("core_rst_n released");
+  endtask
+
+  // Words that a port reset may cost: one run a stream, judged against PORT_DROPS
+  // once every word taken before the reset has arrived or been skipped
+  int unsigned reset_sent[4];
+  int unsigned reset_lost_before;
+
+  task automatic link_pulse(int port, real length_ns);
+    for (int s = 0; s < 4; s++) begin
+      reset_sent[s] = stream_sent[s];
+    end
+    if (port == 0) begin
+      lnk0_rst_n = 1'b0;
+    end else begin
+      lnk1_rst_n = 1'b0;
+    end
+    port_resets[port]++;
+    #(length_ns);
+    if (port == 0) begin
+      lnk0_rst_n = 1'b1;
+    end else begin
+      lnk1_rst_n = 1'b1;
+    end
+  endtask
+
+  function automatic void model_resync(int port, int rate, int lanes);
+    if (port == 0) begin
+      model0.resync(rate, lanes);
+    end else begin
+      model1.resync(rate, lanes);
+    end
+  endfunction
+
+  // Waits until the lanes have carried the given block of the next CDS run
+  task automatic wait_run_block(int port, int unsigned bursts_before, int unsigned block, real timeout_ns,
+                                output bit reached);
+    longint limit;
+    limit = core_cycle + longint'(timeout_ns / core_period_ns);
+    wait ((sink_bursts[port] != bursts_before && sink_burst_blocks[port] >= block) || core_cycle > limit);
+    reached = sink_bursts[port] != bursts_before && sink_burst_blocks[port] >= block;
+  endtask
+
+  task automatic loss_start(int port);
+    reset_lost_before = 0;
+    for (int s = 0; s < 4; s++) begin
+      if (stream_ports[s] == (2'b01 << port)) begin
+        stream_gaps_allowed[s] = 1;
+        stream_gap_limit[s] = 2 * 62;
+        reset_lost_before += stream_lost[s];
+      end
+    end
+    cfg_write(port_reg(port, PORT_DROPS), 32'h0);
+  endtask
+
+  task automatic judge_loss(int port, string what, output int unsigned lost, output logic [31:0] drops);
+    realtime limit;
+    cfg_read(port_reg(port, PORT_DROPS), drops);
+    limit = $realtime + 10000.0;
+    for (int s = 0; s < 4; s++) begin
+      while (stream_ports[s] == (2'b01 << port) && source_run[s] && stream_expect[s] < reset_sent[s]) begin
+        #(20.0);
+        if ($realtime > limit) begin
+          give_up($sformatf("%s: stream %0d words before %0d not accounted for after 10 us", what, s, reset_sent[s]));
+        end
+      end
+    end
+    lost = 0;
+    for (int s = 0; s < 4; s++) begin
+      if (stream_ports[s] == (2'b01 << port)) begin
+        stream_gaps_allowed[s] = 0;
+        lost += stream_lost[s];
+      end
+    end
+    lost -= reset_lost_before;
+    if (lost < drops || lost > drops + 62) begin
+      fail($sformatf("%s: %0d words lost, outside PORT_DROPS %0d to PORT_DROPS + 62", what, lost, drops));
+    end
+  endtask
+
+  // A change to the port's own link, and a pulse on its link reset swept across
+  // the end of the change's CDS burst. Whatever the burst had sent, the lanes must
+  // then carry zero and a whole burst before data.
+  task automatic pulse_in_burst(int port, int block, real offset_ns, real length_ns, output bit whole);
+    int unsigned bursts;
+    int unsigned recoveries;
+    int unsigned cds_sent;
+    int unsigned lost;
+    longint limit;
+    bit reached;
+    logic [31:0] cds_blocks;
+    logic [31:0] fallbacks;
+    logic [31:0] drops;
+    string what;
+
+    what = $sformatf("port %0d: reset of %0.1f ns %0.1f ns after CDS block %0d", port, length_ns, offset_ns, block);
+    wait_backlog(port, 40, 10000.0);
+    cfg_read(port_reg(port, CDS_BLOCKS), cds_blocks);
+    cfg_read(port_reg(port, FALLBACKS), fallbacks);
+    loss_start(port);
+    bursts = sink_bursts[port];
+    recoveries = sink_recoveries[port];
+    void'(config_push(0, port_reg(port, PORT_CTRL),
+                      {26'h0, 2'(phy_lanes_now[port]), 2'(phy_rate_now[port]), 2'b10}));
+    wait_run_block(port, bursts, block, 5000.0, reached);
+    if (!reached) begin
+      give_up($sformatf("port %0d: CDS block %0d of the change never on the lanes", port, block));
+    end
+    #(offset_ns);
+    cds_sent = sink_burst_cds[port];
+    link_pulse(port, length_ns);
+
+    limit = core_cycle + longint'(20000.0 / core_period_ns);
+    wait (sink_recoveries[port] != recoveries || core_cycle > limit);
+    if (sink_recoveries[port] == recoveries) begin
+      give_up($sformatf("%s: no data on the lanes within 20 us", what));
+    end
+    whole = sink_recovery_cds[port] >= cds_blocks[7:0];
+    if (!whole) begin
+      fail($sformatf("%s, with %0d CDS blocks sent: %0d CDS blocks between the zero and data, CDS_BLOCKS is %0d",
+                     what, cds_sent, sink_recovery_cds[port], cds_blocks[7:0]));
+    end
+    expect_data_mode(port, phy_rate_now[port], phy_lanes_now[port], what);
+    read_expect(port_reg(port, FALLBACKS), fallbacks, 32'hFFFF, {what, ", FALLBACKS"});
+    check_last(port, what);
+    judge_loss(port, what, lost, drops);
+    note($sformatf("%s, with %0d CDS blocks sent: %0d CDS blocks before data, %0d words lost, PORT_DROPS %0d", what,
+                   cds_sent, sink_recovery_cds[port], lost, drops));
+  endtask
+
+  // A read of PORT_STATUS and a PORT_CTRL train back to back a few cycles after a
+  // port reset pulse. The read tells whether the port was still in its reset when
+  // the train came, and a train that finds it out of reset must start training.
+  task automatic train_after_pulse(int port, int delay, real length_ns, output bit released);
+    int unsigned index;
+    int unsigned ticket;
+    int unsigned handshakes;
+    int unsigned lost;
+    longint rise_cycle;
+    longint taken;
+    realtime limit;
+    bit trained;
+    int rate;
+    int lanes;
+    logic [31:0] status;
+    logic [31:0] drops;
+    string what;
+    string outcome;
+
+    wait_backlog(port, 40, 10000.0);
+    handshakes = phy_switches[port] + phy_preset_handshakes[port];
+    loss_start(port);
+    @(posedge core_clk);
+    #(0.43);
+    link_pulse(port, length_ns);
+    rise_cycle = core_cycle;
+    repeat (delay) @(posedge core_clk);
+    #(0.1);
+    index = config_issued;
+    ticket = config_push(1, port_reg(port, PORT_STATUS), 32'h0);
+    void'(config_push(0, port_reg(port, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR10), 2'b01}));
+    limit = $realtime + 1000.0;
+    while (config_accepted <= index) begin
+      @(posedge core_clk);
+      #(0.1);
+      if ($realtime > limit) begin
+        give_up("read before the train not taken");
+      end
+    end
+    taken = core_cycle - rise_cycle;
+    while (config_accepted <= index + 1) begin
+      @(posedge core_clk);
+      #(0.1);
+      if ($realtime > limit) begin
+        give_up("train after a port reset not taken");
+      end
+    end
+    if (core_cycle - rise_cycle != taken + 1) begin
+      fail("read of PORT_STATUS and the train not taken back to back");
+    end
+    while (responses_taken <= ticket) begin
+      @(posedge core_clk);
+    end
+    status = response_data[ticket];
+    released = status[7:4] != 4'd9;
+    what = $sformatf("port %0d: train taken %0d cycles after a reset of %0.1f ns", port, taken + 1, length_ns);
+
+    // Training starts with a handshake at UHBR10 once the recovery has drained
+    limit = $realtime + 5000.0;
+    trained = 0;
+    while (!trained && $realtime < limit) begin
+      #(5.0);
+      trained = phy_switches[port] + phy_preset_handshakes[port] != handshakes && phy_request_rate[port] == UHBR10;
+    end
+    if (released && !trained) begin
+      fail($sformatf("%s, after the port left its reset (PORT_STATUS %h): no training started", what, status));
+    end
+    if (trained) begin
+      expect_data_mode(port, UHBR20, LANES4, what);
+      check_presets(port);
+      if (phy_switches[port] + phy_preset_handshakes[port] - handshakes != 6) begin
+        fail($sformatf("%s: training took %0d PHY handshakes, expected 6", what,
+                       phy_switches[port] + phy_preset_handshakes[port] - handshakes));
+      end
+    end else begin
+      expect_data_mode_legal(port, what, rate, lanes);
+    end
+    judge_loss(port, what, lost, drops);
+    outcome = "no training";
+    if (trained) begin
+      outcome = "training started";
+    end
+    note($sformatf("%s: PORT_STATUS read just before it %h, %s, %0d words lost, PORT_DROPS %0d", what, status,
+                   outcome, lost, drops));
+  endtask
+
+  // Core reset pulse in traffic, with trains for both ports held on ing_* through it
+  task automatic core_pulse(real phase_ns, real length_ns);
+    int unsigned index;
+    int unsigned handshakes[2];
+    int unsigned zeros[2];
+    longint fall_cycle;
+    longint rise_cycle;
+    longint limit;
+    bit seen_low;
+    string what;
+
+    what = $sformatf("core reset of %0.1f ns", length_ns);
+    for (int p = 0; p < 2; p++) begin
+      handshakes[p] = phy_switches[p] + phy_preset_handshakes[p];
+      zeros[p] = sink_reset_zeros[p];
+    end
+    for (int s = 0; s < 4; s++) begin
+      if (source_run[s]) begin
+        stream_gaps_allowed[s]++;
+        stream_gap_limit[s] = 512 + 2 * 62 + 2;
+      end
+    end
+
+    // Two words at most are taken between the fall and the internal reset, so the
+    // trains go in behind them and wait on ing_* for the release
+    @(posedge core_clk);
+    #(phase_ns);
+    fall_cycle = core_cycle;
+    index = config_issued;
+    fork
+      begin
+        core_rst_n = 1'b0;
+        #(length_ns);
+        core_rst_n = 1'b1;
+        rise_cycle = core_cycle;
+      end
+      begin
+        wait (core_cycle > fall_cycle);
+        #(0.1);
+        for (int p = 0; p < 2; p++) begin
+          void'(config_push(0, port_reg(p, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR10), 2'b01}));
+        end
+      end
+    join
+    note($sformatf("%s in traffic", what));
+
+    seen_low = 0;
+    limit = core_cycle + 40;
+    forever begin
+      @(posedge core_clk);
+      if (ing_ready === 1'b0) begin
+        seen_low = 1;
+      end else if (seen_low && ing_ready === 1'b1) begin
+        break;
+      end
+      if (core_cycle > limit) begin
+        give_up($sformatf("%s: ing_ready not back within 40 cycles", what));
+      end
+    end
+    #(0.1);
+    note($sformatf("%s: ing_ready high again %0d core cycles after core_rst_n rose", what, core_cycle - rise_cycle));
+    if (core_cycle - rise_cycle > 8) begin
+      fail($sformatf("%s: ing_ready high again only %0d core cycles after core_rst_n rose", what,
+                     core_cycle - rise_cycle));
+    end
+    if (config_accepted != index + 1) begin
+      fail($sformatf("%s: %0d configuration words taken in the first cycle of ing_ready, expected the train", what,
+                     config_accepted - index));
+    end
+
+    // Both ports' lanes go to zero, unless the training's first PHY switch takes
+    // them out of view first. The packet count starts again from there.
+    limit = core_cycle + 200;
+    wait ((sink_reset_zeros[0] != zeros[0] && sink_reset_zeros[1] != zeros[1]) || core_cycle > limit);
+    for (int p = 0; p < 2; p++) begin
+      if (sink_reset_zeros[p] == zeros[p] && phy_switches[p] + phy_preset_handshakes[p] == handshakes[p]) begin
+        fail($sformatf("%s: port %0d lanes never at zero", what, p));
+      end
+      sink_expect_zero[p] = 1;
+      sink_open_headers[p] = 0;
+    end
+
+    // Reset values, read behind the trains
+    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, {what, ", ID"});
+    read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, {what, ", TARGET_FILL"});
+    for (int p = 0; p < 2; p++) begin
+      read_expect(port_reg(p, FALLBACKS), 32'h0, 32'hFFFF, {what, ", FALLBACKS"});
+      read_expect(port_reg(p, CDS_BLOCKS), 32'd20, 32'hFF, {what, ", CDS_BLOCKS"});
+      read_expect(port_reg(p, PORT_DROPS), 32'h0, 32'hFFFFFFFF, {what, ", PORT_DROPS"});
+      expect_last(p, 7'h00, {what, ", LAST_FALLBACK"});
+    end
+
+    for (int p = 0; p < 2; p++) begin
+      expect_data_mode(p, UHBR20, LANES4, {what, ", train in the first cycle after it"});
+      check_presets(p);
+      if (phy_switches[p] + phy_preset_handshakes[p] - handshakes[p] != 6) begin
+        fail($sformatf("%s: port %0d training took %0d PHY handshakes, expected 6", what, p,
+                       phy_switches[p] + phy_preset_handshakes[p] - handshakes[p]));
+      end
+    end
+  endtask
+
+  // Port reset pulses across the end of a CDS burst at UHBR10 x4 on port 1, trains
+  // right after port reset pulses, then core reset pulses of 0.1 to 3.4 ns
+  task automatic short_reset_phase();
+    int points;
+    int short_points;
+    int released_points;
+    int gaps[4];
+    bit whole;
+    bit released;
+    string offsets;
+    real lengths[6];
+
+    watchdog_ns = $realtime + 300000.0;
+    restart_block();
+    bring_up(2'b11);
+    phy_switch_ns[1] = 100.0;
+    phy_preset_ns[1] = 100.0;
+    cfg_write(port_reg(1, CDS_BLOCKS), 32'd30);
+    step_word(1, PORT_CTRL, {26'h0, 2'(LANES4), 2'(UHBR10), 2'b10}, UHBR10, LANES4, "change to UHBR10 x4");
+    use_stream(0, 0, 10000);
+    use_stream(2, 1, 8000);
+    #(800.0);
+
+    // 1.9 ns pulses from block 26 to two blocks past the end of the burst
+    points = 50;
+    short_points = 0;
+    offsets = "";
+    for (int point = 0; point < points; point++) begin
+      pulse_in_burst(1, 26, 0.5 + 1.6 * real'(point), 1.9, whole);
+      if (!whole) begin
+        short_points++;
+        offsets = {offsets, $sformatf(" %0.1f", 0.5 + 1.6 * real'(point))};
+      end
+    end
+    if (short_points > 0) begin
+      offsets = {", at ns after block 26:", offsets};
+    end
+    note($sformatf("port 1: %0d of %0d reset pulses left less than a whole CDS burst before data%s", short_points,
+                   points, offsets));
+
+    // Trains further and further from a pulse, until two find the port out of reset
+    released_points = 0;
+    for (int delay = 0; delay < 16 && released_points < 2; delay++) begin
+      train_after_pulse(1, delay, 1.9, released);
+      if (released) begin
+        released_points++;
+      end
+    end
+    if (released_points < 2) begin
+      fail("port 1: no train came after the port had left its reset");
+    end
+
+    // Core reset pulses, each after a step that leaves registers to clear
+    lengths = '{0.1, 0.35, 0.8, 1.5, 2.3, 3.4};
+    for (int s = 0; s < 4; s++) begin
+      gaps[s] = stream_gaps[s];
+    end
+    for (int i = 0; i < 6; i++) begin
+      step_word(0, PORT_CTRL, 32'h4, UHBR13, LANES4, "fallback before a core reset");
+      core_pulse(0.05 + 0.13 * real'(i), lengths[i]);
+      add_stream(0, 0, 10000);
+      add_stream(2, 1, 8000);
+      #(800.0);
+    end
+    drain(10000.0);
+    for (int s = 0; s < 4; s++) begin
+      if (source_run[s] || stream_mbps[s] > 0) begin
+        if (stream_gaps[s] - gaps[s] != 6) begin
+          fail($sformatf("stream %0d: %0d lost runs in six core resets", s, stream_gaps[s] - gaps[s]));
+        end
+      end
+    end
+    final_checks();
+  endtask
+
+  // Lock lost for ten core cycles at one block of a CDS run of 30 blocks on a port at
+  // UHBR20 x4: in the burst of a change to the same link, or in the recovery after a
+  // port reset. The run is counted from its first CDS block, data blocks included.
+  task automatic lock_in_run(int port, bit after_reset, int block, output bit stepped);
+    int unsigned bursts;
+    int unsigned handshakes;
+    int unsigned sessions;
+    int unsigned cds_sent;
+    int unsigned lost;
+    realtime limit;
+    bit reached;
+    logic [31:0] fallbacks;
+    logic [31:0] value;
+    logic [31:0] code;
+    logic [31:0] status;
+    logic [31:0] drops;
+    string what;
+    string outcome;
+
+    // String variables, because Verilator pads the shorter literal of a conditional
+    outcome = "a change";
+    if (after_reset) begin
+      outcome = "a port reset";
+    end
+    what = $sformatf("port %0d: lock lost at block %0d of the CDS run after %s", port, block, outcome);
+    wait_backlog(port, 40, 10000.0);
+    cfg_write(port_reg(port, LAST_FALLBACK), 32'h0);
+    cfg_read(port_reg(port, FALLBACKS), fallbacks);
+    bursts = sink_bursts[port];
+    if (after_reset) begin
+      loss_start(port);
+      @(posedge core_clk);
+      #(0.43);
+      link_pulse(port, 60.0);
+    end else begin
+      cfg_write(port_reg(port, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR20), 2'b10});
+    end
+    wait_run_block(port, bursts, block, 5000.0, reached);
+    if (!reached) begin
+      give_up($sformatf("%s: the block never on the lanes", what));
+    end
+    cds_sent = sink_burst_cds[port];
+    handshakes = phy_switches[port] + phy_preset_handshakes[port];
+    if (port == 0) begin
+      phy0.drop_lock(10.0 * core_period_ns);
+    end else begin
+      phy1.drop_lock(10.0 * core_period_ns);
+    end
+
+    // The step's handshake to UHBR13.5
+    limit = $realtime + 4000.0;
+    stepped = 0;
+    while (!stepped && $realtime < limit) begin
+      #(5.0);
+      stepped = phy_switches[port] + phy_preset_handshakes[port] != handshakes && phy_request_rate[port] == UHBR13;
+    end
+    if (!stepped) begin
+      cfg_read(port_reg(port, FALLBACKS), value);
+      cfg_read(port_reg(port, LAST_FALLBACK), code);
+      cfg_read(port_reg(port, PORT_STATUS), status);
+      fail($sformatf("%s (%0d CDS blocks sent): no fallback step, FALLBACKS %0d, LAST_FALLBACK %02h, PORT_STATUS %h",
+                     what, cds_sent, value[15:0], code, status));
+      model_resync(port, int'(status[1:0]), int'(status[3:2]));
+      expect_data_mode(port, UHBR20, LANES4, what);
+    end else begin
+      sessions = sink_sessions[port];
+      settle(port, sessions, UHBR13, LANES4, what);
+      if (phy_switches[port] + phy_preset_handshakes[port] != handshakes + 1) begin
+        fail($sformatf("%s: %0d PHY handshakes after the loss of lock, expected one", what,
+                       phy_switches[port] + phy_preset_handshakes[port] - handshakes));
+      end
+      read_expect(port_reg(port, FALLBACKS), fallbacks + 1, 32'hFFFF, {what, ", FALLBACKS"});
+      expect_last(port, fallback_code(0, UHBR20, LANES4, 3), what);
+    end
+    if (after_reset) begin
+      judge_loss(port, what, lost, drops);
+    end
+    outcome = "no step";
+    if (stepped) begin
+      outcome = "one step to UHBR13.5 x4";
+    end
+    if (after_reset) begin
+      outcome = {outcome, $sformatf(", %0d words lost, PORT_DROPS %0d", lost, drops)};
+    end
+    note($sformatf("%s (%0d CDS blocks sent): %s", what, cds_sent, outcome));
+    if (stepped) begin
+      change_back(port);
+    end
+  endtask
+
+  // Lock lost at each block from six before to six after the end of a burst of 30,
+  // after a change and after a port reset
+  task automatic lock_resume_phase();
+    int misses;
+    bit stepped;
+    string missed;
+
+    watchdog_ns = $realtime + 300000.0;
+    restart_block();
+    bring_up(2'b11);
+    phy_switch_ns[0] = 100.0;
+    phy_preset_ns[0] = 100.0;
+    cfg_write(port_reg(0, CDS_BLOCKS), 32'd30);
+    use_stream(0, 0, 12000);
+    use_stream(2, 1, 20000);
+    #(800.0);
+
+    misses = 0;
+    missed = "";
+    for (int after_reset = 0; after_reset < 2; after_reset++) begin
+      for (int block = 24; block <= 36; block++) begin
+        lock_in_run(0, after_reset[0], block, stepped);
+        if (!stepped) begin
+          misses++;
+          missed = {missed, $sformatf(" %0d%s", block, after_reset != 0 ? "r" : "c")};
+        end
+      end
+    end
+    if (misses > 0) begin
+      missed = {" (block, c after a change, r after a port reset):", missed};
+    end
+    note($sformatf("port 0: %0d of 26 losses of lock took no step%s", misses, missed));
+    drain(10000.0);
+    final_checks();
+  endtask
+
   // Each run is its own process, which keeps the compiled processes small
   bit bench_started;
 
@@ -3358,12 +3901,14 @@
   initial begin
     wait_start("reset_link0");
     run_reset_link(0);
+    lock_resume_phase();
     finish_run();
   end
 
   initial begin
     wait_start("reset_link1");
     run_reset_link(1);
+    short_reset_phase();
     finish_run();
   end
 
@@ -3462,6 +4007,8 @@
   logic [3:0]   step_causes;
   bit           clear_seen;
   longint       clear_cycle;
+  bit           core_fell;
+  bit           link_fell;
 
   function automatic void restart();
     allowed = 128'b1;
@@ -3485,9 +4032,32 @@
     req_before = 0;
     done_before = 0;
     sessions_mark = 0;
+    core_fell = 0;
+    link_fell = 0;
     restart();
   end
 
+  // Reset pulses between two core edges
+  always @(negedge core_rst_n) begin
+    core_fell = 1;
+  end
+
+  always @(negedge link_rst_n) begin
+    link_fell = 1;
+  end
+
+  // Data mode at the link that the bench found, after a step that the model
+  // expected did not come. Any value of the register is allowed until it is read.
+  function automatic void resync(int rate_code, int lane_code);
+    mode = DATA;
+    link_rate = rate_code;
+    link_lanes = lane_code;
+    step_pending = 0;
+    group_open = 0;
+    allowed = '1;
+    event_cycle = cycle;
+  endfunction
+
   function automatic logic [127:0] after_step(logic [127:0] prior, logic [3:0] causes, int rate_code, int lane_code);
     logic [127:0] result;
     result = '0;
@@ -3620,7 +4190,7 @@
     int next_rate;
     int next_lanes;
     cycle++;
-    if (core_rst_n !== 1'b1) begin
+    if (core_rst_n !== 1'b1 || core_fell) begin
       restart();
     end else begin
       if (group_open && cycle - group_cycle > WINDOW) begin
@@ -3628,7 +4198,7 @@
       end
 
       // Port reset: no step while it lasts, and the port resumes through CDS
-      if (link_rst_n !== 1'b1) begin
+      if (link_rst_n !== 1'b1 || link_fell) begin
         reset_guard = WINDOW;
         if (mode == DATA) begin
           mode = CDS;
@@ -3692,6 +4262,8 @@
     end
     req_before = rate_req === 1'b1;
     done_before = switch_done === 1'b1;
+    core_fell = 0;
+    link_fell = 0;
   end
 
   // Reads of the register, judged here so that the bench's tasks stay small. A
diff -ruN a/tb/mayenne_tb_pkg.sv b/tb/mayenne_tb_pkg.sv
--- a/tb/mayenne_tb_pkg.sv
+++ b/tb/mayenne_tb_pkg.sv
@@ -316,6 +316,21 @@
   realtime     sink_session_time[2];
   realtime     sink_close_time[2];
 
+  // CDS runs: a CDS block after any other block, zero or a PHY switch opens a run,
+  // and every block taken after it counts in the run until the next one opens
+  int unsigned sink_bursts[2];
+  int unsigned sink_burst_blocks[2];
+  int unsigned sink_burst_cds[2];
+
+  // Lanes after a fall of the port's joint reset: 1 until they carry zero, 2 until
+  // the first CDS block, 3 until the first data block, 0 once data is back or while
+  // the PHY switches
+  int          sink_reset_stage[2];
+  int unsigned sink_reset_zeros[2];
+  int unsigned sink_reset_cds[2];
+  int unsigned sink_recoveries[2];
+  int unsigned sink_recovery_cds[2];
+
   // Throughput window, armed by the workload
   bit          measure_arm[2];
   bit          measure_done[2];
@@ -393,6 +408,14 @@
       sink_expect_zero[p] = 1;
       sink_zero_checks[p] = 0;
       sink_reset_step[p] = 0;
+      sink_bursts[p] = 0;
+      sink_burst_blocks[p] = 0;
+      sink_burst_cds[p] = 0;
+      sink_reset_stage[p] = 0;
+      sink_reset_zeros[p] = 0;
+      sink_reset_cds[p] = 0;
+      sink_recoveries[p] = 0;
+      sink_recovery_cds[p] = 0;
       measure_arm[p] = 0;
       measure_done[p] = 0;
       measure_packets[p] = 0;
