diff -ru a/tb/mayenne_tb.sv b/tb/mayenne_tb.sv
--- a/tb/mayenne_tb.sv
+++ b/tb/mayenne_tb.sv
@@ -154,7 +154,38 @@
   aux_relay #(.PORT(0)) aux0 (.core_clk(core_clk));
   aux_relay #(.PORT(1)) aux1 (.core_clk(core_clk));
 
+  fallback_model #(.PORT(0)) model0 (
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .link_rst_n  (lnk0_rst_n),
+    .ing_valid   (ing_valid),
+    .ing_ready   (ing_ready),
+    .ing_tag     (ing_tag),
+    .ing_data    (ing_data),
+    .rate_req    (phy0_rate_req),
+    .rate        (phy0_rate),
+    .lane_count  (phy0_lane_count),
+    .lock        (phy0_lock),
+    .switch_done (phy0_switch_done)
+  );
+
+  fallback_model #(.PORT(1)) model1 (
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .link_rst_n  (lnk1_rst_n),
+    .ing_valid   (ing_valid),
+    .ing_ready   (ing_ready),
+    .ing_tag     (ing_tag),
+    .ing_data    (ing_data),
+    .rate_req    (phy1_rate_req),
+    .rate        (phy1_rate),
+    .lane_count  (phy1_lane_count),
+    .lock        (phy1_lock),
+    .switch_done (phy1_switch_done)
+  );
+
   real         core_period_ns;
+  longint      core_cycle;
   string       test_name;
   real         watchdog_ns;
   logic [31:0] random_state;
@@ -167,6 +198,8 @@
   bit          packets_checked[2];
   int          stream_mbps[4];
   bit          step_meddle[2];
+  int          clear_meets_step;
+  int          lock_meets_request;
 
   // Core clock from +period_ns, scan clock at 10 ns
   initial begin
@@ -180,6 +213,14 @@
   end
 
   initial begin
+    core_cycle = 0;
+    forever begin
+      @(posedge core_clk);
+      core_cycle++;
+    end
+  end
+
+  initial begin
     scan_clk = 1'b0;
     forever begin
       #(5.0) scan_clk = ~scan_clk;
@@ -200,6 +241,16 @@
 
   // Configuration access and waits
 
+  // Extra wait before a fallback run's first step: none without +seed, else up to
+  // 63 ns, so that seeds start the steps at other points of the packet
+  function automatic real seed_delay_ns();
+    int unsigned seed;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      return 0.0;
+    end
+    return real'((seed * 37) % 64);
+  endfunction
+
   function automatic logic [31:0] next_random();
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 17);
@@ -335,6 +386,84 @@
     end
   endtask
 
+  // LAST_FALLBACK against the model
+
+  // The model moves when it sees a request, the register a few cycles later
+  function automatic bit model_settled(int port);
+    longint since;
+    since = port == 0 ? model0.cycle - model0.event_cycle : model1.cycle - model1.event_cycle;
+    return since > 16;
+  endfunction
+
+  // Expected is a value that the test knows, or -1
+  function automatic void judge_last(int port, logic [31:0] value, int expected, string what);
+    if (port == 0) begin
+      model0.judge(value, expected, what);
+    end else begin
+      model1.judge(value, expected, what);
+    end
+  endfunction
+
+  // One process does the checked reads for every caller, which keeps the
+  // callers small when compiled
+  typedef struct {
+    int    port;
+    int    expected;
+    string what;
+  } last_read_t;
+
+  last_read_t  last_queue[$];
+  int unsigned last_asked;
+  int unsigned last_done;
+  logic [6:0]  last_codes[int unsigned];
+  event        last_wanted;
+
+  initial begin
+    last_read_t item;
+    logic [31:0] value;
+    last_asked = 0;
+    last_done = 0;
+    forever begin
+      @(last_wanted);
+      while (last_queue.size() > 0) begin
+        item = last_queue.pop_front();
+        while (!model_settled(item.port)) begin
+          @(posedge core_clk);
+        end
+        cfg_read(port_reg(item.port, LAST_FALLBACK), value);
+        judge_last(item.port, value, item.expected, item.what);
+        last_codes[last_done] = value[6:0];
+        last_done++;
+      end
+    end
+  end
+
+  task automatic last_fallback(int port, int expected, string what, output logic [6:0] code);
+    last_read_t item;
+    int unsigned ticket;
+    item.port = port;
+    item.expected = expected;
+    item.what = what;
+    ticket = last_asked;
+    last_asked++;
+    last_queue.push_back(item);
+    ->last_wanted;
+    while (last_done <= ticket) begin
+      @(posedge core_clk);
+    end
+    code = last_codes[ticket];
+  endtask
+
+  task automatic check_last(int port, string what);
+    logic [6:0] code;
+    last_fallback(port, -1, what, code);
+  endtask
+
+  task automatic expect_last(int port, logic [6:0] expected, string what);
+    logic [6:0] code;
+    last_fallback(port, int'(expected), what, code);
+  endtask
+
   // Bring-up of the given ports: each rate takes one PHY handshake, and the one
   // preset request that the AUX relay makes per rate takes one more. The PHY
   // takes the first as presets only when it already runs UHBR10 at those lanes.
@@ -513,6 +642,7 @@
                $time, p, sink_sessions[p], sink_aborted[p], sink_open_headers[p], sink_closings[p], sink_idle_in_data[p]);
       $display("[%0t] port %0d: %0d PHY switches, %0d preset handshakes, %0d lane cycles checked zero in reset",
                $time, p, phy_switches[p], phy_preset_handshakes[p], sink_zero_checks[p]);
+      check_last(p, "LAST_FALLBACK at the end of the run");
       if (packets_checked[p]) begin
         cfg_read(port_reg(p, PACKETS), value);
         if (value < sink_open_headers[p] || value > sink_open_headers[p] + 2 + port_resets[p]) begin
@@ -725,6 +855,7 @@
     end
 
     expect_data_mode(port, new_rate, new_lanes, "after the step");
+    check_last(port, $sformatf("LAST_FALLBACK after the %s", kind));
     if (sink_allocation_changes[port] == allocations) begin
       fail($sformatf("port %0d: no allocation-change header after the step", port));
     end
@@ -792,6 +923,410 @@
     note($sformatf("port %0d: backlog down to %0d words after %0.1f us", port, total, ($realtime - start) / 1000.0));
   endtask
 
