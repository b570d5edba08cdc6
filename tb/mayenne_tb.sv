// Self-checking top-level testbench of Mayenne-LTC
`timescale 1ns/1ps

module mayenne_tb;
  import mayenne_tb_pkg::*;

  // Clocks, resets and test pins
  logic core_clk;
  logic scan_clk;
  logic core_rst_n;
  logic lnk0_rst_n;
  logic lnk1_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  wire  lnk0_clk;
  wire  lnk1_clk;

  // Ingress and response
  wire         ing_valid;
  wire         ing_ready;
  wire [2:0]   ing_tag;
  wire [127:0] ing_data;
  wire         rsp_valid;
  wire         rsp_ready;
  wire [31:0]  rsp_data;

  // Lanes and PHY
  wire [65:0] tx0_lane0_data;
  wire [65:0] tx0_lane1_data;
  wire [65:0] tx0_lane2_data;
  wire [65:0] tx0_lane3_data;
  wire [65:0] tx1_lane0_data;
  wire [65:0] tx1_lane1_data;
  wire [65:0] tx1_lane2_data;
  wire [65:0] tx1_lane3_data;
  wire        phy0_rate_req;
  wire [1:0]  phy0_rate;
  wire [1:0]  phy0_lane_count;
  wire [15:0] phy0_ffe_preset;
  wire        phy0_lock;
  wire        phy0_switch_done;
  wire        phy1_rate_req;
  wire [1:0]  phy1_rate;
  wire [1:0]  phy1_lane_count;
  wire [15:0] phy1_ffe_preset;
  wire        phy1_lock;
  wire        phy1_switch_done;
  wire        link0_up;
  wire        link1_up;
  wire [1:0]  link0_lanes;
  wire [1:0]  link1_lanes;

  mayenne dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_tag          (ing_tag),
    .ing_data         (ing_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .lnk0_clk         (lnk0_clk),
    .lnk1_clk         (lnk1_clk),
    .lnk0_rst_n       (lnk0_rst_n),
    .lnk1_rst_n       (lnk1_rst_n),
    .tx0_lane0_data   (tx0_lane0_data),
    .tx0_lane1_data   (tx0_lane1_data),
    .tx0_lane2_data   (tx0_lane2_data),
    .tx0_lane3_data   (tx0_lane3_data),
    .tx1_lane0_data   (tx1_lane0_data),
    .tx1_lane1_data   (tx1_lane1_data),
    .tx1_lane2_data   (tx1_lane2_data),
    .tx1_lane3_data   (tx1_lane3_data),
    .phy0_rate_req    (phy0_rate_req),
    .phy0_rate        (phy0_rate),
    .phy0_lane_count  (phy0_lane_count),
    .phy0_ffe_preset  (phy0_ffe_preset),
    .phy0_lock        (phy0_lock),
    .phy0_switch_done (phy0_switch_done),
    .phy1_rate_req    (phy1_rate_req),
    .phy1_rate        (phy1_rate),
    .phy1_lane_count  (phy1_lane_count),
    .phy1_ffe_preset  (phy1_ffe_preset),
    .phy1_lock        (phy1_lock),
    .phy1_switch_done (phy1_switch_done),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  ingress_source source (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_tag    (ing_tag),
    .ing_data   (ing_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

  phy_model #(.PORT(0), .START_NS(0.37)) phy0 (
    .lnk_clk     (lnk0_clk),
    .rate_req    (phy0_rate_req),
    .rate        (phy0_rate),
    .lane_count  (phy0_lane_count),
    .ffe_preset  (phy0_ffe_preset),
    .lock        (phy0_lock),
    .switch_done (phy0_switch_done),
    .link_up     (link0_up),
    .lanes_now   (link0_lanes)
  );

  phy_model #(.PORT(1), .START_NS(1.71)) phy1 (
    .lnk_clk     (lnk1_clk),
    .rate_req    (phy1_rate_req),
    .rate        (phy1_rate),
    .lane_count  (phy1_lane_count),
    .ffe_preset  (phy1_ffe_preset),
    .lock        (phy1_lock),
    .switch_done (phy1_switch_done),
    .link_up     (link1_up),
    .lanes_now   (link1_lanes)
  );

  lane_sink #(.PORT(0)) sink0 (
    .lnk_clk   (lnk0_clk),
    .reset_n   (core_rst_n & lnk0_rst_n),
    .link_up   (link0_up),
    .lane_code (link0_lanes),
    .lane0     (tx0_lane0_data),
    .lane1     (tx0_lane1_data),
    .lane2     (tx0_lane2_data),
    .lane3     (tx0_lane3_data)
  );

  lane_sink #(.PORT(1)) sink1 (
    .lnk_clk   (lnk1_clk),
    .reset_n   (core_rst_n & lnk1_rst_n),
    .link_up   (link1_up),
    .lane_code (link1_lanes),
    .lane0     (tx1_lane0_data),
    .lane1     (tx1_lane1_data),
    .lane2     (tx1_lane2_data),
    .lane3     (tx1_lane3_data)
  );

  aux_relay #(.PORT(0)) aux0 (.core_clk(core_clk));
  aux_relay #(.PORT(1)) aux1 (.core_clk(core_clk));

  real         core_period_ns;
  string       test_name;
  real         watchdog_ns;
  logic [31:0] random_state;

  // Expected counts at the end of a run
  int unsigned expect_overflow[4];
  int unsigned expect_tag_drop;
  int unsigned expect_bad_config;
  int unsigned port_resets[2];
  bit          packets_checked[2];
  int          stream_mbps[4];
  bit          step_meddle[2];

  // Core clock from +period_ns, scan clock at 10 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    nominal_period_ns = core_period_ns;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(5.0) scan_clk = ~scan_clk;
    end
  end

  // Watchdog: each run sets its own limit in simulated time
  initial begin
    watchdog_ns = 40000.0;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.1f us", $realtime / 1000.0));
        finish_run();
      end
    end
  end

  // Configuration access and waits

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] stream_cfg_value(bit enable, int port, int mbps);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[1] = port[0];
    value[31:16] = 16'(mbps);
    return value;
  endfunction

  task automatic finish_run();
    $display("[%0t] %0d words checked at the sinks, %0d errors", $time, word_checks, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      // The verdict line comes first, then an error, so that the simulator also
      // exits with a failure
      $error("run %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepted(int unsigned index);
    realtime limit;
    limit = $realtime + 20000.0;
    while (config_accepted <= index) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up("configuration word not accepted within 20 us");
      end
    end
  endtask

  task automatic cfg_write(int address, logic [31:0] value);
    int unsigned index;
    index = config_issued;
    void'(config_push(0, address, value));
    wait_accepted(index);
  endtask

  task automatic cfg_read(int address, output logic [31:0] value);
    int unsigned ticket;
    realtime limit;
    ticket = config_push(1, address, 32'h0);
    limit = $realtime + 20000.0;
    while (responses_taken <= ticket) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up($sformatf("no response to the read of %03h within 20 us", address));
      end
    end
    if (response_lost.exists(ticket)) begin
      fail($sformatf("read of %03h lost in a core reset", address));
    end
    value = response_data[ticket];
  endtask

  task automatic read_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  task automatic port_ctrl(int port, int command, int rate, int lanes);
    logic [31:0] value;
    value = '0;
    value[command] = 1'b1;
    value[3:2] = 2'(rate);
    value[5:4] = 2'(lanes);
    cfg_write(port_reg(port, PORT_CTRL), value);
  endtask

  task automatic wait_port(int port, int state, real timeout_ns, output logic [31:0] status);
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      cfg_read(port_reg(port, PORT_STATUS), status);
      if (int'(status[7:4]) == state) begin
        break;
      end
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: state %0d not reached within %0.1f us (PORT_STATUS %h)",
                          port, state, timeout_ns / 1000.0, status));
      end
      #(40.0);
    end
  endtask

  task automatic expect_data_mode(int port, int rate, int lanes, string what);
    logic [31:0] status;
    wait_port(port, 4, 30000.0, status);
    if (status[8] !== 1'b1 || int'(status[1:0]) != rate || int'(status[3:2]) != lanes ||
        status[10] !== 1'b0 || status[9] !== 1'b0) begin
      fail($sformatf("%s: port %0d PORT_STATUS %h, expected data mode at %s x%0d", what, port, status,
                     rate_name(rate), lane_total(lanes)));
    end
    cfg_read(REG_STATUS, status);
    if (status[port] !== 1'b1 || status[2 + port] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h with port %0d in data mode", what, status, port));
    end
    if (phy_rate_now[port] != rate || phy_lanes_now[port] != lanes) begin
      fail($sformatf("%s: port %0d PHY runs %s x%0d", what, port, rate_name(phy_rate_now[port]),
                     lane_total(phy_lanes_now[port])));
    end
    if (phy_preset_now[port] !== sink_presets(port, rate)) begin
      fail($sformatf("%s: port %0d PHY presets %h, the settled presets of %s are %h", what, port,
                     phy_preset_now[port], rate_name(rate), sink_presets(port, rate)));
    end
  endtask

  task automatic check_presets(int port);
    for (int rate = 0; rate < 3; rate++) begin
      read_expect(port_reg(port, PRESETS_R0 + rate), {15'h0, 1'b1, sink_presets(port, rate)}, 32'h0001FFFF,
                  $sformatf("settled presets of %s", rate_name(rate)));
    end
  endtask

  // Bring-up of the given ports: each rate takes one PHY handshake, and the one
  // preset request that the AUX relay makes per rate takes one more. The PHY
  // takes the first as presets only when it already runs UHBR10 at those lanes.
  task automatic bring_up_lanes(bit [1:0] ports, int lanes);
    int unsigned switches[2];
    int unsigned handshakes[2];
    for (int p = 0; p < 2; p++) begin
      switches[p] = phy_switches[p];
      handshakes[p] = phy_preset_handshakes[p];
      if (ports[p]) begin
        port_ctrl(p, 0, 0, lanes);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (ports[p]) begin
        expect_data_mode(p, UHBR20, lanes, "bring-up");
        check_presets(p);
        if (phy_switches[p] + phy_preset_handshakes[p] - switches[p] - handshakes[p] != 6) begin
          fail($sformatf("port %0d: bring-up took %0d PHY switches and %0d preset handshakes, expected 6 in all", p,
                         phy_switches[p] - switches[p], phy_preset_handshakes[p] - handshakes[p]));
        end
        note($sformatf("port %0d: trained and in data mode at UHBR20 x%0d", p, lane_total(lanes)));
      end
    end
  endtask

  task automatic bring_up(bit [1:0] ports);
    bring_up_lanes(ports, LANES4);
  endtask

  task automatic stream_request(int stream, bit enable, int port, int mbps);
    cfg_write(REG_STREAM_CFG + stream, stream_cfg_value(enable, port, mbps));
  endtask

  task automatic wait_stream(int stream, bit enable, int port, longint share, real timeout_ns);
    logic [31:0] status;
    logic [31:0] value;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      cfg_read(REG_STREAM_STAT + stream, status);
      cfg_read(REG_SHARE + stream, value);
      if (status[10] === enable && int'(status[11]) == port && status[13] === 1'b0 &&
          longint'(value[21:0]) == share) begin
        break;
      end
      if ($realtime > limit) begin
        give_up($sformatf("stream %0d: STREAM_STAT %h SHARE %h, expected enable %0d port %0d share %0d",
                          stream, status, value, enable, port, share));
      end
      #(40.0);
    end
  endtask

  // A rate change of a stream on its own port is in force from the port's next
  // packet, whose header carries the allocation-change bit. We allow the
  // allocator's job, one packet and the way through the FIFO and the lanes.
  task automatic rate_change(int stream, int port, int mbps);
    int unsigned changes;
    realtime start;
    real packet_ns;
    real limit_ns;
    changes = sink_allocation_changes[port];
    packet_ns = 64.0 * 128.0 * 1000.0 / real'(payload_mbps(phy_rate_now[port], phy_lanes_now[port]));
    limit_ns = packet_ns + 150.0;
    stream_request(stream, 1, port, mbps);
    start = $realtime;
    while (sink_allocation_changes[port] == changes && $realtime - start <= limit_ns) begin
      #(1.0);
    end
    if (sink_allocation_changes[port] == changes) begin
      fail($sformatf("stream %0d: rate change to %0d Mbps not in force %0.0f ns after the request (packet %0.0f ns)",
                     stream, mbps, limit_ns, packet_ns));
    end else begin
      note($sformatf("stream %0d: rate change to %0d Mbps in force after %0.0f ns", stream, mbps, $realtime - start));
    end
  endtask

  task automatic add_stream(int stream, int port, int mbps);
    int rate;
    int lanes;
    stream_ports[stream] = stream_ports[stream] | (2'b01 << port);
    stream_request(stream, 1, port, mbps);
    rate = phy_rate_now[port];
    lanes = phy_lanes_now[port];
    wait_stream(stream, 1, port, share_q16(mbps, rate, lanes), 5000.0);
  endtask

  // A stream of rate128 Gbps is rate128 words every 128 ns. The source counts core
  // cycles, so the rate is scaled by the nominal period given as +period_ns.
  task automatic start_source(int stream, int rate128);
    source_rate128[stream] = real'(rate128) * nominal_period_ns;
    source_run[stream] = 1;
  endtask

  task automatic stop_sources();
    for (int s = 0; s < 4; s++) begin
      source_run[s] = 0;
    end
  endtask

  function automatic bit all_arrived();
    for (int s = 0; s < 4; s++) begin
      if (source.pending[s] != 0 || stream_expect[s] != stream_sent[s]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    stop_sources();
    while (!all_arrived()) begin
      #(100.0);
      if ($realtime > limit) begin
        for (int s = 0; s < 4; s++) begin
          if (stream_expect[s] != stream_sent[s]) begin
            fail($sformatf("stream %0d: words %0d to %0d never arrived", s, stream_expect[s], stream_sent[s] - 1));
          end
        end
        break;
      end
    end
    #(300.0);
  endtask

  task automatic clear_peaks();
    for (int s = 0; s < 4; s++) begin
      cfg_write(REG_PEAK_FILL + s, 32'h0);
    end
  endtask

  task automatic stream_fill(int stream, output int fill);
    logic [31:0] status;
    cfg_read(REG_STREAM_STAT + stream, status);
    fill = int'(status[9:0]);
  endtask

  // Next data session of a port with a packet opened
  task automatic wait_resumed(int port, int unsigned sessions_before, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (sink_sessions[port] == sessions_before || sink_open_headers[port] == 0) begin
      #(20.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no data session after the change", port));
      end
    end
  endtask

  // End of run: every word accounted for and the counters as expected
  task automatic final_checks();
    logic [31:0] value;
    int unsigned repeated;
    for (int s = 0; s < 4; s++) begin
      repeated = sink0.repeated[s] + sink1.repeated[s];
      $display("[%0t] stream %0d: %0d words accepted, %0d delivered, %0d lost, %0d gaps, %0d repeated",
               $time, s, stream_sent[s], stream_delivered[s], stream_lost[s], stream_gaps[s], repeated);
      if (repeated != 0) begin
        fail($sformatf("stream %0d: %0d words delivered more than once", s, repeated));
      end
      if (stream_expect[s] != stream_sent[s]) begin
        fail($sformatf("stream %0d: %0d words accepted, the sink accounted for %0d", s, stream_sent[s],
                       stream_expect[s]));
      end
      read_expect(REG_OVERFLOW + s, expect_overflow[s], 32'hFFFFFFFF, $sformatf("OVERFLOW of stream %0d", s));
      if (stream_free_drops[s] && stream_lost[s] != expect_overflow[s]) begin
        fail($sformatf("stream %0d: %0d words missing at the sink, OVERFLOW reads %0d", s, stream_lost[s],
                       expect_overflow[s]));
      end
    end
    read_expect(REG_TAG_DROP, expect_tag_drop, 32'hFFFFFFFF, "TAG_DROP");
    read_expect(REG_BAD_CONFIG, expect_bad_config, 32'hFFFFFFFF, "BAD_CONFIG");
    for (int p = 0; p < 2; p++) begin
      $display("[%0t] port %0d: %0d sessions (%0d cut), %0d packets, %0d closing headers, %0d idle blocks in data mode",
               $time, p, sink_sessions[p], sink_aborted[p], sink_open_headers[p], sink_closings[p], sink_idle_in_data[p]);
      $display("[%0t] port %0d: %0d PHY switches, %0d preset handshakes, %0d lane cycles checked zero in reset",
               $time, p, phy_switches[p], phy_preset_handshakes[p], sink_zero_checks[p]);
      if (packets_checked[p]) begin
        cfg_read(port_reg(p, PACKETS), value);
        if (value < sink_open_headers[p] || value > sink_open_headers[p] + 2 + port_resets[p]) begin
          fail($sformatf("port %0d: PACKETS reads %0d, the sink saw %0d packets opened", p, value,
                         sink_open_headers[p]));
        end
      end
    end
  endtask

  // The bench's share arithmetic and descrambler against the reference model's case files
  task automatic check_cases();
    logic [47:0] shares[72];
    logic [127:0] streams[8];
    logic [22:0] state;
    logic [127:0] bits;
    int checked;
    for (int i = 0; i < 72; i++) begin
      shares[i] = 'x;
    end
    for (int i = 0; i < 8; i++) begin
      streams[i] = 'x;
    end
    $readmemh("tests/cases/shares.memh", shares);
    $readmemh("tests/cases/scrambler.memh", streams);
    checked = 0;
    for (int i = 0; i < 72; i++) begin
      if ($isunknown(shares[i]) || shares[i][47:32] == 16'h0 || longint'(shares[i][27:0]) !=
          share_q16(int'(shares[i][47:32]), int'(shares[i][31:30]), int'(shares[i][29:28]))) begin
        fail($sformatf("case shares.memh line %0d (%h) disagrees with the bench's share arithmetic", i, shares[i]));
      end else begin
        checked++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      state = scrambler_seed(lane);
      for (int block = 0; block < 2; block++) begin
        bits = keystream(state);
        if (streams[2 * lane + block] !== bits) begin
          fail($sformatf("case scrambler.memh: lane %0d block %0d is %h, the descrambler gives %h", lane, block,
                         streams[2 * lane + block], bits));
        end else begin
          checked++;
        end
      end
    end
    if (checked != 80) begin
      fail("reference model case files missing or stale");
    end
  endtask

  // Reset release at the start of every run
  task automatic start_bench();
    bench_init();
    check_cases();
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h2545F491;
    end
    if (random_state == 0) begin
      random_state = 32'h2545F491;
    end
    verbose = $test$plusargs("verbose");
    for (int s = 0; s < 4; s++) begin
      expect_overflow[s] = 0;
      stream_mbps[s] = 0;
    end
    expect_tag_drop = 0;
    expect_bad_config = 0;
    port_resets[0] = 0;
    port_resets[1] = 0;
    packets_checked[0] = 1;
    packets_checked[1] = 1;
    step_meddle[0] = 0;
    step_meddle[1] = 0;
    core_rst_n = 1'b0;
    lnk0_rst_n = 1'b0;
    lnk1_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(30.3);
    lnk0_rst_n = 1'b1;
    #(7.9);
    lnk1_rst_n = 1'b1;
    #(5.35);
    core_rst_n = 1'b1;
    cycles(12);
    sink_enable = 1;
    source.started = 1;
    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
  endtask

  function automatic real hold_budget_ns(int old_rate, int old_lanes, int new_rate, int cds_blocks, real switch_ns);
    real drain_ns;
    drain_ns = 40.0 * 256.0 * 1000.0 / real'(payload_mbps(old_rate, old_lanes));
    return drain_ns + 100.0 + switch_ns + real'(cds_blocks) * 2.0 * word_clock_ns(new_rate);
  endfunction

  // Peak fill allowed in a hold: the fill when the hold starts, the 13 words of
  // ripple that the tight case leaves, and the stream's words over the budget
  function automatic int peak_bound(int start_fill, int mbps, real hold_ns);
    int bound;
    bound = start_fill + 13 + int'(real'(mbps) * hold_ns / 128000.0);
    return bound > BUFFER_WORDS ? BUFFER_WORDS : bound;
  endfunction

  task automatic use_stream(int stream, int port, int mbps);
    stream_mbps[stream] = mbps;
    add_stream(stream, port, mbps);
    start_source(stream, mbps / 1000);
  endtask

  // One change or fallback step of a port in traffic, with its hold, peak fill
  // and resume checked. How: 0 failure event, 1 PORT_CTRL fallback, 2 change,
  // 3 loss of lock.
  task automatic port_step(int port, int how, int new_rate, int new_lanes, int cds_blocks);
    int old_rate;
    int old_lanes;
    int unsigned sessions;
    int unsigned allocations;
    int unsigned closings;
    int unsigned headers;
    int unsigned index;
    realtime start;
    realtime limit;
    real budget;
    real hold;
    logic [31:0] value;
    int fill;
    int total_early;
    int total_late;
    int start_fill[4];
    string kind;

    old_rate = phy_rate_now[port];
    old_lanes = phy_lanes_now[port];
    sessions = sink_sessions[port];
    allocations = sink_allocation_changes[port];
    closings = sink_closings[port];
    budget = hold_budget_ns(old_rate, old_lanes, new_rate, cds_blocks, phy_switch_ns[port]);
    for (int s = 0; s < 4; s++) begin
      start_fill[s] = 0;
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        stream_fill(s, start_fill[s]);
      end
    end
    clear_peaks();

    // A string variable, because Verilator pads the shorter literal of a conditional
    kind = "fallback";
    if (how == 2) begin
      kind = "change";
    end
    note($sformatf("port %0d: %s from %s x%0d to %s x%0d, hold budget %0.0f ns", port, kind,
                   rate_name(old_rate), lane_total(old_lanes), rate_name(new_rate), lane_total(new_lanes), budget));

    // Trigger just after a packet opens at the sink, so that nearly a whole
    // packet is left to drain: the case that the hold budget is written for
    headers = sink_open_headers[port];
    limit = $realtime + 2000.0;
    while (sink_open_headers[port] == headers) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no packet opened before the step", port));
      end
    end
    index = config_issued;
    case (how)
      0: aux_report_failure[port] = 1;
      3: phy_lock_glitch[port] = 1;
      1: void'(config_push(0, port_reg(port, PORT_CTRL), 32'h4));
      default: void'(config_push(0, port_reg(port, PORT_CTRL), {26'h0, 2'(new_lanes), 2'(new_rate), 2'b10}));
    endcase
    limit = $realtime + 2000.0;
    while (how != 3 && config_accepted <= index) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up("trigger of the change not accepted");
      end
    end
    start = $realtime;

    limit = $realtime + 5000.0;
    while (sink_closings[port] == closings) begin
      #(10.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no closing header after the request", port));
      end
    end

    // Requests during the hold are ignored: a failure event, a fallback and a change
    if (step_meddle[port]) begin
      note($sformatf("port %0d: failure event, fallback and change requested during the hold", port));
      void'(config_push(0, port_reg(port, SINK_STATUS), 32'h0000_0020));
      void'(config_push(0, port_reg(port, PORT_CTRL), 32'h4));
      void'(config_push(0, port_reg(port, PORT_CTRL), {26'h0, 2'(LANES1), 2'(UHBR10), 2'b10}));
    end
    wait_resumed(port, sessions, 10000.0);
    // The bench sees the hold from the trigger to the end of the first data
    // block, so it adds the trigger's way in (five core cycles), the 4 ns by
    // which the PHY's lock comes before switch_done, and one block time
    hold = sink_session_time[port] - start;
    note($sformatf("port %0d: lanes idle from the closing header for %0.0f ns, hold %0.0f ns (budget %0.0f ns)",
                   port, sink_session_time[port] - sink_close_time[port], hold, budget));
    if (hold > budget + 5.0 * core_period_ns + 4.0 + 2.0 * word_clock_ns(new_rate)) begin
      fail($sformatf("port %0d: hold of %0.0f ns exceeds the budget of %0.0f ns", port, hold, budget));
    end
    if (phy_request_time[port] < sink_close_time[port]) begin
      fail($sformatf("port %0d: PHY request before the closing header left the lanes", port));
    end

    expect_data_mode(port, new_rate, new_lanes, "after the step");
    if (sink_allocation_changes[port] == allocations) begin
      fail($sformatf("port %0d: no allocation-change header after the step", port));
    end
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        wait_stream(s, 1, port, share_q16(stream_mbps[s], new_rate, new_lanes), 2000.0);
        cfg_read(REG_PEAK_FILL + s, value);
        note($sformatf("stream %0d: peak fill %0d words in the hold, %0d at its start (bound %0d)", s, value[9:0],
                       start_fill[s], peak_bound(start_fill[s], stream_mbps[s], budget)));
        if (int'(value[9:0]) > peak_bound(start_fill[s], stream_mbps[s], budget)) begin
          fail($sformatf("stream %0d: peak fill %0d exceeds the hold budget's %0d words", s, value[9:0],
                         peak_bound(start_fill[s], stream_mbps[s], budget)));
        end
      end
    end

    // The backlog drains through spare slots while the streams go on; which
    // backlogged stream takes a spare slot is free, so the port's total is judged
    total_early = 0;
    total_late = 0;
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        stream_fill(s, fill);
        total_early += fill;
      end
    end
    #(1500.0);
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        stream_fill(s, fill);
        total_late += fill;
      end
    end
    note($sformatf("port %0d: backlog %0d words after the resume, %0d words 1.5 us later", port, total_early,
                   total_late));
    if (total_early > 64 && total_late >= total_early) begin
      fail($sformatf("port %0d: backlog does not drain (%0d words, then %0d after 1.5 us)", port, total_early,
                     total_late));
    end
  endtask

  // Waits until the port's streams are back near their target fill
  task automatic wait_backlog(int port, int words, real timeout_ns);
    int fill;
    int total;
    realtime start;
    start = $realtime;
    forever begin
      total = 0;
      for (int s = 0; s < 4; s++) begin
        if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
          stream_fill(s, fill);
          total += fill;
        end
      end
      if (total <= words) begin
        break;
      end
      if ($realtime > start + timeout_ns) begin
        give_up($sformatf("port %0d: backlog of %0d words not drained within %0.1f us", port, total,
                          timeout_ns / 1000.0));
      end
      #(200.0);
    end
    note($sformatf("port %0d: backlog down to %0d words after %0.1f us", port, total, ($realtime - start) / 1000.0));
  endtask

  // Sustained workload: four 30 Gbps streams, two a port, UHBR20 x4
  task automatic run_workload();
    longint milli;
    longint time_ps;
    int figure;
    realtime limit;
    logic [31:0] value;

    phy_scaled_clock = 0;
    bring_up(2'b11);
    use_stream(0, 0, 30000);
    use_stream(1, 0, 30000);
    use_stream(2, 1, 30000);
    use_stream(3, 1, 30000);
    #(1500.0);

    measure_packets_wanted = 64;
    measure_arm[0] = 1;
    measure_arm[1] = 1;
    limit = $realtime + 20000.0;
    while (!(measure_done[0] && measure_done[1])) begin
      #(100.0);
      if ($realtime > limit) begin
        give_up("throughput window did not end");
      end
    end
    milli = 0;
    for (int p = 0; p < 2; p++) begin
      time_ps = measure_end_ps[p] - measure_start_ps[p];
      milli += longint'(measure_words[p]) * 128 * 1000000 / time_ps;
      note($sformatf("port %0d: %0d stream words in %0d packets over %0d ps, %0d idle blocks", p,
                     measure_words[p], measure_packets[p], time_ps, measure_idle[p]));
    end
    figure = int'((milli + 500) / 1000);
    note($sformatf("stream throughput %0d.%03d Gbps over both ports", milli / 1000, milli % 1000));
    $display("FIGURE stream_gbps %0d", figure);

    for (int s = 0; s < 4; s++) begin
      cfg_read(REG_PEAK_FILL + s, value);
      note($sformatf("stream %0d: peak fill %0d words", s, value[9:0]));
      if (int'(value[9:0]) > 64) begin
        fail($sformatf("stream %0d: peak fill %0d in steady state, far above TARGET_FILL", s, value[9:0]));
      end
    end
    drain(10000.0);
    final_checks();
  endtask

  // UHBR20 to UHBR13.5 on a sink failure report, with streams that fit
  task automatic run_fallback_rate();
    watchdog_ns = 60000.0;
    bring_up(2'b11);
    cfg_write(port_reg(0, CDS_BLOCKS), 32'd20);
    read_expect(port_reg(0, CDS_BLOCKS), 32'd20, 32'hFF, "CDS_BLOCKS");
    use_stream(0, 0, 30000);
    use_stream(1, 0, 10000);
    use_stream(2, 1, 30000);
    use_stream(3, 1, 30000);
    #(2000.0);
    phy_switch_ns[0] = 1500.0;
    port_step(0, 0, UHBR13, LANES4, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS");

    // Lock lost in data mode takes the next step; stream 1 first slows to fit UHBR10
    stream_mbps[1] = 5000;
    rate_change(1, 0, 5000);
    wait_stream(1, 1, 0, share_q16(5000, UHBR13, LANES4), 3000.0);
    start_source(1, 5);
    wait_backlog(0, 48, 12000.0);
    port_step(0, 3, UHBR10, LANES4, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd2, 32'hFFFF, "FALLBACKS after the loss of lock");
    drain(10000.0);
    final_checks();
  endtask

  // Four to two lanes at UHBR20 with a stream that fits, then the same at UHBR10
  // as a fallback that the sink's failure report starts
  task automatic run_fallback_lanes();
    watchdog_ns = 60000.0;
    bring_up(2'b11);
    cfg_write(port_reg(0, CDS_BLOCKS), 32'd20);
    use_stream(0, 0, 30000);
    use_stream(2, 1, 30000);
    use_stream(3, 1, 30000);
    #(1500.0);
    phy_switch_ns[0] = 1500.0;
    port_step(0, 2, UHBR20, LANES2, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd0, 32'hFFFF, "FALLBACKS after a change");

    // Down to one lane with a stream slowed to fit, then back up to four
    stream_mbps[0] = 15000;
    rate_change(0, 0, 15000);
    wait_stream(0, 1, 0, share_q16(15000, UHBR20, LANES2), 3000.0);
    start_source(0, 15);
    wait_backlog(0, 40, 12000.0);
    phy_switch_ns[0] = 400.0;
    port_step(0, 2, UHBR20, LANES1, 20);
    wait_backlog(0, 40, 12000.0);
    port_step(0, 2, UHBR20, LANES4, 20);

    // No rate step is left at UHBR10, so a failure takes the lanes from four to two.
    // 15 Gbps needs 49.5 of the 62 slots at UHBR10 x2.
    wait_backlog(0, 40, 12000.0);
    port_step(0, 2, UHBR10, LANES4, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd0, 32'hFFFF, "FALLBACKS after the change to UHBR10");
    wait_backlog(0, 40, 12000.0);
    phy_switch_ns[0] = 1500.0;
    port_step(0, 0, UHBR10, LANES2, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after the lane fallback");
    drain(10000.0);
    final_checks();
  endtask

  // UHBR13.5 to UHBR10 with a 30 Gbps stream: the tight hold and the longest drain
  task automatic run_fallback_slow();
    watchdog_ns = 80000.0;
    bring_up(2'b11);
    cfg_write(port_reg(0, CDS_BLOCKS), 32'd20);
    use_stream(0, 0, 30000);
    use_stream(2, 1, 30000);
    #(1000.0);
    phy_switch_ns[0] = 1500.0;
    port_step(0, 2, UHBR13, LANES4, 20);
    wait_backlog(0, 40, 10000.0);

    port_step(0, 1, UHBR10, LANES4, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS");
    wait_backlog(0, 40, 16000.0);
    drain(10000.0);
    final_checks();
  endtask

  // Core reset alone in mid-traffic, then reset values and a new bring-up
  task automatic run_reset_core();
    int unsigned index;

    watchdog_ns = 60000.0;
    bring_up(2'b11);

    // A core reset while port 0's change waits for its shares: the ports come
    // back untrained and train as usual
    index = config_issued;
    void'(config_push(0, port_reg(0, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR13), 2'b10}));
    wait_accepted(index);
    cycles(30);
    #(0.37);
    core_rst_n = 1'b0;
    note("core_rst_n asserted in a change");
    cycles(40);
    for (int p = 0; p < 2; p++) begin
      sink_expect_zero[p] = 1;
      sink_open_headers[p] = 0;
    end
    #(0.61);
    core_rst_n = 1'b1;
    for (int p = 0; p < 2; p++) begin
      read_expect(port_reg(p, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS after a core reset in a change");
    end
    bring_up(2'b11);
    use_stream(0, 0, 15000);
    use_stream(1, 0, 15000);
    use_stream(2, 1, 15000);
    use_stream(3, 1, 15000);
    cfg_write(REG_TARGET_FILL, 32'd24);
    #(1500.0);

    // Words in the block and up to two taken after the fall are lost, in one run a stream
    for (int s = 0; s < 4; s++) begin
      stream_gaps_allowed[s] = 1;
      stream_gap_limit[s] = 512 + 2 * 62 + 2;
    end
    @(posedge core_clk);
    #(0.37);
    core_rst_n = 1'b0;
    note("core_rst_n asserted in traffic");
    cycles(3);
    if (phy0_rate_req !== 1'b0 || phy1_rate_req !== 1'b0) begin
      fail("phyN_rate_req not low in core reset");
    end
    cycles(37);
    for (int p = 0; p < 2; p++) begin
      sink_expect_zero[p] = 1;
      sink_open_headers[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      if (sink_zero_checks[p] == 0) begin
        fail($sformatf("port %0d: lanes never seen in the core reset", p));
      end
    end
    #(0.61);
    core_rst_n = 1'b1;
    note("core_rst_n released; the held word is the first access");
    @(posedge core_clk);
    if (ing_valid !== 1'b1) begin
      fail("no word offered in the first cycle after the core reset");
    end

    // Reset values, read right behind the first word
    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after core reset");
    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after core reset");
    read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, "TARGET_FILL after core reset");
    read_expect(REG_TAG_DROP, 32'h0, 32'hFFFFFFFF, "TAG_DROP after core reset");
    for (int s = 0; s < 4; s++) begin
      read_expect(REG_STREAM_CFG + s, 32'h0, 32'hFFFFFFFF, "STREAM_CFG after core reset");
      read_expect(REG_STREAM_STAT + s, 32'h0, 32'h3C00, "STREAM_STAT after core reset");
      read_expect(REG_SHARE + s, 32'h0, 32'h3FFFFF, "SHARE after core reset");
      read_expect(REG_OVERFLOW + s, 32'h0, 32'hFFFFFFFF, "OVERFLOW after core reset");
    end
    for (int p = 0; p < 2; p++) begin
      read_expect(port_reg(p, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS after core reset");
      read_expect(port_reg(p, CDS_BLOCKS), 32'd20, 32'hFF, "CDS_BLOCKS after core reset");
      read_expect(port_reg(p, PORT_DROPS), 32'h0, 32'hFFFFFFFF, "PORT_DROPS after core reset");
      read_expect(port_reg(p, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after core reset");
      read_expect(port_reg(p, PACKETS), 32'h0, 32'hFFFFFFFF, "PACKETS after core reset");
      for (int r = 0; r < 3; r++) begin
        read_expect(port_reg(p, PRESETS_R0 + r), 32'h0, 32'h1FFFF, "PRESETS after core reset");
      end
    end

    // Buffers keep the words taken since the release; they follow the lost run
    bring_up(2'b11);
    for (int s = 0; s < 4; s++) begin
      add_stream(s, s / 2, 15000);
    end
    #(1500.0);
    drain(10000.0);
    for (int s = 0; s < 4; s++) begin
      if (stream_gaps[s] != 1) begin
        fail($sformatf("stream %0d: %0d lost runs in a core reset, expected one", s, stream_gaps[s]));
      end
    end
    final_checks();
  endtask

  // Link reset of one port in mid-traffic; port 0 first goes to two lanes so
  // that it must come back in two. Port 1 also takes a reset inside a switch.
  task automatic run_reset_link(int port);
    int other;
    int lanes;
    int unsigned cds_before;
    logic [31:0] status;
    logic [31:0] drops;
    int unsigned lost;

    watchdog_ns = 60000.0;
    other = 1 - port;
    bring_up(2'b11);
    use_stream(2 * port, port, 20000);
    use_stream(2 * port + 1, port, 10000);
    use_stream(2 * other, other, 30000);
    use_stream(2 * other + 1, other, 30000);
    lanes = LANES4;
    if (port == 0) begin
      phy_switch_ns[0] = 300.0;
      #(800.0);
      port_step(0, 2, UHBR20, LANES2, 40);
      lanes = LANES2;
    end
    #(1200.0);

    for (int s = 2 * port; s < 2 * port + 2; s++) begin
      stream_gaps_allowed[s] = 1;
      stream_gap_limit[s] = 2 * 62;
    end
    cds_before = sink_cds_episodes[port];
    sink_reset_step[port] = 0;
    @(posedge core_clk);
    #(0.43);
    if (port == 0) begin
      lnk0_rst_n = 1'b0;
    end else begin
      lnk1_rst_n = 1'b0;
    end
    port_resets[port]++;
    note($sformatf("lnk%0d_rst_n asserted in traffic", port));
    #(30.0);
    cfg_read(port_reg(port, PORT_STATUS), status);
    if (status[7:4] !== 4'd9 || status[9] !== 1'b1 || status[8] !== 1'b0) begin
      fail($sformatf("port %0d: PORT_STATUS %h in its link reset, expected state 9 and held", port, status));
    end
    #(50.0);
    if (port == 0) begin
      lnk0_rst_n = 1'b1;
    end else begin
      lnk1_rst_n = 1'b1;
    end
    cfg_read(port_reg(port, PORT_DROPS), drops);
    note($sformatf("lnk%0d_rst_n released; PORT_DROPS reads %0d", port, drops));
    if (sink_zero_checks[port] == 0) begin
      fail($sformatf("port %0d: lanes never seen in the link reset", port));
    end

    expect_data_mode(port, UHBR20, lanes, "after the link reset");
    if (sink_cds_episodes[port] == cds_before) begin
      fail($sformatf("port %0d: no CDS after the link reset", port));
    end
    #(1000.0);
    drain(10000.0);
    lost = stream_lost[2 * port] + stream_lost[2 * port + 1];
    // When the header opening the dropped packet reached the sink, the session
    // after the reset opens one number later and the loss is exactly PORT_DROPS
    note($sformatf("port %0d: %0d words lost at the sink, PORT_DROPS %0d, packet number step %0d", port, lost,
                   drops, sink_reset_step[port]));
    if (sink_reset_step[port] == 1 && lost != drops) begin
      fail($sformatf("port %0d: %0d words lost with the last header received, PORT_DROPS reads %0d", port, lost,
                     drops));
    end else if (lost < drops || lost > drops + 62) begin
      fail($sformatf("port %0d: %0d words lost, outside PORT_DROPS %0d to PORT_DROPS + 62", port, lost, drops));
    end
    if (sink_reset_step[port] == 0) begin
      fail($sformatf("port %0d: no data session with a no-packet header after the link reset", port));
    end
    read_expect(port_reg(port, PORT_DROPS), drops, 32'hFFFFFFFF, "PORT_DROPS later");
    cfg_write(port_reg(port, PORT_DROPS), 32'h0);
    read_expect(port_reg(port, PORT_DROPS), 32'h0, 32'hFFFFFFFF, "PORT_DROPS after its clear");

    // A reset in the PHY switch of a change: the switch ends and nothing is lost
    if (port == 1) begin
      for (int s = 0; s < 4; s++) begin
        stream_gaps_allowed[s] = 0;
      end
      use_stream(2, 1, 20000);
      use_stream(3, 1, 10000);
      cfg_write(port_reg(1, CDS_BLOCKS), 32'd20);
      #(1000.0);
      phy_switch_ns[1] = 1500.0;
      void'(config_push(0, port_reg(1, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR13), 2'b10}));
      while (phy1_rate_req !== 1'b1) begin
        #(5.0);
      end
      #(400.0);
      lnk1_rst_n = 1'b0;
      port_resets[1]++;
      note("lnk1_rst_n asserted in the PHY switch");
      #(30.0);
      cfg_write(port_reg(1, PORT_DROPS), 32'h0);
      #(50.0);
      lnk1_rst_n = 1'b1;
      expect_data_mode(1, UHBR13, LANES4, "after a link reset in the switch");
      read_expect(port_reg(1, PORT_DROPS), 32'h0, 32'hFFFFFFFF, "PORT_DROPS after a reset in the switch");
      #(1500.0);
      drain(10000.0);
    end
    final_checks();
  endtask

  // Register map, reset values, clears, back-pressure on responses
  task automatic run_config();
    logic [31:0] model_target;
    logic [31:0] model_cds[2];
    logic [31:0] model_cfg[4];
    int unsigned tickets[$];
    logic [31:0] expected[$];
    int unsigned first_ticket;
    int unsigned taken_before;
    int choice;
    int unsigned drops;
    raw_item_t raw;
    logic [31:0] value;
    int addresses[10];

    watchdog_ns = 40000.0;
    packets_checked[0] = 0;
    packets_checked[1] = 0;

    // Reset values and unmapped words
    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS");
    read_expect(REG_TARGET_FILL, 32'd16, 32'h3FF, "TARGET_FILL");
    for (int s = 0; s < 4; s++) begin
      read_expect(REG_STREAM_CFG + s, 32'h0, 32'hFFFFFFFF, "STREAM_CFG");
      read_expect(REG_STREAM_STAT + s, 32'h0, 32'h3FFF, "STREAM_STAT");
      read_expect(REG_PEAK_FILL + s, 32'h0, 32'h3FF, "PEAK_FILL");
      read_expect(REG_SHARE + s, 32'h0, 32'h3FFFFF, "SHARE");
    end
    for (int p = 0; p < 2; p++) begin
      read_expect(port_reg(p, PORT_CTRL), 32'h0, 32'hFFFFFFFF, "PORT_CTRL (write only)");
      read_expect(port_reg(p, SINK_STATUS), 32'h0, 32'hFFFFFFFF, "SINK_STATUS (write only)");
      read_expect(port_reg(p, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS");
      read_expect(port_reg(p, CDS_BLOCKS), 32'd20, 32'hFF, "CDS_BLOCKS");
      read_expect(port_reg(p, PACKETS), 32'h0, 32'hFFFFFFFF, "PACKETS");
      for (int offset = 'hA; offset < 'h20; offset += 7) begin
        read_expect(port_reg(p, offset), 32'h0, 32'hFFFFFFFF, "unmapped port offset");
      end
    end
    addresses = '{'h005, 'h00F, 'h024, 'h03F, 'h080, 'h100, 'h3FF, 'h7FF, 'hA5A, 'hFFF};
    foreach (addresses[i]) begin
      read_expect(addresses[i], 32'h0, 32'hFFFFFFFF, "unmapped address");
    end

    // Writes to read-only registers and unmapped addresses change nothing
    cfg_write(REG_ID, 32'h0);
    cfg_write(REG_STATUS, 32'hFFFFFFFF);
    cfg_write(REG_SHARE + 2, 32'h12345);
    cfg_write(port_reg(1, PORT_STATUS), 32'hFFFFFFFF);
    cfg_write(port_reg(0, PRESETS_R0 + 2), 32'h1FFFF);
    cfg_write(port_reg(0, PACKETS), 32'h5);
    cfg_write('h7FF, 32'hFFFFFFFF);
    read_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    read_expect(REG_STATUS, 32'h0, 32'hF, "STATUS after a write");
    read_expect(REG_SHARE + 2, 32'h0, 32'h3FFFFF, "SHARE after a write");
    read_expect(port_reg(1, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS after a write");
    read_expect(port_reg(0, PRESETS_R0 + 2), 32'h0, 32'h1FFFF, "PRESETS_R2 after a write");
    read_expect(port_reg(0, PACKETS), 32'h0, 32'hFFFFFFFF, "PACKETS after a write");
    read_expect('h7FF, 32'h0, 32'hFFFFFFFF, "unmapped address after a write");

    // Write then read at once, in order
    model_target = 32'h155;
    model_cds[0] = 32'h5A;
    model_cds[1] = 32'h21;
    for (int s = 0; s < 4; s++) begin
      model_cfg[s] = {16'(1000 * (s + 1)), 14'h0, 1'(s), 1'b0};
    end
    void'(config_push(0, REG_TARGET_FILL, model_target));
    read_expect(REG_TARGET_FILL, model_target, 32'h3FF, "TARGET_FILL written just before");
    for (int p = 0; p < 2; p++) begin
      void'(config_push(0, port_reg(p, CDS_BLOCKS), model_cds[p]));
      read_expect(port_reg(p, CDS_BLOCKS), model_cds[p], 32'hFF, "CDS_BLOCKS written just before");
    end
    for (int s = 0; s < 4; s++) begin
      void'(config_push(0, REG_STREAM_CFG + s, model_cfg[s]));
      read_expect(REG_STREAM_CFG + s, model_cfg[s], 32'hFFFFFFFF, "STREAM_CFG written just before");
    end

    // Unknown opcodes and unused tags are counted; a write clears the counters
    foreach (addresses[i]) begin
      if (i < 4) begin
        raw.tag = TAG_CONFIG;
        raw.data = {4'(i == 0 ? 0 : i == 1 ? 3 : i == 2 ? 7 : 15), 80'h0, 12'(REG_TARGET_FILL), 32'h3FF};
        raw_queue.push_back(raw);
      end
    end
    for (int i = 0; i < 9; i++) begin
      raw.tag = 3'(4 + i % 3);
      raw.data = {next_random(), next_random(), next_random(), next_random()};
      raw_queue.push_back(raw);
    end
    cycles(30);
    read_expect(REG_BAD_CONFIG, 32'd4, 32'hFFFFFFFF, "BAD_CONFIG");
    read_expect(REG_TAG_DROP, 32'd9, 32'hFFFFFFFF, "TAG_DROP");
    read_expect(REG_TARGET_FILL, model_target, 32'h3FF, "TARGET_FILL after unknown opcodes");
    cfg_write(REG_BAD_CONFIG, 32'h0);
    cfg_write(REG_TAG_DROP, 32'h0);
    read_expect(REG_BAD_CONFIG, 32'd0, 32'hFFFFFFFF, "BAD_CONFIG after its clear");
    read_expect(REG_TAG_DROP, 32'd0, 32'hFFFFFFFF, "TAG_DROP after its clear");
    raw.tag = TAG_CONFIG;
    raw.data = {4'h0, 124'h0};
    raw_queue.push_back(raw);
    expect_bad_config = 1;

    // Response back-pressure: more reads than the queue holds while rsp_ready is low
    source.rsp_hold_low = 1;
    cycles(4);
    taken_before = responses_taken;
    first_ticket = reads_issued;
    addresses = '{REG_ID, REG_TARGET_FILL, REG_PORT_BASE + CDS_BLOCKS, REG_PORT_BASE + 'h20 + CDS_BLOCKS,
                  REG_STREAM_CFG, REG_STREAM_CFG + 1, REG_STREAM_CFG + 2, REG_STREAM_CFG + 3, 'h7FF, REG_BAD_CONFIG};
    foreach (addresses[i]) begin
      tickets.push_back(config_push(1, addresses[i], 32'h0));
    end
    expected = '{ID_VALUE, model_target, model_cds[0], model_cds[1], model_cfg[0], model_cfg[1], model_cfg[2],
                 model_cfg[3], 32'h0, 32'd1};
    for (int i = 0; i < 3; i++) begin
      raw.tag = 3'd5;
      raw.data = {next_random(), next_random(), next_random(), next_random()};
      raw_queue.push_back(raw);
    end
    cycles(200);
    if (responses_taken != taken_before) begin
      fail("a response was taken while rsp_ready was low");
    end
    if (reads_accepted - first_ticket < 2 || reads_accepted - first_ticket > 4) begin
      fail($sformatf("%0d reads taken with rsp_ready low, expected 2 to 4", reads_accepted - first_ticket));
    end
    if (ing_ready !== 1'b0) begin
      fail("ing_ready high with reads waiting and the response queue held full");
    end
    note($sformatf("rsp_ready low: %0d reads taken, ing_ready %b", reads_accepted - first_ticket, ing_ready));
    source.rsp_hold_low = 0;
    source.rsp_random = 1;
    while (responses_taken < first_ticket + 10) begin
      @(posedge core_clk);
    end
    foreach (tickets[i]) begin
      if (response_data[tickets[i]] !== expected[i]) begin
        fail($sformatf("response %0d under back-pressure is %h, expected %h", i, response_data[tickets[i]],
                       expected[i]));
      end
    end
    tickets.delete();
    expected.delete();

    // Mixed writes, reads and dropped words with random rsp_ready
    for (int i = 0; i < 300; i++) begin
      choice = int'(next_random() % 8);
      case (choice)
        0: begin
          model_target = next_random() & 32'h3FF;
          void'(config_push(0, REG_TARGET_FILL, model_target));
        end
        1: begin
          value = next_random() & 32'hFF;
          model_cds[value[0]] = value;
          void'(config_push(0, port_reg(int'(value[0]), CDS_BLOCKS), value));
        end
        2: begin
          value = next_random() & 32'hFFFF0002;
          model_cfg[i % 4] = value;
          void'(config_push(0, REG_STREAM_CFG + i % 4, value));
        end
        3: begin
          raw.tag = 3'(4 + next_random() % 3);
          raw.data = {next_random(), next_random(), next_random(), next_random()};
          raw_queue.push_back(raw);
        end
        4: begin
          tickets.push_back(config_push(1, REG_TARGET_FILL, 32'h0));
          expected.push_back(model_target);
        end
        5: begin
          tickets.push_back(config_push(1, port_reg(i % 2, CDS_BLOCKS), 32'h0));
          expected.push_back(model_cds[i % 2]);
        end
        6: begin
          tickets.push_back(config_push(1, REG_STREAM_CFG + i % 4, 32'h0));
          expected.push_back(model_cfg[i % 4]);
        end
        default: begin
          tickets.push_back(config_push(1, REG_ID, 32'h0));
          expected.push_back(ID_VALUE);
        end
      endcase
      if (next_random() % 4 == 0) begin
        cycles(1);
      end
    end
    while (responses_taken < reads_issued || raw_queue.size() > 0) begin
      @(posedge core_clk);
    end
    foreach (tickets[i]) begin
      if ((response_data[tickets[i]] & 32'hFFFF03FF) !== (expected[i] & 32'hFFFF03FF)) begin
        fail($sformatf("random read %0d returns %h, expected %h", i, response_data[tickets[i]], expected[i]));
      end
    end
    note($sformatf("%0d random reads checked, at most %0d outstanding", tickets.size(), source.outstanding_peak));
    source.rsp_random = 0;
    cycles(10);
    drops = raw_accepted[4] + raw_accepted[5] + raw_accepted[6] - 9;
    expect_tag_drop = drops;
    final_checks();
  endtask

  // Overflow of a disabled stream, a write burst against alternating reads,
  // and unused tags and opcodes in traffic
  task automatic run_overflow();
    logic [31:0] value;
    raw_item_t raw;
    int unsigned tag_words;

    watchdog_ns = 60000.0;
    bring_up(2'b11);

    // A disabled stream keeps 512 words and counts the rest
    stream_ports[3] = 2'b10;
    stream_gaps_allowed[3] = 1;
    stream_gap_limit[3] = 88;
    source_limit[3] = 600;
    start_source(3, 128);
    while (stream_sent[3] < 600) begin
      @(posedge core_clk);
    end
    cycles(20);
    source_run[3] = 0;
    source_limit[3] = 0;
    read_expect(REG_STREAM_STAT + 3, 32'd512, 32'h7FF, "fill of a disabled stream after 600 words");
    read_expect(REG_OVERFLOW + 3, 32'd88, 32'hFFFFFFFF, "OVERFLOW of a disabled stream after 600 words");
    read_expect(REG_PEAK_FILL + 3, 32'd512, 32'h3FF, "PEAK_FILL of a full buffer");

    // A clear, then every word dropped after it is counted
    cfg_write(REG_OVERFLOW + 3, 32'h0);
    read_expect(REG_OVERFLOW + 3, 32'd0, 32'hFFFFFFFF, "OVERFLOW after its clear");
    stream_gap_limit[3] = 93;
    source_limit[3] = 605;
    start_source(3, 128);
    while (stream_sent[3] < 605) begin
      @(posedge core_clk);
    end
    cycles(20);
    source_run[3] = 0;
    source_limit[3] = 0;
    read_expect(REG_OVERFLOW + 3, 32'd5, 32'hFFFFFFFF, "OVERFLOW of five words after its clear");
    read_expect(REG_OVERFLOW + 2, 32'd0, 32'hFFFFFFFF, "OVERFLOW of another stream");
    expect_overflow[3] = 5;
    use_stream(3, 1, 10000);

    // Back-to-back writes on streams 0 and 1 while port 0 reads both
    use_stream(0, 0, 30000);
    use_stream(1, 0, 30000);
    use_stream(2, 1, 30000);
    #(1000.0);
    stream_free_drops[0] = 1;
    source_run[2] = 0;
    source_run[3] = 0;
    source_rate128[0] = 96;
    source_rate128[1] = 32;
    note("write burst: one word every core cycle on streams 0 and 1");
    cycles(2500);
    source_run[0] = 0;
    source_rate128[1] = 30.0 * nominal_period_ns;
    source_run[2] = 1;
    source_run[3] = 1;

    // Words of stream 0 that the source made in the burst but ingress has not taken
    // yet belong to the burst, and the read below would otherwise overtake them
    while (source.pending[0] != 0) begin
      @(posedge core_clk);
    end
    cfg_read(REG_OVERFLOW, value);
    note($sformatf("stream 0: %0d words dropped in the burst", value));
    if (value == 0) begin
      fail("stream 0: the burst did not overflow its buffer");
    end
    read_expect(REG_PEAK_FILL, 32'd512, 32'h3FF, "PEAK_FILL of stream 0 after the burst");
    read_expect(REG_OVERFLOW + 1, 32'd0, 32'hFFFFFFFF, "OVERFLOW of stream 1 after the burst");

    // Once stream 0 has drained, a few more of its words show every drop as a gap
    #(2000.0);
    read_expect(REG_OVERFLOW, value, 32'hFFFFFFFF, "OVERFLOW of stream 0 after its burst ended");
    start_source(0, 5);

    // Unused tags and unknown opcodes among stream words
    tag_words = 0;
    for (int i = 0; i < 24; i++) begin
      raw.tag = (i % 8 == 7) ? TAG_CONFIG : 3'(4 + i % 3);
      raw.data = {next_random(), next_random(), next_random(), next_random()};
      if (raw.tag == TAG_CONFIG) begin
        raw.data[127:124] = 4'h3;
      end else begin
        tag_words++;
      end
      raw_queue.push_back(raw);
      cycles(int'(next_random() % 20));
    end
    cycles(30);
    read_expect(REG_TAG_DROP, tag_words, 32'hFFFFFFFF, "TAG_DROP in traffic");
    read_expect(REG_BAD_CONFIG, 32'd3, 32'hFFFFFFFF, "BAD_CONFIG in traffic");
    cfg_write(REG_TAG_DROP, 32'h0);
    for (int i = 0; i < 4; i++) begin
      raw.tag = 3'd6;
      raw.data = {next_random(), next_random(), next_random(), next_random()};
      raw_queue.push_back(raw);
    end
    expect_tag_drop = 4;
    expect_bad_config = 3;
    #(1500.0);
    drain(12000.0);
    cfg_read(REG_OVERFLOW, value);
    expect_overflow[0] = value;
    final_checks();
  endtask

  // Moves in traffic, a refused move, and moves away from a stopped port
  task automatic run_move();
    logic [31:0] shares[4];
    logic [31:0] status;
    realtime limit;

    watchdog_ns = 60000.0;
    bring_up(2'b11);
    use_stream(0, 0, 30000);
    use_stream(1, 0, 15000);
    use_stream(2, 1, 30000);
    use_stream(3, 1, 15000);
    #(1200.0);

    // Stream 1 from port 0 to port 1 in traffic
    stream_ports[1] = 2'b11;
    stream_request(1, 1, 1, 15000);
    wait_stream(1, 1, 1, share_q16(15000, UHBR20, LANES4), 3000.0);
    stream_ports[1] = 2'b10;
    note($sformatf("stream 1 moved to port 1 after word %0d", stream_expect[1]));
    #(800.0);

    // Stream 0 to port 1 would need 74 slots there: refused, nothing changes
    if (share_q16(30000, UHBR20, LANES4) * 2 + share_q16(15000, UHBR20, LANES4) * 2 <= SHARE_LIMIT) begin
      fail("bench: the refused move would fit");
    end
    for (int s = 0; s < 4; s++) begin
      cfg_read(REG_SHARE + s, shares[s]);
    end
    stream_request(0, 1, 1, 30000);
    limit = $realtime + 3000.0;
    forever begin
      cfg_read(REG_STREAM_STAT, status);
      if (status[12] === 1'b1) begin
        break;
      end
      if ($realtime > limit) begin
        give_up($sformatf("stream 0: refused move not reported (STREAM_STAT %h)", status));
      end
      #(40.0);
    end
    if (status[11] !== 1'b0 || status[10] !== 1'b1 || status[13] !== 1'b0) begin
      fail($sformatf("stream 0: STREAM_STAT %h after a refused move", status));
    end
    read_expect(port_reg(1, PORT_STATUS), 32'h800, 32'h800, "destination PORT_STATUS[11] after a refusal");
    #(500.0);
    for (int s = 0; s < 4; s++) begin
      read_expect(REG_SHARE + s, shares[s], 32'h3FFFFF, "SHARE after a refused move");
    end
    read_expect(REG_STREAM_CFG, stream_cfg_value(1, 1, 30000), 32'hFFFFFFFF, "STREAM_CFG after a refusal");

    // An accepted request to port 1 clears its flags
    stream_mbps[1] = 10000;
    stream_request(1, 1, 1, 10000);
    wait_stream(1, 1, 1, share_q16(10000, UHBR20, LANES4), 3000.0);
    start_source(1, 10);
    read_expect(REG_STREAM_STAT + 1, 32'h0, 32'h1000, "STREAM_STAT[12] after an accepted request");
    read_expect(port_reg(1, PORT_STATUS), 32'h0, 32'h800, "PORT_STATUS[11] after an accepted request");
    stream_mbps[0] = 25000;
    rate_change(0, 0, 25000);
    wait_stream(0, 1, 0, share_q16(25000, UHBR20, LANES4), 3000.0);
    start_source(0, 25);
    read_expect(REG_STREAM_STAT, 32'h0, 32'h1000, "STREAM_STAT[12] after an accepted request");
    #(800.0);

    // Port 1 falls back with a PHY that never locks, until no step is left
    phy_refuse_lock[1] = 1;
    phy_switch_ns[1] = 300.0;
    source_run[2] = 0;
    cfg_write(port_reg(1, PORT_CTRL), 32'h4);
    wait_port(1, 8, 10000.0, status);
    if (status[10] !== 1'b1 || status[8] !== 1'b0) begin
      fail($sformatf("port 1: PORT_STATUS %h when stopped", status));
    end
    read_expect(port_reg(1, FALLBACKS), 32'd4, 32'hFFFF, "FALLBACKS of a port that stopped");
    note("port 1 stopped; its streams move to port 0");

    // Moves away from the stopped port go through at once
    stream_ports[3] = 2'b11;
    stream_request(3, 1, 0, 15000);
    wait_stream(3, 1, 0, share_q16(15000, UHBR20, LANES4), 2000.0);
    stream_ports[3] = 2'b01;
    stream_ports[1] = 2'b11;
    stream_request(1, 1, 0, 10000);
    wait_stream(1, 1, 0, share_q16(10000, UHBR20, LANES4), 2000.0);
    stream_ports[1] = 2'b01;
    stream_ports[2] = 2'b11;
    stream_mbps[2] = 10000;
    stream_request(2, 1, 0, 10000);
    wait_stream(2, 1, 0, share_q16(10000, UHBR20, LANES4), 2000.0);
    stream_ports[2] = 2'b01;
    #(1500.0);
    drain(12000.0);
    final_checks();
  endtask

  // Common tasks of the training and step runs

  task automatic expect_stopped(int port, string what);
    logic [31:0] status;
    wait_port(port, 8, 10000.0, status);
    if (status[10] !== 1'b1 || status[9] !== 1'b0 || status[8] !== 1'b0) begin
      fail($sformatf("%s: port %0d PORT_STATUS %h when stopped", what, port, status));
    end
    cfg_read(REG_STATUS, status);
    if (status[port] !== 1'b0 || status[2 + port] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h with port %0d stopped", what, status, port));
    end
  endtask

  task automatic expect_state(int port, int state, string what);
    logic [31:0] status;
    cfg_read(port_reg(port, PORT_STATUS), status);
    if (int'(status[7:4]) != state) begin
      fail($sformatf("%s: port %0d PORT_STATUS %h, expected state %0d", what, port, status, state));
    end
  endtask

  task automatic wait_pattern(int port, int pattern, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (sink_pattern[port] != pattern) begin
      #(5.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: the sink never saw pattern %0d", port, pattern));
      end
    end
  endtask

  task automatic expect_idle_lanes(int port, string what);
    #(300.0);
    for (int i = 0; i < 10; i++) begin
      if (sink_block[port] != 1) begin
        fail($sformatf("%s: port %0d lanes carry blocks of kind %0d, not idle blocks", what, port, sink_block[port]));
        break;
      end
      #(20.0);
    end
  endtask

  task automatic wait_phy_request(int port, int unsigned handshakes, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (phy_switches[port] + phy_preset_handshakes[port] == handshakes) begin
      #(5.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no PHY handshake within %0.1f us", port, timeout_ns / 1000.0));
      end
    end
  endtask

  task automatic link_reset(int port, real length_ns);
    @(posedge core_clk);
    #(0.43);
    if (port == 0) begin
      lnk0_rst_n = 1'b0;
    end else begin
      lnk1_rst_n = 1'b0;
    end
    port_resets[port]++;
    note($sformatf("lnk%0d_rst_n asserted for %0.0f ns", port, length_ns));
    #(length_ns);
    if (port == 0) begin
      lnk0_rst_n = 1'b1;
    end else begin
      lnk1_rst_n = 1'b1;
    end
  endtask

  // Data mode at whatever rate PORT_STATUS gives, which the PHY must run
  task automatic expect_data_mode_legal(int port, string what, output int rate, output int lanes);
    logic [31:0] status;
    wait_port(port, 4, 30000.0, status);
    rate = int'(status[1:0]);
    lanes = int'(status[3:2]);
    if (rate == 3 || lanes == 3) begin
      fail($sformatf("%s: port %0d PORT_STATUS %h holds a reserved code", what, port, status));
    end
    expect_data_mode(port, rate, lanes, what);
  endtask

  // A PORT_CTRL train in data mode: the open packet is closed, then all three
  // rates are trained again from UHBR10 at the lanes that the word names
  task automatic retrain(int port, logic [31:0] value, string what);
    int lanes;
    int unsigned closings;
    int unsigned handshakes;
    logic [31:0] fallbacks;
    lanes = int'(value[5:4]);
    closings = sink_closings[port];
    handshakes = phy_switches[port] + phy_preset_handshakes[port];
    cfg_read(port_reg(port, FALLBACKS), fallbacks);
    note($sformatf("port %0d: PORT_CTRL %h in data mode (%s)", port, value, what));
    cfg_write(port_reg(port, PORT_CTRL), value);
    wait_phy_request(port, handshakes, 5000.0);
    if (sink_closings[port] == closings) begin
      fail($sformatf("%s: port %0d switched the PHY without closing its packet", what, port));
    end
    if (phy_request_rate[port] != UHBR10 || phy_request_lanes[port] != lanes) begin
      fail($sformatf("%s: port %0d training starts with a PHY request of rate %0d lanes %0d", what, port,
                     phy_request_rate[port], phy_request_lanes[port]));
    end
    expect_data_mode(port, UHBR20, lanes, what);
    check_presets(port);
    if (phy_switches[port] + phy_preset_handshakes[port] - handshakes != 6) begin
      fail($sformatf("%s: port %0d training took %0d PHY handshakes, expected 6", what, port,
                     phy_switches[port] + phy_preset_handshakes[port] - handshakes));
    end
    read_expect(port_reg(port, FALLBACKS), fallbacks, 32'hFFFF, $sformatf("FALLBACKS after %s", what));
  endtask

  // Port reset of a port in traffic, judged as in the link reset runs
  task automatic reset_in_traffic(int port, int state, string what);
    logic [31:0] status;
    logic [31:0] drops;
    int unsigned lost_before;
    int unsigned lost;
    int rate;
    int lanes;
    realtime limit;
    lost_before = 0;
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port)) begin
        stream_gaps_allowed[s] = 1;
        stream_gap_limit[s] = 2 * 62;
        lost_before += stream_lost[s];
      end
    end
    cfg_write(port_reg(port, PORT_DROPS), 32'h0);
    limit = $realtime + 5000.0;
    forever begin
      cfg_read(port_reg(port, PORT_STATUS), status);
      if (int'(status[7:4]) == state) begin
        break;
      end
      if ($realtime > limit) begin
        give_up($sformatf("%s: port %0d never in state %0d (PORT_STATUS %h)", what, port, state, status));
      end
    end
    sink_reset_step[port] = 0;
    link_reset(port, 60.0);
    cfg_read(port_reg(port, PORT_DROPS), drops);
    expect_data_mode_legal(port, what, rate, lanes);
    #(1000.0);
    lost = 0;
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port)) begin
        stream_gaps_allowed[s] = 0;
        lost += stream_lost[s];
      end
    end
    lost -= lost_before;
    note($sformatf("%s: %0d words lost at the sink, PORT_DROPS %0d, data mode at %s x%0d", what, lost, drops,
                   rate_name(rate), lane_total(lanes)));
    if (lost < drops || lost > drops + 62) begin
      fail($sformatf("%s: %0d words lost, outside PORT_DROPS %0d to PORT_DROPS + 62", what, lost, drops));
    end
  endtask

  // Training failures and restarts, reserved codes, PORT_CTRL priorities, the end
  // of the fallback order and port resets in the states that the other runs miss.
  // Port 0 is tested, port 1 carries the streams that leave it.
  task automatic run_training();
    logic [31:0] status;
    int unsigned handshakes;
    int unsigned closings;
    int unsigned episodes;
    int rate;
    int lanes;

    watchdog_ns = 90000.0;
    phy_switch_ns[0] = 200.0;

    // A link reset leaves an untrained port untrained
    link_reset(0, 60.0);
    cycles(20);
    read_expect(port_reg(0, PORT_STATUS), 32'h00A, 32'hFFF, "PORT_STATUS of an untrained port after its link reset");
    read_expect(port_reg(0, PORT_DROPS), 32'h0, 32'hFFFFFFFF, "PORT_DROPS of an untrained port");

    // Port 1 trains with a dip of lock inside its first preset handshake. The
    // handshake is judged when switch_done rises, and lock is back by then.
    phy1.preset_lock_dip = 1;
    bring_up(2'b10);
    if (phy1.preset_lock_dip) begin
      fail("port 1: no preset handshake in its training to dip lock in");
    end

    // A training switch without lock stops the port
    phy_refuse_lock[0] = 1;
    port_ctrl(0, 0, 0, LANES4);
    expect_stopped(0, "training switch without lock");
    read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after a failed training");
    phy_refuse_lock[0] = 0;

    // A failure event in LANE EQ stops the port and idles its lanes; CDS done is
    // not expected in LANE EQ and is ignored
    aux_quiet[0] = 1;
    port_ctrl(0, 0, 0, LANES4);
    wait_pattern(0, 2, 3000.0);
    cfg_write(port_reg(0, SINK_STATUS), 32'h0000_0010);
    cycles(30);
    expect_state(0, 2, "CDS done during LANE EQ");
    cfg_write(port_reg(0, SINK_STATUS), 32'h0000_0020);
    expect_stopped(0, "failure event in LANE EQ");
    expect_idle_lanes(0, "failure event in LANE EQ");
    read_expect(port_reg(0, PRESETS_R0), 32'h0, 32'h10000, "PRESETS_R0 after a failed LANE EQ");

    // Lock lost in LANE EQ stops the port
    port_ctrl(0, 0, 0, LANES4);
    wait_pattern(0, 2, 3000.0);
    expect_state(0, 2, "LANE EQ before the loss of lock");
    phy_lock_glitch[0] = 1;
    expect_stopped(0, "lock lost in LANE EQ");

    // EQ done on three of four lanes asks for presets, EQ done on all four
    // settles the presets in force, and a failure in training CDS stops the port
    port_ctrl(0, 0, 0, LANES4);
    wait_pattern(0, 2, 3000.0);
    handshakes = phy_switches[0] + phy_preset_handshakes[0];
    cfg_write(port_reg(0, SINK_STATUS), 32'h5A3C_0007);
    wait_phy_request(0, handshakes, 2000.0);
    #(200.0);
    if (phy_preset_now[0] !== 16'h5A3C || phy_request_rate[0] != UHBR10 || phy_request_lanes[0] != LANES4) begin
      fail($sformatf("port 0: preset request gave rate %0d lanes %0d presets %h", phy_request_rate[0],
                     phy_request_lanes[0], phy_preset_now[0]));
    end
    expect_state(0, 2, "LANE EQ after a preset request");
    cfg_write(port_reg(0, SINK_STATUS), 32'h0000_000F);
    wait_pattern(0, 3, 3000.0);
    read_expect(port_reg(0, PRESETS_R0), 32'h1_5A3C, 32'h1FFFF, "PRESETS_R0 settled in LANE EQ");
    read_expect(port_reg(0, PRESETS_R0 + 1), 32'h0, 32'h10000, "PRESETS_R1 before its training");
    expect_state(0, 3, "training CDS");
    cfg_write(port_reg(0, SINK_STATUS), 32'h0000_0020);
    expect_stopped(0, "failure event in training CDS");
    read_expect(port_reg(0, PRESETS_R0), 32'h1_5A3C, 32'h1FFFF, "PRESETS_R0 of a stopped port");
    aux_quiet[0] = 0;

    // A train request in training starts again from UHBR10, with its own lanes
    port_ctrl(0, 0, 0, LANES4);
    while (phy_rate_now[0] != UHBR13) begin
      #(2.0);
    end
    episodes = sink_eq_episodes[0];
    while (sink_eq_episodes[0] == episodes || sink_pattern[0] != 3) begin
      #(2.0);
    end
    handshakes = phy_switches[0] + phy_preset_handshakes[0];
    port_ctrl(0, 0, 0, LANES1);
    cycles(20);
    read_expect(port_reg(0, PRESETS_R0), 32'h0, 32'h10000, "PRESETS_R0 once training starts again");
    wait_phy_request(0, handshakes, 3000.0);
    if (phy_request_rate[0] != UHBR10 || phy_request_lanes[0] != LANES1) begin
      fail($sformatf("port 0: restarted training begins with rate %0d lanes %0d", phy_request_rate[0],
                     phy_request_lanes[0]));
    end
    expect_data_mode(0, UHBR20, LANES1, "training started again");
    check_presets(0);

    // Requests with reserved codes or no command leave both ports in data mode
    // as they were, and the PHY model fails any request of a reserved code
    use_stream(0, 0, 5000);
    #(800.0);
    for (int p = 0; p < 2; p++) begin
      closings = sink_closings[p];
      handshakes = phy_switches[p] + phy_preset_handshakes[p];
      cfg_write(port_reg(p, PORT_CTRL), {26'h0, 2'd3, 2'(UHBR10), 2'b01});
      cfg_write(port_reg(p, PORT_CTRL), {26'h0, 2'(LANES2), 2'd3, 2'b10});
      cfg_write(port_reg(p, PORT_CTRL), {26'h0, 2'd3, 2'(UHBR10), 2'b10});
      cfg_write(port_reg(p, PORT_CTRL), {26'h0, 2'(LANES2), 2'(UHBR10), 2'b00});
      #(1500.0);
      expect_data_mode_legal(p, "requests with reserved codes", rate, lanes);
      if (sink_closings[p] != closings || phy_switches[p] + phy_preset_handshakes[p] != handshakes) begin
        fail($sformatf("port %0d: a request with a reserved code or no command moved the port", p));
      end
    end

    // Train wins over change and fallback; the lanes come from the word
    retrain(0, {26'h0, 2'(LANES2), 2'(UHBR13), 3'b111}, "train, change and fallback together");

    // A cleared FALLBACKS counts the next step; with no step left a fallback
    // closes the packet and stops the port, and a stopped port keeps its streams
    cfg_write(port_reg(0, FALLBACKS), 32'h0);
    port_step(0, 2, UHBR10, LANES2, 20);
    read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after a change");
    port_step(0, 1, UHBR10, LANES1, 20);
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS counted after its clear");
    cfg_write(port_reg(0, FALLBACKS), 32'h0);
    read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after its clear");
    closings = sink_closings[0];
    cfg_write(port_reg(0, PORT_CTRL), 32'h4);
    expect_stopped(0, "fallback with no step left");
    if (sink_closings[0] == closings) begin
      fail("port 0: stopped without closing its packet");
    end
    read_expect(port_reg(0, FALLBACKS), 32'h0, 32'hFFFF, "FALLBACKS after a fallback with no step left");
    expect_idle_lanes(0, "fallback with no step left");

    // A link reset leaves a stopped port stopped
    link_reset(0, 60.0);
    cycles(30);
    expect_stopped(0, "link reset of a stopped port");
    #(500.0);
    expect_state(0, 8, "stopped port after its link reset");
    stream_ports[0] = 2'b11;
    stream_request(0, 1, 1, 5000);
    wait_stream(0, 1, 1, share_q16(5000, UHBR20, LANES4), 3000.0);
    stream_ports[0] = 2'b10;

    // A link reset in training leaves the port untrained
    aux_quiet[0] = 1;
    port_ctrl(0, 0, 0, LANES4);
    wait_pattern(0, 2, 3000.0);
    link_reset(0, 60.0);
    wait_port(0, 0, 3000.0, status);
    if (status[10] !== 1'b0 || status[9] !== 1'b0) begin
      fail($sformatf("port 0: PORT_STATUS %h after a link reset in training", status));
    end
    aux_quiet[0] = 0;
    #(200.0);
    bring_up(2'b01);

    // A link reset in the drain of a change: the port comes back to data mode
    use_stream(1, 0, 5000);
    port_step(0, 2, UHBR10, LANES1, 20);
    void'(config_push(0, port_reg(0, PORT_CTRL), {26'h0, 2'(LANES1), 2'(UHBR13), 2'b10}));
    reset_in_traffic(0, 5, "link reset in the drain");
    #(1000.0);
    drain(12000.0);

    // Spare slots of port 0 between two backlogs
    spare_order(0, 3, 2, 300, 207);
    drain(12000.0);
    final_checks();
  endtask

  // Spare slots go to the stream with the largest backlog above TARGET_FILL. Two
  // streams get backlogs far apart while they are disabled, and are then enabled
  // on the port at a rate so low that nearly all their words leave through spare
  // slots. The smaller backlog must wait until the larger one has come down to it,
  // and neither may then fall behind the other. The port is then left at a zero
  // TARGET_FILL, so that spare slots drain both buffers.
  task automatic spare_order(int port, int larger, int smaller, int larger_words, int smaller_words);
    localparam int MARGIN = 6;
    int streams[2];
    int words[2];
    int fills[2];
    int unsigned tickets[2];
    int target;
    int polls;
    logic [31:0] value;
    realtime limit;

    streams = '{larger, smaller};
    words = '{larger_words, smaller_words};
    cfg_read(REG_TARGET_FILL, value);
    target = int'(value[9:0]);

    // Backlogs, kept by the disabled streams
    for (int i = 0; i < 2; i++) begin
      stream_ports[streams[i]] = 2'b01 << port;
      source_limit[streams[i]] = stream_sent[streams[i]] + words[i];
      start_source(streams[i], 128);
    end
    limit = $realtime + 5000.0;
    while (stream_sent[larger] < source_limit[larger] || stream_sent[smaller] < source_limit[smaller]) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up("spare order: backlogs not accepted within 5 us");
      end
    end
    cycles(20);
    for (int i = 0; i < 2; i++) begin
      source_run[streams[i]] = 0;
      source_limit[streams[i]] = 0;
      read_expect(REG_STREAM_STAT + streams[i], words[i], 32'h7FF, "backlog of a disabled stream");
    end

    // Both enabled at 200 Mbps, the larger backlog first
    for (int i = 0; i < 2; i++) begin
      stream_mbps[streams[i]] = 200;
      stream_request(streams[i], 1, port, 200);
    end

    // Both fills read in consecutive cycles, until one is near the target
    polls = 0;
    limit = $realtime + 20000.0;
    forever begin
      for (int i = 0; i < 2; i++) begin
        tickets[i] = config_push(1, REG_STREAM_STAT + streams[i], 32'h0);
      end
      while (responses_taken <= tickets[1]) begin
        @(posedge core_clk);
      end
      for (int i = 0; i < 2; i++) begin
        fills[i] = int'(response_data[tickets[i]][9:0]);
      end
      if (fills[0] <= target + MARGIN || fills[1] <= target + MARGIN) begin
        break;
      end
      polls++;
      if (fills[0] - fills[1] > MARGIN && fills[1] < smaller_words - MARGIN) begin
        fail($sformatf("spare order: stream %0d is down to %0d words while stream %0d still holds %0d", smaller,
                       fills[1], larger, fills[0]));
        break;
      end
      if (fills[0] < fills[1] - MARGIN) begin
        fail($sformatf("spare order: stream %0d is down to %0d words while stream %0d still holds %0d", larger,
                       fills[0], smaller, fills[1]));
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("spare order: backlogs of %0d and %0d words after 20 us", fills[0], fills[1]));
        break;
      end
      #(50.0);
    end
    note($sformatf("spare order: port %0d at %s x%0d, %0d fill pairs read, last %0d and %0d words", port,
                   rate_name(phy_rate_now[port]), lane_total(phy_lanes_now[port]), polls, fills[0], fills[1]));
    if (polls < 10) begin
      fail($sformatf("spare order: only %0d fill pairs read above the target", polls));
    end
    cfg_write(REG_TARGET_FILL, 32'h0);
  endtask


  // Core clock period, changed at a rising edge. It must stay below the 3.3 ns
  // word clock of UHBR20, because the core has to see every step of the read
  // pointer and the PHY's lock a cycle ahead of its switch done. The sources keep
  // their words per core cycle, so a slowed core is starved at the lanes and not
  // flooded at ingress, and the underrun bounds count the source's words per cycle.
  task automatic set_core_period(real period_ns);
    @(posedge core_clk);
    core_period_ns = period_ns;
    note($sformatf("core clock period now %0.1f ns", period_ns));
  endtask

  // Idle blocks of a UHBR20 x4 port while the re-pacer, at one slot a core cycle,
  // writes fewer entries than the two a block time that the lanes take
  function automatic int starved_blocks(real period_ns, real length_ns);
    real taken;
    real written;
    taken = length_ns / (2.0 * word_clock_ns(UHBR20));
    written = length_ns / (4.0 * period_ns);
    return written < taken ? int'(taken - written) : 0;
  endfunction

  // Both ports at UHBR20 x4 with a slowed core clock: the framers find fewer than
  // two entries and send idle blocks, and the sink checks every word on the way.
  // Half the idle blocks that the rates predict must be seen on each port.
  task automatic starve_links(real period_ns, real length_ns);
    int unsigned idle_before[2];
    int unsigned packets_before[2];
    int unsigned idle;
    int unsigned packets;
    int predicted;

    set_core_period(period_ns);
    for (int p = 0; p < 2; p++) begin
      idle_before[p] = sink_idle_in_data[p];
      packets_before[p] = sink_open_headers[p];
    end
    #(length_ns);
    predicted = starved_blocks(period_ns, length_ns);
    for (int p = 0; p < 2; p++) begin
      idle = sink_idle_in_data[p] - idle_before[p];
      packets = sink_open_headers[p] - packets_before[p];
      note($sformatf("port %0d: %0d idle blocks and %0d packets in %0.0f ns at a %0.1f ns core clock (%0d predicted)",
                     p, idle, packets, length_ns, period_ns, predicted));
      if (phy_rate_now[p] != UHBR20 || phy_lanes_now[p] != LANES4) begin
        fail($sformatf("port %0d: starved at %s x%0d, not UHBR20 x4", p, rate_name(phy_rate_now[p]),
                       lane_total(phy_lanes_now[p])));
      end
      if (int'(idle) < predicted / 2 || predicted == 0) begin
        fail($sformatf("port %0d: %0d idle blocks at a %0.1f ns core clock, at least %0d expected", p, idle,
                       period_ns, predicted / 2));
      end
      if (packets == 0) begin
        fail($sformatf("port %0d: no packet opened at a %0.1f ns core clock", p, period_ns));
      end
    end
  endtask

  // Back at the full core clock a port keeps its FIFO ahead of the lanes, so a
  // run of packets must pass without an idle block
  task automatic expect_no_underrun(int port, int unsigned packets, real timeout_ns);
    int unsigned idle_before;
    int unsigned headers;
    realtime limit;

    limit = $realtime + timeout_ns;
    headers = sink_open_headers[port];
    while (sink_open_headers[port] < headers + 2) begin
      #(20.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no packet after the core clock returned", port));
      end
    end
    idle_before = sink_idle_in_data[port];
    headers = sink_open_headers[port];
    while (sink_open_headers[port] < headers + packets) begin
      #(20.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: %0d packets not seen after the core clock returned", port, packets));
      end
    end
    if (sink_idle_in_data[port] != idle_before) begin
      fail($sformatf("port %0d: %0d idle blocks in %0d packets at the full core clock", port,
                     sink_idle_in_data[port] - idle_before, packets));
    end
  endtask

  // Fallback of a port whose FIFO underruns, so that the closing header and its
  // fill entry must leave as one four-lane block through a starved FIFO. The
  // re-pacer fills the open packet at one slot a core cycle and the handshakes
  // count core cycles, so the hold budget takes the drain at the slower of the
  // lanes and the re-pacer (40 entries), and its 0.1 us of handshakes scaled by
  // the core period. The peak fill is bounded by what the source offers in the hold.
  task automatic starved_fallback(int port, int new_rate, int new_lanes, int cds_blocks);
    int old_rate;
    int old_lanes;
    int unsigned sessions;
    int unsigned closings;
    int unsigned allocations;
    int unsigned headers;
    int unsigned idle_before;
    int unsigned index;
    int start_fill[4];
    int bound;
    realtime start;
    realtime limit;
    real drain;
    real budget;
    real hold;
    logic [31:0] value;

    old_rate = phy_rate_now[port];
    old_lanes = phy_lanes_now[port];
    drain = 40.0 * 256.0 * 1000.0 / real'(payload_mbps(old_rate, old_lanes));
    if (80.0 * core_period_ns > drain) begin
      drain = 80.0 * core_period_ns;
    end
    budget = drain + 100.0 * core_period_ns + phy_switch_ns[port] + real'(cds_blocks) * 2.0 * word_clock_ns(new_rate);
    for (int s = 0; s < 4; s++) begin
      start_fill[s] = 0;
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        stream_fill(s, start_fill[s]);
      end
    end
    clear_peaks();
    sessions = sink_sessions[port];
    closings = sink_closings[port];
    allocations = sink_allocation_changes[port];
    note($sformatf("port %0d: fallback from %s x%0d to %s x%0d in an underrun, core clock %0.1f ns, hold budget %0.0f ns",
                   port, rate_name(old_rate), lane_total(old_lanes), rate_name(new_rate), lane_total(new_lanes),
                   core_period_ns, budget));

    // Trigger just after a packet opens, as in the other steps
    headers = sink_open_headers[port];
    limit = $realtime + 3000.0;
    while (sink_open_headers[port] == headers) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no packet opened before the fallback", port));
      end
    end
    idle_before = sink_idle_in_data[port];
    index = config_issued;
    void'(config_push(0, port_reg(port, PORT_CTRL), 32'h4));
    wait_accepted(index);
    start = $realtime;

    limit = $realtime + 5000.0;
    while (sink_closings[port] == closings) begin
      #(10.0);
      if ($realtime > limit) begin
        give_up($sformatf("port %0d: no closing header after the fallback request", port));
      end
    end
    note($sformatf("port %0d: %0d idle blocks in the drain before the closing header", port,
                   sink_idle_in_data[port] - idle_before));
    if (sink_idle_in_data[port] == idle_before) begin
      fail($sformatf("port %0d: the drain of the fallback ran without an underrun", port));
    end

    wait_resumed(port, sessions, 10000.0);
    hold = sink_session_time[port] - start;
    note($sformatf("port %0d: hold %0.0f ns (budget %0.0f ns)", port, hold, budget));
    if (hold > budget + 5.0 * core_period_ns + 4.0 + 2.0 * word_clock_ns(new_rate)) begin
      fail($sformatf("port %0d: hold of %0.0f ns exceeds the budget of %0.0f ns", port, hold, budget));
    end
    if (phy_request_time[port] < sink_close_time[port]) begin
      fail($sformatf("port %0d: PHY request before the closing header left the lanes", port));
    end
    expect_data_mode(port, new_rate, new_lanes, "fallback in an underrun");
    if (sink_allocation_changes[port] == allocations) begin
      fail($sformatf("port %0d: no allocation-change header after the fallback", port));
    end

    // Peak fill: the fill at the trigger, 13 words of ripple and the words offered
    for (int s = 0; s < 4; s++) begin
      if (stream_ports[s] == (2'b01 << port) && stream_mbps[s] > 0) begin
        wait_stream(s, 1, port, share_q16(stream_mbps[s], new_rate, new_lanes), 3000.0);
        cfg_read(REG_PEAK_FILL + s, value);
        bound = start_fill[s] + 13 + int'(real'(source_rate128[s]) * hold / (128.0 * core_period_ns) + 0.5);
        note($sformatf("stream %0d: peak fill %0d words in the hold, %0d at its start (bound %0d)", s, value[9:0],
                       start_fill[s], bound));
        if (int'(value[9:0]) > bound || value[9:0] == 10'd512) begin
          fail($sformatf("stream %0d: peak fill %0d in a fallback in an underrun, bound %0d", s, value[9:0], bound));
        end
      end
    end
  endtask

  // Crossing FIFO underruns at three slowed core clocks, then a fallback of port 0
  // from UHBR20 to UHBR13.5 that starts in an underrun. At 3.0 ns both rates are
  // starved. Port 0 goes back to UHBR20 by a change at the full core clock and
  // FALLBACKS is cleared, so the run goes on as before.
  task automatic underrun_phase();
    real full_period;
    int unsigned idle_before;

    full_period = core_period_ns;
    starve_links(2.0, 1000.0);
    starve_links(2.5, 1000.0);
    starve_links(3.0, 1000.0);
    set_core_period(full_period);
    expect_no_underrun(0, 8, 3000.0);
    expect_no_underrun(1, 8, 3000.0);

    set_core_period(3.0);
    starved_fallback(0, UHBR13, LANES4, 20);
    idle_before = sink_idle_in_data[0];
    #(500.0);
    note($sformatf("port 0: %0d idle blocks in 500 ns at UHBR13.5 x4", sink_idle_in_data[0] - idle_before));
    if (sink_idle_in_data[0] == idle_before) begin
      fail("port 0: no underrun at UHBR13.5 x4 with a 3.0 ns core clock");
    end
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after a fallback in an underrun");
    set_core_period(full_period);
    cfg_write(port_reg(0, FALLBACKS), 32'h0);
    wait_backlog(0, 40, 10000.0);
    port_step(0, 2, UHBR20, LANES4, 20);
    wait_backlog(0, 40, 10000.0);
    expect_no_underrun(0, 4, 3000.0);
  endtask

  // Steps with the streams on the other port than elsewhere, requests and a
  // loss of lock during the hold, and a train request in a change
  task automatic run_steps();
    logic [31:0] status;
    logic [31:0] fallbacks;
    int unsigned handshakes;

    watchdog_ns = 80000.0;
    bring_up(2'b11);
    use_stream(2, 0, 30000);
    use_stream(3, 0, 10000);
    use_stream(0, 1, 20000);
    use_stream(1, 1, 10000);
    #(1500.0);

    // Crossing FIFO underruns
    underrun_phase();

    // Port 0 falls back while a failure, a fallback and a change arrive in the hold
    step_meddle[0] = 1;
    port_step(0, 1, UHBR13, LANES4, 20);
    step_meddle[0] = 0;
    read_expect(port_reg(0, FALLBACKS), 32'd1, 32'hFFFF, "FALLBACKS after requests in the hold");

    // Port 1 loses lock in the CDS of a step, and takes the next step at once
    stream_mbps[0] = 10000;
    stream_request(0, 1, 1, 10000);
    wait_stream(0, 1, 1, share_q16(10000, UHBR20, LANES4), 3000.0);
    start_source(0, 10);
    stream_mbps[1] = 5000;
    stream_request(1, 1, 1, 5000);
    wait_stream(1, 1, 1, share_q16(5000, UHBR20, LANES4), 3000.0);
    start_source(1, 5);
    wait_backlog(1, 40, 10000.0);
    cfg_write(port_reg(1, CDS_BLOCKS), 32'd60);
    cfg_read(port_reg(1, FALLBACKS), fallbacks);
    cfg_write(port_reg(1, PORT_CTRL), 32'h4);
    wait_port(1, 7, 5000.0, status);
    phy_lock_glitch[1] = 1;
    note("port 1: lock lost in its CDS");
    expect_data_mode(1, UHBR10, LANES4, "lock lost in CDS");
    read_expect(port_reg(1, FALLBACKS), fallbacks + 2, 32'hFFFF, "FALLBACKS after a loss of lock in CDS");
    wait_backlog(1, 40, 10000.0);

    // A train request in the switch of a change: the change ends, then training
    // starts again from UHBR10 at the lanes of the train request
    stream_mbps[2] = 6000;
    stream_request(2, 1, 0, 6000);
    wait_stream(2, 1, 0, share_q16(6000, UHBR13, LANES4), 3000.0);
    start_source(2, 6);
    stream_mbps[3] = 3000;
    stream_request(3, 1, 0, 3000);
    wait_stream(3, 1, 0, share_q16(3000, UHBR13, LANES4), 3000.0);
    start_source(3, 3);
    wait_backlog(0, 40, 10000.0);
    cfg_read(port_reg(0, FALLBACKS), fallbacks);
    phy_switch_ns[0] = 1500.0;
    cfg_write(port_reg(0, PORT_CTRL), {26'h0, 2'(LANES4), 2'(UHBR20), 2'b10});
    wait_port(0, 6, 5000.0, status);
    handshakes = phy_switches[0] + phy_preset_handshakes[0];
    port_ctrl(0, 0, 0, LANES2);
    phy_switch_ns[0] = 200.0;
    wait_phy_request(0, handshakes, 5000.0);
    if (phy_request_rate[0] != UHBR10 || phy_request_lanes[0] != LANES2) begin
      fail($sformatf("port 0: training after the change begins with rate %0d lanes %0d", phy_request_rate[0],
                     phy_request_lanes[0]));
    end
    expect_data_mode(0, UHBR20, LANES2, "train request in a change");
    check_presets(0);
    read_expect(port_reg(0, FALLBACKS), fallbacks, 32'hFFFF, "FALLBACKS after a train request in a change");

    // The same with the train request in the CDS of the change
    wait_backlog(0, 40, 10000.0);
    cfg_write(port_reg(0, CDS_BLOCKS), 32'd100);
    cfg_write(port_reg(0, PORT_CTRL), {26'h0, 2'(LANES2), 2'(UHBR13), 2'b10});
    wait_port(0, 7, 5000.0, status);
    handshakes = phy_switches[0] + phy_preset_handshakes[0];
    port_ctrl(0, 0, 0, LANES4);
    wait_phy_request(0, handshakes, 5000.0);
    if (phy_request_rate[0] != UHBR10 || phy_request_lanes[0] != LANES4) begin
      fail($sformatf("port 0: training after the CDS begins with rate %0d lanes %0d", phy_request_rate[0],
                     phy_request_lanes[0]));
    end
    expect_data_mode(0, UHBR20, LANES4, "train request in the CDS of a change");
    check_presets(0);
    #(1000.0);
    drain(12000.0);
    final_checks();
  endtask

  // Each run is its own process, which keeps the compiled processes small
  bit bench_started;

  initial begin
    bench_started = 0;
    core_rst_n = 1'b0;
    lnk0_rst_n = 1'b0;
    lnk1_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #(0.1);
    $display("[%0t] run %s, core clock %0.3f ns", $time, test_name, core_period_ns);
    case (test_name)
      "workload", "fallback_rate", "fallback_lanes", "fallback_slow", "reset_core", "reset_link0",
      "reset_link1", "config", "overflow", "move", "training", "steps": begin
        start_bench();
        bench_started = 1;
      end
      default: give_up($sformatf("unknown test %s", test_name));
    endcase
  end

  task automatic wait_start(string name);
    wait (bench_started);
    if (test_name != name) begin
      wait (0);
    end
  endtask

  initial begin
    wait_start("workload");
    run_workload();
    finish_run();
  end

  initial begin
    wait_start("fallback_rate");
    run_fallback_rate();
    finish_run();
  end

  initial begin
    wait_start("fallback_lanes");
    run_fallback_lanes();
    finish_run();
  end

  initial begin
    wait_start("fallback_slow");
    run_fallback_slow();
    finish_run();
  end

  initial begin
    wait_start("reset_core");
    run_reset_core();
    finish_run();
  end

  initial begin
    wait_start("reset_link0");
    run_reset_link(0);
    finish_run();
  end

  initial begin
    wait_start("reset_link1");
    run_reset_link(1);
    finish_run();
  end

  initial begin
    wait_start("config");
    run_config();
    finish_run();
  end

  initial begin
    wait_start("overflow");
    run_overflow();
    finish_run();
  end

  initial begin
    wait_start("move");
    run_move();
    finish_run();
  end

  initial begin
    wait_start("training");
    run_training();
    finish_run();
  end

  initial begin
    wait_start("steps");
    run_steps();
    finish_run();
  end

endmodule