+  // Data mode at the new link once the sink sees its session, waited for by one
+  // process as the checked reads are
+  typedef struct {
+    int          port;
+    bit          write;
+    int          address;
+    logic [31:0] word;
+    int unsigned sessions;
+    int          rate;
+    int          lanes;
+    string       what;
+  } settle_t;
+
+  settle_t     settle_queue[$];
+  int unsigned settles_asked;
+  int unsigned settles_done;
+  event        settle_wanted;
+
+  initial begin
+    settle_t item;
+    settles_asked = 0;
+    settles_done = 0;
+    forever begin
+      @(settle_wanted);
+      while (settle_queue.size() > 0) begin
+        item = settle_queue.pop_front();
+        if (item.write) begin
+          item.sessions = sink_sessions[item.port];
+          cfg_write(item.address, item.word);
+        end
+        wait_resumed(item.port, item.sessions, 10000.0);
+        expect_data_mode(item.port, item.rate, item.lanes, item.what);
+        settles_done++;
+      end
+    end
+  end
+
+  task automatic settle_after(int port, bit write, int offset, logic [31:0] word, int unsigned sessions, int rate,
+                              int lanes, string what);
+    settle_t item;
+    int unsigned ticket;
+    item.port = port;
+    item.write = write;
+    item.address = port_reg(port, offset);
+    item.word = word;
+    item.sessions = sessions;
+    item.rate = rate;
+    item.lanes = lanes;
+    item.what = what;
+    ticket = settles_asked;
+    settles_asked++;
+    settle_queue.push_back(item);
+    ->settle_wanted;
+    while (settles_done <= ticket) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic settle(int port, int unsigned sessions, int rate, int lanes, string what);
+    settle_after(port, 0, 0, 32'h0, sessions, rate, lanes, what);
+  endtask
+
+  // One word to a port register, then data mode at the link it leads to
+  task automatic step_word(int port, int offset, logic [31:0] word, int rate, int lanes, string what);
+    settle_after(port, 1, offset, word, 0, rate, lanes, what);
+  endtask
+
+  task automatic change_back(int port);
+    step_word(port, PORT_CTRL, {26'h0, 2'(LANES4), 2'(UHBR20), 2'b10}, UHBR20, LANES4, "change back to UHBR20 x4");
+  endtask
+
+  // Waits until the words from index on are taken and tells whether they went
+  // in consecutive cycles
+  task automatic wait_burst(int unsigned index, int words, output bit packed_burst);
+    longint first_cycle;
+    realtime limit;
+    first_cycle = -1;
+    limit = $realtime + 2000.0;
+    while (config_accepted < index + words) begin
+      @(posedge core_clk);
+      #(0.1);
+      if (first_cycle < 0 && config_accepted > index) begin
+        first_cycle = core_cycle;
+      end
+      if ($realtime > limit) begin
+        give_up("configuration burst not taken within 2 us");
+      end
+    end
+    packed_burst = core_cycle - first_cycle == words - 1;
+  endtask
+
+  // Clearing writes swept across a fallback step. The clear of LAST_FALLBACK goes
+  // k words from the PORT_CTRL fallback, the clear of FALLBACKS in the next free
+  // word, and unmapped writes fill the gaps so that the burst goes back to back.
+  // FALLBACKS shows on which side of the step its own clear fell, so a point is
+  // before the step (FALLBACKS 1, step kept), with the LAST_FALLBACK clear at the
+  // step (FALLBACKS 0, step kept) or after it (both 0). As k grows the points must
+  // pass through these in order, and a clear that lost its step would skip the
+  // middle one.
+  task automatic clear_sweep(int port);
+    int outcome;
+    int latest;
+    int seen[3];
+    int clear_word;
+    int low;
+    int high;
+    int unsigned index;
+    int unsigned sessions;
+    bit packed_burst;
+    logic [31:0] fallbacks;
+    logic [6:0] code;
+    logic [6:0] step;
+    string names[3];
+
+    names = '{"before the step", "at the step", "after the step"};
+    step = fallback_code(0, UHBR20, LANES4, 1);
+    latest = 0;
+    seen = '{0, 0, 0};
+    for (int k = -2; k <= 6; k++) begin
+      if (k == 0) begin
+        continue;
+      end
+      clear_word = k == -1 ? 1 : k + 1;
+      low = k < 0 ? k : 0;
+      high = clear_word > 0 ? clear_word : 0;
+      sessions = sink_sessions[port];
+      index = config_issued;
+      for (int position = low; position <= high; position++) begin
+        if (position == 0) begin
+          void'(config_push(0, port_reg(port, PORT_CTRL), 32'h4));
+        end else if (position == k) begin
+          void'(config_push(0, port_reg(port, LAST_FALLBACK), 32'h7F));
+        end else if (position == clear_word) begin
+          void'(config_push(0, port_reg(port, FALLBACKS), 32'h0));
+        end else begin
+          void'(config_push(0, 'h7FF, 32'h0));
+        end
+      end
+      wait_burst(index, high - low + 1, packed_burst);
+      if (!packed_burst) begin
+        fail($sformatf("clear sweep: burst of point %0d not taken back to back", k));
+      end
+      settle(port, sessions, UHBR13, LANES4, "clear sweep");
+      cfg_read(port_reg(port, FALLBACKS), fallbacks);
+      last_fallback(port, -1, $sformatf("clear %0d words from a fallback", k), code);
+      if (code === step && fallbacks[15:0] == 16'd1) begin
+        outcome = 0;
+      end else if (code === step && fallbacks[15:0] == 16'd0) begin
+        outcome = 1;
+      end else if (code === 7'h0 && fallbacks[15:0] == 16'd0) begin
+        outcome = 2;
+      end else begin
+        outcome = -1;
+        fail($sformatf("clear %0d words from a fallback: LAST_FALLBACK %02h with FALLBACKS %0d, expected %02h or 0",
+                       k, code, fallbacks[15:0], step));
+      end
+      if (outcome >= 0) begin
+        note($sformatf("port %0d: clear %0d words from the fallback lands %s (LAST_FALLBACK %02h, FALLBACKS %0d)",
+                       port, k, names[outcome], code, fallbacks[15:0]));
+        seen[outcome]++;
+        // From k = 1 on the two clears are one cycle apart, so the middle outcome
+        // puts the LAST_FALLBACK clear in the step's own cycle
+        if (outcome == 1 && seen[1] == 1) begin
+          clear_meets_step = k < 0 ? 0 : k;
+        end
+        if (outcome < latest) begin
+          fail($sformatf("clear %0d words from a fallback lands %s, after an earlier clear landed %s", k,
+                         names[outcome], names[latest]));
+        end else begin
+          latest = outcome;
+        end
+      end
+      change_back(port);
+    end
+    for (int i = 0; i < 3; i++) begin
+      if (seen[i] == 0) begin
+        fail($sformatf("clear sweep: no clear landed %s", names[i]));
+      end
+    end
+  endtask
+
+  // Lock falls at one edge and a word to the port is pushed at another. The
+  // distance is counted from the cycle in which the word is taken to the first
+  // cycle that samples lock low; the plan sets it to plan + 2.
+  task automatic lock_and_word(int port, int offset, logic [31:0] word, int plan, output int distance);
+    int push_delay;
+    int lock_delay;
+    int edge_count;
+    bit pushed;
+    bit dropped;
+    int unsigned ticket;
+    longint accept_cycle;
+    longint drop_cycle;
+
+    push_delay = plan + 3 < 0 ? -(plan + 3) : 0;
+    lock_delay = plan + 3 < 0 ? 0 : plan + 3;
+    pushed = 0;
+    dropped = 0;
+    accept_cycle = -1;
+    edge_count = 0;
+    @(posedge core_clk);
+    forever begin
+      #(0.1);
+      if (pushed && accept_cycle < 0 && config_accepted > ticket) begin
+        accept_cycle = core_cycle;
+      end
+      #(0.1);
+      if (edge_count == push_delay) begin
+        ticket = config_issued;
+        void'(config_push(0, port_reg(port, offset), word));
+        pushed = 1;
+      end
+      #(0.1);
+      if (edge_count == lock_delay) begin
+        drop_cycle = core_cycle + 1;
+        if (port == 0) begin
+          phy0.drop_lock(10.0);
+        end else begin
+          phy1.drop_lock(10.0);
+        end
+        dropped = 1;
+      end
+      if (dropped && accept_cycle >= 0) begin
+        break;
+      end
+      if (edge_count > 1000) begin
+        give_up($sformatf("port %0d: word to offset %0h not taken", port, offset));
+      end
+      @(posedge core_clk);
+      edge_count++;
+    end
+    distance = int'(drop_cycle - accept_cycle);
+  endtask
+
+  // Where a loss of lock meets a configuration request in the block. A FALLBACKS
+  // clear swept across a step that lock starts finds the smallest distance at
+  // which the clear still comes first, so it counts the step. The clear sweep
+  // found how many words after a PORT_CTRL fallback a clear meets its step, and
+  // the two add up to the distance at which lock and that request step together.
+  task automatic lock_calibration(int port);
+    int distance;
+    int first_counted;
+    int unsigned sessions;
+    logic [31:0] fallbacks;
+
+    first_counted = -100;
+    lock_meets_request = -100;
+    for (int plan = -4; plan <= 2; plan++) begin
+      sessions = sink_sessions[port];
+      lock_and_word(port, FALLBACKS, 32'h0, plan, distance);
+      settle(port, sessions, UHBR13, LANES4, "FALLBACKS clear against loss of lock");
+      cfg_read(port_reg(port, FALLBACKS), fallbacks);
+      note($sformatf("port %0d: FALLBACKS clear with lock lost %0d cycles after it reads %0d", port, distance,
+                     fallbacks[15:0]));
+      if (fallbacks[15:0] == 16'd1 && first_counted == -100) begin
+        first_counted = distance;
+      end else if (fallbacks[15:0] == 16'd0 && first_counted != -100) begin
+        fail($sformatf("FALLBACKS clear with lock lost %0d cycles after it lost the step, one at %0d counted it",
+                       distance, first_counted));
+      end else if (fallbacks[15:0] > 16'd1) begin
+        fail($sformatf("FALLBACKS reads %0d after a clear and one step", fallbacks[15:0]));
+      end
+      check_last(port, "LAST_FALLBACK after a loss of lock");
+      change_back(port);
+    end
+    if (first_counted == -100 || clear_meets_step == -100) begin
+      fail($sformatf("lock calibration: the FALLBACKS clear gave %0d and the clear sweep %0d (-100 is none)",
+                     first_counted, clear_meets_step));
+    end else begin
+      lock_meets_request = first_counted + clear_meets_step;
+      note($sformatf("port %0d: lock lost %0d cycles after a PORT_CTRL fallback steps in the same cycle", port,
+                     lock_meets_request));
+    end
+  endtask
+
+  // Loss of lock swept across a configuration request that starts a fallback.
+  // Whichever the port sees first is recorded, and as the distance grows the
+  // cause may change from loss of lock to the request once and only once. Where
+  // the calibration knows the distance at which both wait in one cycle, the
+  // lower code must be recorded there and loss of lock one cycle earlier.
+  task automatic lock_sweep(int port, int offset, logic [31:0] word, int cause, string what);
+    int distance;
+    int latest;
+    int seen[2];
+    int unsigned sessions;
+    logic [31:0] fallbacks;
+    logic [6:0] code;
+
+    latest = 0;
+    seen = '{0, 0};
+    for (int plan = -4; plan <= 3; plan++) begin
+      cfg_read(port_reg(port, FALLBACKS), fallbacks);
+      sessions = sink_sessions[port];
+      lock_and_word(port, offset, word, plan, distance);
+      settle(port, sessions, UHBR13, LANES4, what);
+      read_expect(port_reg(port, FALLBACKS), fallbacks + 1, 32'hFFFF, $sformatf("FALLBACKS after %s", what));
+      last_fallback(port, -1, $sformatf("%s, lock lost %0d cycles from the word", what, distance), code);
+      note($sformatf("port %0d: %s with lock lost %0d cycles from the word records cause %0d", port, what, distance,
+                     code[1:0]));
+      if (code[1:0] == 2'(cause) || code[1:0] == 2'd3) begin
+        seen[code[1:0] == 2'd3 ? 0 : 1]++;
+        if (code[1:0] == 2'd3 && latest == 1) begin
+          fail($sformatf("%s: loss of lock recorded %0d cycles from the word, after the request won closer in",
+                         what, distance));
+        end
+        if (code[1:0] != 2'd3) begin
+          latest = 1;
+        end
+      end else begin
+        fail($sformatf("%s: cause %0d recorded, expected %0d or 3", what, code[1:0], cause));
+      end
+      if (offset == PORT_CTRL && lock_meets_request != -100) begin
+        if (distance == lock_meets_request && code[1:0] != 2'(cause)) begin
+          fail($sformatf("%s: both wait in one cycle %0d cycles from the word, cause %0d recorded, not %0d", what,
+                         distance, code[1:0], cause));
+        end
+        if (distance == lock_meets_request - 1 && code[1:0] != 2'd3) begin
+          fail($sformatf("%s: lock lost one cycle ahead of the request (%0d cycles from the word) records cause %0d",
+                         what, distance, code[1:0]));
+        end
+      end
+      change_back(port);
+    end
+    if (seen[0] == 0 || seen[1] == 0) begin
+      fail($sformatf("%s: the sweep saw %0d steps for loss of lock and %0d for the request, expected both", what,
+                     seen[0], seen[1]));
+    end
+  endtask
+
+  // Two configuration requests back to back: one step, and the first or lower cause
+  task automatic request_pair(int port, int first_offset, logic [31:0] first_word, int second_offset,
+                              logic [31:0] second_word, logic [3:0] causes, string what);
+    int unsigned sessions;
+    logic [31:0] fallbacks;
+    logic [6:0] code;
+    cfg_read(port_reg(port, FALLBACKS), fallbacks);
+    sessions = sink_sessions[port];
+    void'(config_push(0, port_reg(port, first_offset), first_word));
+    void'(config_push(0, port_reg(port, second_offset), second_word));
+    settle(port, sessions, UHBR13, LANES4, what);
+    read_expect(port_reg(port, FALLBACKS), fallbacks + 1, 32'hFFFF, $sformatf("FALLBACKS after %s", what));
+    last_fallback(port, -1, what, code);
+    note($sformatf("port %0d: %s records cause %0d", port, what, code[1:0]));
+    if (!causes[code[1:0]]) begin
+      fail($sformatf("%s: cause %0d recorded, allowed %b", what, code[1:0], causes));
+    end
+    change_back(port);
+  endtask
+
+  // LAST_FALLBACK of two free ports: the causes where they meet, the clear where
+  // it meets a step, a failed switch, and the unmapped words around it
+  task automatic fallback_register();
+    int unsigned sessions;
+    int unsigned switches;
+    realtime limit;
+
+    for (int p = 0; p < 2; p++) begin
+      phy_switch_ns[p] = 60.0;
+      cfg_write(port_reg(p, CDS_BLOCKS), 32'd2);
+    end
+    bring_up(2'b11);
+    for (int p = 0; p < 2; p++) begin
+      expect_last(p, 7'h00, "LAST_FALLBACK after training");
+    end
+
+    // Failure event, then a switch to UHBR13.5 x4 that ends without lock
+    cfg_write(port_reg(1, FALLBACKS), 32'h0);
+    phy_refuse_lock[1] = 1;
+    switches = phy_switches[1];
+    sessions = sink_sessions[1];
+    cfg_write(port_reg(1, SINK_STATUS), 32'h0000_0020);
+    limit = $realtime + 5000.0;
+    while (phy_switches[1] < switches + 2) begin
+      #(2.0);
+      if ($realtime > limit) begin
+        give_up("port 1: no second switch after a failed one");
+      end
+    end
+    phy_refuse_lock[1] = 0;
+    settle(1, sessions, UHBR10, LANES4, "failure event and a failed switch");
+    read_expect(port_reg(1, FALLBACKS), 32'd2, 32'hFFFF, "FALLBACKS after a failed switch");
+    expect_last(1, 7'h67, "failure event and a failed switch");
+    change_back(1);
+
+    // Clear against step on port 0, lock against requests on port 1
+    clear_meets_step = -100;
+    clear_sweep(0);
+    lock_calibration(1);
+    lock_sweep(1, PORT_CTRL, 32'h4, 1, "PORT_CTRL fallback against loss of lock");
+    lock_sweep(1, SINK_STATUS, 32'h0000_0020, 2, "failure event against loss of lock");
+    request_pair(0, PORT_CTRL, 32'h4, SINK_STATUS, 32'h0000_0020, 4'b0010, "PORT_CTRL fallback, then a failure event");
+    request_pair(0, SINK_STATUS, 32'h0000_0020, PORT_CTRL, 32'h4, 4'b0110, "failure event, then a PORT_CTRL fallback");
+
+    // With both registers set, the unmapped words still read 0 and any write clears
+    for (int p = 0; p < 2; p++) begin
+      for (int offset = 'hB; offset < 'h20; offset++) begin
+        read_expect(port_reg(p, offset), 32'h0, 32'hFFFFFFFF, "unmapped port offset beside LAST_FALLBACK");
+      end
+    end
+    cfg_write(port_reg(1, LAST_FALLBACK), 32'hFFFFFFFF);
+    expect_last(1, 7'h00, "LAST_FALLBACK after a write of all ones");
+    check_last(0, "LAST_FALLBACK of the other port");
+  endtask
+
   // Sustained workload: four 30 Gbps streams, two a port, UHBR20 x4
   task automatic run_workload();
     longint milli;
@@ -850,10 +1385,11 @@
     use_stream(1, 0, 10000);
     use_stream(2, 1, 30000);
     use_stream(3, 1, 30000);
-    #(2000.0);
+    #(2000.0 + seed_delay_ns());
     phy_switch_ns[0] = 1500.0;
     port_step(0, 0, UHBR13, LANES4, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS");
+    expect_last(0, 7'h2A, "LAST_FALLBACK after a failure event");
 
     // Lock lost in data mode takes the next step; stream 1 first slows to fit UHBR10
     stream_mbps[1] = 5000;
@@ -863,6 +1399,7 @@
     wait_backlog(0, 48, 12000.0);
     port_step(0, 3, UHBR10, LANES4, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd2, 32'hFFFF, "FALLBACKS after the loss of lock");
+    expect_last(0, 7'h67, "LAST_FALLBACK after the loss of lock");
     drain(10000.0);
     final_checks();
   endtask
@@ -876,7 +1413,7 @@
     use_stream(0, 0, 30000);
     use_stream(2, 1, 30000);
     use_stream(3, 1, 30000);
-    #(1500.0);
+    #(1500.0 + seed_delay_ns());
     phy_switch_ns[0] = 1500.0;
     port_step(0, 2, UHBR20, LANES2, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd0, 32'hFFFF, "FALLBACKS after a change");
@@ -897,10 +1434,12 @@
     wait_backlog(0, 40, 12000.0);
     port_step(0, 2, UHBR10, LANES4, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd0, 32'hFFFF, "FALLBACKS after the change to UHBR10");
+    expect_last(0, 7'h00, "LAST_FALLBACK after changes only");
     wait_backlog(0, 40, 12000.0);
     phy_switch_ns[0] = 1500.0;
     port_step(0, 0, UHBR10, LANES2, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after the lane fallback");
+    expect_last(0, 7'h22, "LAST_FALLBACK after the lane fallback");
     drain(10000.0);
     final_checks();
   endtask
@@ -919,6 +1458,7 @@
 
     port_step(0, 1, UHBR10, LANES4, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS");
+    expect_last(0, 7'h25, "LAST_FALLBACK after a PORT_CTRL fallback");
     wait_backlog(0, 40, 16000.0);
     drain(10000.0);
     final_checks();
@@ -927,6 +1467,7 @@
   // Core reset alone in mid-traffic, then reset values and a new bring-up
   task automatic run_reset_core();
     int unsigned index;
+    int unsigned tickets[2];
 
     watchdog_ns = 60000.0;
     bring_up(2'b11);
@@ -958,6 +1499,13 @@
     cfg_write(REG_TARGET_FILL, 32'd24);
     #(1500.0);
 
+    // A step on each port gives the core reset something to clear
+    step_word(0, SINK_STATUS, 32'h0000_0020, UHBR13, LANES4, "failure event before a core reset");
+    step_word(1, PORT_CTRL, 32'h4, UHBR13, LANES4, "fallback before a core reset");
+    expect_last(0, 7'h2A, "LAST_FALLBACK before a core reset");
+    expect_last(1, 7'h29, "LAST_FALLBACK before a core reset");
+    #(500.0);
+
     // Words in the block and up to two taken after the fall are lost, in one run a stream
     for (int s = 0; s < 4; s++) begin
       stream_gaps_allowed[s] = 1;
@@ -988,9 +1536,15 @@
     if (ing_valid !== 1'b1) begin
       fail("no word offered in the first cycle after the core reset");
     end
+    for (int p = 0; p < 2; p++) begin
+      tickets[p] = config_push(1, port_reg(p, LAST_FALLBACK), 32'h0);
+    end
 
     // Reset values, read right behind the first word
     read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after core reset");
+    for (int p = 0; p < 2; p++) begin
+      judge_last(p, response_data[tickets[p]], 0, "first read of LAST_FALLBACK after a core reset");
+    end
     read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after core reset");
     read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, "TARGET_FILL after core reset");
     read_expect(REG_TAG_DROP, 32'h0, 32'hFFFFFFFF, "TAG_DROP after core reset");
@@ -1035,10 +1589,20 @@
     logic [31:0] status;
     logic [31:0] drops;
     int unsigned lost;
+    int unsigned tickets[$];
 
     watchdog_ns = 60000.0;
     other = 1 - port;
     bring_up(2'b11);
+
+    // A step on each port and back, so that the link reset has values to keep
+    step_word(port, PORT_CTRL, 32'h4, UHBR13, LANES4, "fallback before a link reset");
+    change_back(port);
+    step_word(other, SINK_STATUS, 32'h0000_0020, UHBR13, LANES4, "failure event before a link reset");
+    change_back(other);
+    expect_last(port, 7'h29, "LAST_FALLBACK before a link reset");
+    expect_last(other, 7'h2A, "LAST_FALLBACK of the other port before a link reset");
+
     use_stream(2 * port, port, 20000);
     use_stream(2 * port + 1, port, 10000);
     use_stream(2 * other, other, 30000);
@@ -1072,19 +1636,35 @@
     if (status[7:4] !== 4'd9 || status[9] !== 1'b1 || status[8] !== 1'b0) begin
       fail($sformatf("port %0d: PORT_STATUS %h in its link reset, expected state 9 and held", port, status));
     end
+
+    // A fallback request in the reset takes no step; LAST_FALLBACK is read in the
+    // reset and in the cycles right after its release
+    void'(config_push(0, port_reg(port, PORT_CTRL), 32'h4));
+    tickets.push_back(config_push(1, port_reg(port, LAST_FALLBACK), 32'h0));
+    tickets.push_back(config_push(1, port_reg(other, LAST_FALLBACK), 32'h0));
     #(50.0);
     if (port == 0) begin
       lnk0_rst_n = 1'b1;
     end else begin
       lnk1_rst_n = 1'b1;
     end
+    for (int i = 0; i < 8; i++) begin
+      tickets.push_back(config_push(1, port_reg(i == 7 ? other : port, LAST_FALLBACK), 32'h0));
+    end
     cfg_read(port_reg(port, PORT_DROPS), drops);
+    foreach (tickets[i]) begin
+      judge_last(i == 1 || i == 9 ? other : port, response_data[tickets[i]], -1,
+                 $sformatf("read %0d of LAST_FALLBACK around the link reset", i));
+    end
     note($sformatf("lnk%0d_rst_n released; PORT_DROPS reads %0d", port, drops));
     if (sink_zero_checks[port] == 0) begin
       fail($sformatf("port %0d: lanes never seen in the link reset", port));
     end
 
     expect_data_mode(port, UHBR20, lanes, "after the link reset");
+    read_expect(port_reg(port, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after a fallback request in the link reset");
+    expect_last(port, 7'h29, "LAST_FALLBACK after a link reset");
+    expect_last(other, 7'h2A, "LAST_FALLBACK of the other port after a link reset");
     if (sink_cds_episodes[port] == cds_before) begin
       fail($sformatf("port %0d: no CDS after the link reset", port));
     end
@@ -1153,7 +1733,7 @@
     logic [31:0] value;
     int addresses[10];
 
-    watchdog_ns = 40000.0;
+    watchdog_ns = 80000.0;
     packets_checked[0] = 0;
     packets_checked[1] = 0;
 
@@ -1172,7 +1752,8 @@
       read_expect(port_reg(p, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS");
       read_expect(port_reg(p, CDS_BLOCKS), 32'd20, 32'hFF, "CDS_BLOCKS");
       read_expect(port_reg(p, PACKETS), 32'h0, 32'hFFFFFFFF, "PACKETS");
-      for (int offset = 'hA; offset < 'h20; offset += 7) begin
+      read_expect(port_reg(p, LAST_FALLBACK), 32'h0, 32'hFFFFFFFF, "LAST_FALLBACK");
+      for (int offset = 'hB; offset < 'h20; offset += 5) begin
         read_expect(port_reg(p, offset), 32'h0, 32'hFFFFFFFF, "unmapped port offset");
       end
     end
@@ -1340,6 +1921,7 @@
     cycles(10);
     drops = raw_accepted[4] + raw_accepted[5] + raw_accepted[6] - 9;
     expect_tag_drop = drops;
+    fallback_register();
     final_checks();
   endtask
 
@@ -1521,6 +2103,7 @@
       fail($sformatf("port 1: PORT_STATUS %h when stopped", status));
     end
     read_expect(port_reg(1, FALLBACKS), 32'd4, 32'hFFFF, "FALLBACKS of a port that stopped");
+    expect_last(1, 7'h53, "LAST_FALLBACK of a port that stopped after failed switches");
     note("port 1 stopped; its streams move to port 0");
 
     // Moves away from the stopped port go through at once
@@ -1634,12 +2217,16 @@
     int unsigned closings;
     int unsigned handshakes;
     logic [31:0] fallbacks;
+    logic [6:0] kept;
+    int unsigned ticket;
     lanes = int'(value[5:4]);
     closings = sink_closings[port];
     handshakes = phy_switches[port] + phy_preset_handshakes[port];
     cfg_read(port_reg(port, FALLBACKS), fallbacks);
+    last_fallback(port, -1, $sformatf("LAST_FALLBACK before %s", what), kept);
     note($sformatf("port %0d: PORT_CTRL %h in data mode (%s)", port, value, what));
     cfg_write(port_reg(port, PORT_CTRL), value);
+    ticket = config_push(1, port_reg(port, LAST_FALLBACK), 32'h0);
     wait_phy_request(port, handshakes, 5000.0);
     if (sink_closings[port] == closings) begin
       fail($sformatf("%s: port %0d switched the PHY without closing its packet", what, port));
@@ -1655,6 +2242,8 @@
                      phy_switches[port] + phy_preset_handshakes[port] - handshakes));
     end
     read_expect(port_reg(port, FALLBACKS), fallbacks, 32'hFFFF, $sformatf("FALLBACKS after %s", what));
+    judge_last(port, response_data[ticket], int'(kept), $sformatf("LAST_FALLBACK as %s starts", what));
+    expect_last(port, kept, $sformatf("LAST_FALLBACK after %s", what));
   endtask
 
   // Port reset of a port in traffic, judged as in the link reset runs
@@ -1832,6 +2421,7 @@
     read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after a change");
     port_step(0, 1, UHBR10, LANES1, 20);
     read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS counted after its clear");
+    expect_last(0, 7'h11, "LAST_FALLBACK after a fallback from UHBR10 x2");
     cfg_write(port_reg(0, FALLBACKS), 32'h0);
     read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after its clear");
     closings = sink_closings[0];
@@ -1841,6 +2431,7 @@
       fail("port 0: stopped without closing its packet");
     end
     read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after a fallback with no step left");
+    expect_last(0, 7'h11, "LAST_FALLBACK after a fallback with no step left");
     expect_idle_lanes(0, "fallback with no step left");
 
     // A link reset leaves a stopped port stopped
@@ -1866,6 +2457,7 @@
     aux_quiet[0] = 0;
     #(200.0);
     bring_up(2'b01);
+    expect_last(0, 7'h11, "LAST_FALLBACK after a training of a stopped port");
 
     // A link reset in the drain of a change: the port comes back to data mode
     use_stream(1, 0, 5000);
@@ -2213,6 +2805,7 @@
     port_step(0, 1, UHBR13, LANES4, 20);
     step_meddle[0] = 0;
     read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after requests in the hold");
+    expect_last(0, 7'h69, "LAST_FALLBACK after requests in the hold");
 
     // Port 1 loses lock in the CDS of a step, and takes the next step at once
     stream_mbps[0] = 10000;
@@ -2232,6 +2825,7 @@
     note("port 1: lock lost in its CDS");
     expect_data_mode(1, UHBR10, LANES4, "lock lost in CDS");
     read_expect(port_reg(1, FALLBACKS), fallbacks + 2, 32'hFFFF, "FALLBACKS after a loss of lock in CDS");
+    expect_last(1, 7'h67, "LAST_FALLBACK after a loss of lock in CDS");
     wait_backlog(1, 40, 10000.0);
 
     // A train request in the switch of a change: the change ends, then training
@@ -2260,6 +2854,7 @@
     expect_data_mode(0, UHBR20, LANES2, "train request in a change");
     check_presets(0);
     read_expect(port_reg(0, FALLBACKS), fallbacks, 32'hFFFF, "FALLBACKS after a train request in a change");
+    expect_last(0, 7'h69, "LAST_FALLBACK after a train request in a change");
 
     // The same with the train request in the CDS of the change
     wait_backlog(0, 40, 10000.0);
@@ -2275,6 +2870,7 @@
     end
     expect_data_mode(0, UHBR20, LANES4, "train request in the CDS of a change");
     check_presets(0);
+    expect_last(0, 7'h69, "LAST_FALLBACK after a train request in the CDS of a change");
     #(1000.0);
     drain(12000.0);
     final_checks();
@@ -2386,3 +2982,355 @@
   end
 
 endmodule
+
+// Reference model of one port's LAST_FALLBACK, built from what the bench sees at
+// the ports: its own configuration words, the PHY handshake, lock and the sink's
+// data sessions. It keeps the set of values that the register may hold, because
+// where two requests meet within a few cycles the bench cannot tell their order.
+module fallback_model #(
+  parameter int PORT = 0
+) (
+  input logic         core_clk,
+  input logic         core_rst_n,
+  input logic         link_rst_n,
+  input logic         ing_valid,
+  input logic         ing_ready,
+  input logic [2:0]   ing_tag,
+  input logic [127:0] ing_data,
+  input logic         rate_req,
+  input logic [1:0]   rate,
+  input logic [1:0]   lane_count,
+  input logic         lock,
+  input logic         switch_done
+);
+  import mayenne_tb_pkg::*;
+
+  // Requests this many core cycles apart may meet inside the block
+  localparam int WINDOW = 8;
+
+  // What the port does, as far as the bench can tell
+  localparam int IDLE     = 0;
+  localparam int TRAINING = 1;
+  localparam int DATA     = 2;
+  localparam int HOLD     = 3;
+  localparam int SWITCH   = 4;
+  localparam int CDS      = 5;
+
+  logic [127:0] allowed;
+  longint       cycle;
+  longint       event_cycle;
+  int           mode;
+  int           link_rate;
+  int           link_lanes;
+  int           train_lanes;
+  int           target_rate;
+  int           target_lanes;
+  bit           step_pending;
+  int unsigned  sessions_mark;
+  int           reset_guard;
+  bit           req_before;
+  bit           done_before;
+  int unsigned  steps;
+
+  // The step being recorded, and the requests that met it
+  bit           group_open;
+  longint       group_cycle;
+  logic [127:0] group_base;
+  int           group_first;
+  logic [3:0]   group_causes;
+  bit           group_lock;
+  int           step_rate;
+  int           step_lanes;
+  bit           step_seen;
+  longint       step_cycle;
+  logic [3:0]   step_causes;
+  bit           clear_seen;
+  longint       clear_cycle;
+
+  function automatic void restart();
+    allowed = 128'b1;
+    mode = IDLE;
+    link_rate = UHBR20;
+    link_lanes = LANES4;
+    train_lanes = LANES4;
+    target_rate = UHBR20;
+    target_lanes = LANES4;
+    step_pending = 0;
+    reset_guard = 0;
+    group_open = 0;
+    step_seen = 0;
+    clear_seen = 0;
+    event_cycle = cycle;
+  endfunction
+
+  initial begin
+    cycle = 0;
+    steps = 0;
+    req_before = 0;
+    done_before = 0;
+    sessions_mark = 0;
+    restart();
+  end
+
+  function automatic logic [127:0] after_step(logic [127:0] prior, logic [3:0] causes, int rate_code, int lane_code);
+    logic [127:0] result;
+    result = '0;
+    for (int value = 0; value < 128; value++) begin
+      if (prior[value]) begin
+        for (int cause = 1; cause < 4; cause++) begin
+          if (causes[cause]) begin
+            result[fallback_code(value != 0, rate_code, lane_code, cause)] = 1'b1;
+          end
+        end
+      end
+    end
+    return result;
+  endfunction
+
+  // Config words go through the block in order, so the lowest code of a group is
+  // certain only once its first request is in; lock has no such order with them
+  function automatic logic [3:0] group_allowed();
+    logic [3:0] causes;
+    if (group_lock) begin
+      return group_causes;
+    end
+    causes = 4'b0001 << group_first;
+    for (int cause = 1; cause < 4; cause++) begin
+      if (group_causes[cause]) begin
+        causes[cause] = 1'b1;
+        break;
+      end
+    end
+    return causes;
+  endfunction
+
+  function automatic void record_step(int cause, bit unordered, int rate_code, int lane_code, bit in_data);
+    int next_rate;
+    int next_lanes;
+    steps++;
+    step_rate = rate_code;
+    step_lanes = lane_code;
+    step_causes = 4'b0001 << cause;
+    step_seen = 1;
+    step_cycle = cycle;
+    group_open = in_data;
+    group_cycle = cycle;
+    group_base = allowed;
+    group_first = cause;
+    group_causes = 4'b0001 << cause;
+    group_lock = unordered;
+    allowed = after_step(allowed, step_causes, rate_code, lane_code);
+    // A clear just before a step that the bench cannot order may land after it
+    if (unordered && clear_seen && cycle - clear_cycle <= WINDOW) begin
+      allowed[0] = 1'b1;
+    end
+    void'(next_link(rate_code, lane_code, next_rate, next_lanes));
+    target_rate = next_rate;
+    target_lanes = next_lanes;
+    step_pending = 1;
+    mode = HOLD;
+    event_cycle = cycle;
+  endfunction
+
+  function automatic void join_group(int cause, bit unordered);
+    group_causes[cause] = 1'b1;
+    group_lock = group_lock | unordered;
+    step_causes = group_allowed();
+    if (clear_seen && clear_cycle >= group_cycle) begin
+      allowed = 128'b1 | after_step(128'b1, step_causes, step_rate, step_lanes);
+    end else begin
+      allowed = after_step(group_base, step_causes, step_rate, step_lanes);
+    end
+    event_cycle = cycle;
+  endfunction
+
+  function automatic void clear();
+    if (step_seen && cycle - step_cycle <= WINDOW) begin
+      allowed = 128'b1 | after_step(128'b1, step_causes, step_rate, step_lanes);
+    end else begin
+      allowed = 128'b1;
+    end
+    clear_seen = 1;
+    clear_cycle = cycle;
+    event_cycle = cycle;
+  endfunction
+
+  // A fallback request, failure event or loss of lock (cause 1, 2, 3)
+  function automatic void request(int cause, bit unordered);
+    int next_rate;
+    int next_lanes;
+    if (reset_guard > 0 || link_rst_n !== 1'b1) begin
+      return;
+    end
+    if (mode == DATA || (mode == CDS && cause == 3)) begin
+      if (next_link(link_rate, link_lanes, next_rate, next_lanes)) begin
+        record_step(cause, unordered, link_rate, link_lanes, mode == DATA);
+      end else begin
+        mode = IDLE;
+        event_cycle = cycle;
+      end
+    end else if (group_open && cycle - group_cycle <= WINDOW) begin
+      join_group(cause, unordered);
+    end
+  endfunction
+
+  // Train takes only the lane code, so a reserved rate code does not stop it
+  function automatic void port_ctrl(logic [31:0] word);
+    if (word[5:4] == 2'd3 || (!word[0] && word[3:2] == 2'd3)) begin
+      return;
+    end
+    if (word[0]) begin
+      mode = TRAINING;
+      train_lanes = int'(word[5:4]);
+      sessions_mark = sink_sessions[PORT];
+      step_pending = 0;
+      group_open = 0;
+      event_cycle = cycle;
+    end else if (word[1]) begin
+      if (mode == DATA && reset_guard == 0 && link_rst_n === 1'b1) begin
+        mode = HOLD;
+        step_pending = 0;
+        target_rate = int'(word[3:2]);
+        target_lanes = int'(word[5:4]);
+        event_cycle = cycle;
+      end
+    end else if (word[2]) begin
+      request(1, 0);
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    int address;
+    int next_rate;
+    int next_lanes;
+    cycle++;
+    if (core_rst_n !== 1'b1) begin
+      restart();
+    end else begin
+      if (group_open && cycle - group_cycle > WINDOW) begin
+        group_open = 0;
+      end
+
+      // Port reset: no step while it lasts, and the port resumes through CDS
+      if (link_rst_n !== 1'b1) begin
+        reset_guard = WINDOW;
+        if (mode == DATA) begin
+          mode = CDS;
+        end else if (mode == TRAINING) begin
+          mode = IDLE;
+        end
+      end else if (reset_guard > 0) begin
+        reset_guard--;
+        sessions_mark = sink_sessions[PORT];
+      end
+
+      // Own configuration words
+      if (ing_valid === 1'b1 && ing_ready === 1'b1 && ing_tag === TAG_CONFIG && ing_data[127:124] === OP_WRITE) begin
+        address = int'(ing_data[43:32]);
+        if (address == port_reg(PORT, LAST_FALLBACK)) begin
+          clear();
+        end else if (address == port_reg(PORT, PORT_CTRL)) begin
+          port_ctrl(ing_data[31:0]);
+        end else if (address == port_reg(PORT, SINK_STATUS) && ing_data[5] === 1'b1) begin
+          request(2, 0);
+        end
+      end
+
+      if (lock !== 1'b1 && (mode == DATA || mode == CDS || group_open)) begin
+        request(3, 1);
+      end
+
+      // PHY handshake of a change or a step
+      if (rate_req === 1'b1 && !req_before && mode == HOLD) begin
+        mode = SWITCH;
+        if (int'(rate) != target_rate || int'(lane_count) != target_lanes) begin
+          fail($sformatf("port %0d: %s requests %s x%0d from the PHY, expected %s x%0d", PORT,
+                         step_pending ? "fallback step" : "change", rate_name(int'(rate)), lane_total(int'(lane_count)),
+                         rate_name(target_rate), lane_total(target_lanes)));
+        end
+        target_rate = int'(rate);
+        target_lanes = int'(lane_count);
+      end
+      if (switch_done === 1'b1 && !done_before && mode == SWITCH) begin
+        if (lock === 1'b1) begin
+          link_rate = target_rate;
+          link_lanes = target_lanes;
+          mode = CDS;
+          sessions_mark = sink_sessions[PORT];
+        end else if (next_link(target_rate, target_lanes, next_rate, next_lanes)) begin
+          record_step(3, 1, target_rate, target_lanes, 0);
+        end else begin
+          mode = IDLE;
+          event_cycle = cycle;
+        end
+      end
+
+      // Data mode once the sink sees a new session
+      if ((mode == CDS || mode == TRAINING) && reset_guard == 0 && sink_sessions[PORT] != sessions_mark) begin
+        if (mode == TRAINING) begin
+          link_rate = UHBR20;
+          link_lanes = train_lanes;
+        end
+        mode = DATA;
+      end
+    end
+    req_before = rate_req === 1'b1;
+    done_before = switch_done === 1'b1;
+  end
+
+  // Reads of the register, judged here so that the bench's tasks stay small. A
+  // read narrows the set to the value read.
+  typedef struct {
+    logic [31:0] value;
+    int          expected;
+    string       what;
+  } reading_t;
+
+  reading_t readings[$];
+  event     reading_done;
+
+  function automatic void judge(logic [31:0] value, int expected, string what);
+    reading_t reading;
+    reading.value = value;
+    reading.expected = expected;
+    reading.what = what;
+    readings.push_back(reading);
+    ->reading_done;
+  endfunction
+
+  always @(reading_done) begin
+    reading_t reading;
+    while (readings.size() > 0) begin
+      reading = readings.pop_front();
+      if (reading.expected >= 0 && !allowed[reading.expected]) begin
+        fail($sformatf("%s: bench model of port %0d allows %s, not %02h", reading.what, PORT, describe(),
+                       reading.expected));
+      end
+      if (reading.value[31:7] != 0 || !allowed[reading.value[6:0]]) begin
+        fail($sformatf("%s: port %0d LAST_FALLBACK reads %h, the model allows %s", reading.what, PORT,
+                       reading.value, describe()));
+      end
+      if (reading.expected >= 0 && reading.value !== 32'(reading.expected)) begin
+        fail($sformatf("%s: port %0d LAST_FALLBACK reads %h, expected %02h", reading.what, PORT, reading.value,
+                       reading.expected));
+      end
+      allowed = 128'b0;
+      allowed[reading.value[6:0]] = 1'b1;
+    end
+  end
+
+  function automatic string describe();
+    string text;
+    text = "";
+    for (int value = 0; value < 128; value++) begin
+      if (allowed[value]) begin
+        if (text != "") begin
+          text = {text, " "};
+        end
+        text = {text, $sformatf("%02h", value)};
+      end
+    end
+    return text;
+  endfunction
+
+endmodule
diff -ru a/tb/mayenne_tb_pkg.sv b/tb/mayenne_tb_pkg.sv
--- a/tb/mayenne_tb_pkg.sv
+++ b/tb/mayenne_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam int FALLBACKS   = 'h5;
   localparam int PRESETS_R0  = 'h6;
   localparam int PACKETS     = 'h9;
+  localparam int LAST_FALLBACK = 'hA;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C5443;
 
@@ -55,6 +56,26 @@
     return REG_PORT_BASE + 'h20 * port + offset;
   endfunction
 
+  // Next link of the fallback order, or 0 when no step is left
+  function automatic bit next_link(int rate, int lanes, output int next_rate, output int next_lanes);
+    next_rate = rate;
+    next_lanes = lanes;
+    if (rate > UHBR10) begin
+      next_rate = rate - 1;
+      return 1;
+    end
+    if (lanes > LANES1) begin
+      next_lanes = lanes - 1;
+      return 1;
+    end
+    return 0;
+  endfunction
+
+  // LAST_FALLBACK[6:0] of one step
+  function automatic logic [6:0] fallback_code(bit more, int rate, int lanes, int cause);
+    return {more, 2'(lanes), 2'(rate), 2'(cause)};
+  endfunction
+
   function automatic int lane_total(int lanes);
     return 1 << lanes;
   endfunction
diff -ru a/tb/phy_model.sv b/tb/phy_model.sv
--- a/tb/phy_model.sv
+++ b/tb/phy_model.sv
@@ -46,9 +46,16 @@
     phy_request_time[PORT] = 0;
   end
 
-  // Word clock: the period follows the rate unless the run keeps it at UHBR20
+  // Word clock: the period follows the rate unless the run keeps it at UHBR20.
+  // A +seed moves its first edge within one UHBR20 period, so that seeds put the
+  // link clocks at other phases against the core clock.
   initial begin
-    #(START_NS);
+    int unsigned seed;
+    if ($value$plusargs("seed=%d", seed)) begin
+      #(START_NS + real'((seed * 977 + PORT * 331) % 3300) / 1000.0);
+    end else begin
+      #(START_NS);
+    end
     forever begin
       #(half_ns) lnk_clk = ~lnk_clk;
     end
@@ -84,6 +91,30 @@
       end
     end
   end
+
+  // Lock dropped by a test at a chosen moment, without holding up the test
+  bit  drop_request;
+  real drop_ns;
+
+  task automatic drop_lock(real length_ns);
+    drop_ns = length_ns;
+    drop_request = 1;
+  endtask
+
+  initial begin
+    drop_request = 0;
+    drop_ns = 0.0;
+    forever begin
+      wait (drop_request);
+      drop_request = 0;
+      note($sformatf("port %0d: PHY drops lock for %0.0f ns", PORT, drop_ns));
+      lock = 1'b0;
+      #(drop_ns);
+      if (established) begin
+        lock = 1'b1;
+      end
+    end
+  end
 
   initial begin
     bit presets_only;
