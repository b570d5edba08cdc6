// Sink of one port: block lock, descrambler, entry assembly and header decoder
`timescale 1ns/1ps

module lane_sink #(
  parameter int PORT = 0
) (
  input  logic        lnk_clk,
  input  logic        reset_n,
  input  logic        link_up,
  input  logic [1:0]  lane_code,
  input  logic [65:0] lane0,
  input  logic [65:0] lane1,
  input  logic [65:0] lane2,
  input  logic [65:0] lane3
);
  import mayenne_tb_pkg::*;

  // Block lock
  bit          aligned;
  bit          second_half;
  logic [65:0] first_word [4];
  longint      block_start_ps;

  // Descrambler
  logic [22:0] lfsr [4];
  bit          fresh;

  // Data session and packet
  bit          in_session;
  bit          opening;
  bit          closed;
  bit          close_fill_due;
  int          entry_index;
  logic [127:0] slots [62];
  bit          half_due;
  logic [127:0] half_low;
  longint      half_start_ps;
  logic [15:0] last_count;
  bit          count_seen;
  int          open_rule;
  logic [15:0] closing_count;
  int unsigned reset_edges;
  int          grace_lanes;
  int          grace_from;
  bit          lane_grace;

  // Repeated stream words, and the runs of words that the scoreboard skipped as lost
  typedef struct {
    int unsigned first;
    int unsigned last;
  } skip_run_t;

  int unsigned repeated [4];
  skip_run_t   skipped [4][$];

  function automatic void sink_init();
    aligned = 0;
    second_half = 0;
    block_start_ps = 0;
    fresh = 1;
    in_session = 0;
    opening = 0;
    closed = 0;
    close_fill_due = 0;
    entry_index = 0;
    half_due = 0;
    half_low = '0;
    half_start_ps = 0;
    last_count = '0;
    count_seen = 0;
    open_rule = 0;
    closing_count = '0;
    reset_edges = 0;
    grace_lanes = 4;
    grace_from = 4;
    lane_grace = 0;
    for (int k = 0; k < 4; k++) begin
      first_word[k] = '0;
      lfsr[k] = '0;
    end
    for (int k = 0; k < 62; k++) begin
      slots[k] = '0;
    end
  endfunction

  initial begin
    sink_init();
    for (int s = 0; s < 4; s++) begin
      repeated[s] = 0;
    end
  end

  // The first half of one control block on lanes 0 to count - 1 and zero above
  function automatic bit on_lanes(logic [65:0] word [4], int count);
    for (int k = 1; k < 4; k++) begin
      if (k < count ? word[k] !== word[0] : word[k] !== 66'h0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit was_skipped(int stream, int unsigned number);
    foreach (skipped[stream][k]) begin
      if (number >= skipped[stream][k].first && number <= skipped[stream][k].last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A stream word numbered below the next one expected, and not skipped as lost,
  // was delivered before. The scoreboard rejects it as out of order, so we count
  // it here for the summary. A word that one port skipped and the other delivers
  // late would count as repeated too.
  function automatic void take_slot(int owner, logic [127:0] word);
    int unsigned number;
    int unsigned expected;
    if (owner > 3) begin
      deliver(PORT, owner, word);
      return;
    end
    number = word[119:88];
    expected = stream_expect[owner];
    if (number < expected && word === stream_word(owner, number) && !was_skipped(owner, number)) begin
      repeated[owner]++;
    end
    deliver(PORT, owner, word);
    if (number > expected && stream_expect[owner] == number + 1) begin
      skipped[owner].push_back('{first: expected, last: number - 1});
    end
  endfunction

  function automatic void lane_error(string message);
    fail($sformatf("port %0d: %s", PORT, message));
  endfunction

  function automatic void end_session(string reason);
    if (in_session && !closed) begin
      open_rule = 2;
      sink_aborted[PORT]++;
      note($sformatf("port %0d: data session ended without a closing header (%s), %0d entries of the open packet unplaced",
                     PORT, reason, entry_index));
    end
    in_session = 0;
  endfunction

  function automatic void start_session();
    for (int k = 0; k < 4; k++) begin
      lfsr[k] = scrambler_seed(k);
    end
    in_session = 1;
    opening = 1;
    closed = 0;
    close_fill_due = 0;
    entry_index = 0;
    half_due = 0;
    sink_sessions[PORT]++;
    sink_session_time[PORT] = $realtime;
    if (verbose) begin
      note($sformatf("port %0d: data session %0d starts", PORT, sink_sessions[PORT]));
    end
  endfunction

  // A header places the payload slots of the packet before it
  function automatic void take_header(logic [255:0] header, longint start_ps);
    logic [2:0] owner;
    bit closing;
    int unsigned words;
    closing = header[203];
    if (header[255:248] !== 8'hA5) begin
      lane_error($sformatf("header marker is %h, not A5", header[255:248]));
    end
    if (header[247:204] !== '0) begin
      lane_error("reserved header bits are set");
    end
    // Packet numbers: +1 per header within a session; a session opens with 0
    // after a core reset, with the closing header's number after a change, and
    // with the number after the last header written after a port reset
    if (opening) begin
      if (sink_expect_zero[PORT]) begin
        if (header[201:186] !== 16'd0) begin
          lane_error($sformatf("first header after a core reset carries packet number %0d", header[201:186]));
        end
      end else if (open_rule == 1) begin
        if (header[201:186] !== closing_count) begin
          lane_error($sformatf("session opens with packet number %0d, the closing header carried %0d",
                               header[201:186], closing_count));
        end
      end else if (open_rule == 2 && count_seen) begin
        if (header[201:186] !== 16'(last_count + 16'd1) && header[201:186] !== 16'(last_count + 16'd2)) begin
          lane_error($sformatf("session after a port reset opens with packet number %0d after %0d",
                               header[201:186], last_count));
        end
        sink_reset_step[PORT] = int'(16'(header[201:186] - last_count));
      end
      sink_expect_zero[PORT] = 0;
    end else if (header[201:186] !== 16'(last_count + 16'd1)) begin
      lane_error($sformatf("packet number %0d follows %0d", header[201:186], last_count));
    end
    count_seen = 1;
    last_count = header[201:186];
    if (header[202] === 1'b1) begin
      sink_allocation_changes[PORT]++;
    end
    words = 0;
    for (int k = 0; k < 62; k++) begin
      owner = header[3*k +: 3];
      if (opening) begin
        if (owner !== 3'd4) begin
          lane_error($sformatf("first header of a session gives owner %0d to slot %0d", owner, k + 2));
        end
      end else begin
        take_slot(int'(owner), slots[k]);
        if (owner < 3'd4) begin
          words++;
        end
      end
    end
    if (opening && closing) begin
      lane_error("first header of a session is a closing header");
    end
    opening = 0;
    sink_headers[PORT]++;
    if (!closing) begin
      sink_open_headers[PORT]++;
    end

    // Throughput window: from one header to the header N packets later
    if (measure_arm[PORT] && !measure_done[PORT]) begin
      if (measure_packets[PORT] == 0 && measure_start_ps[PORT] == 0) begin
        measure_start_ps[PORT] = start_ps;
        measure_words[PORT] = 0;
        measure_idle[PORT] = 0;
        measure_packets[PORT] = 0;
      end else begin
        measure_packets[PORT]++;
        measure_words[PORT] += words;
        if (measure_packets[PORT] == measure_packets_wanted) begin
          measure_end_ps[PORT] = start_ps;
          measure_done[PORT] = 1;
        end
      end
      if (closing) begin
        lane_error("port fell out of data mode during the throughput window");
      end
    end

    if (closing) begin
      closed = 1;
      close_fill_due = 1;
      open_rule = 1;
      closing_count = header[201:186];
      sink_close_time[PORT] = $realtime;
      sink_closings[PORT]++;
    end
  endfunction

  function automatic void take_entry(logic [255:0] entry, longint start_ps);
    if (closed) begin
      if (close_fill_due) begin
        if (entry !== '0) begin
          lane_error("entry after the closing header is not the all-zero fill entry");
        end
        close_fill_due = 0;
      end else begin
        lane_error("data entry after the closing fill entry");
      end
      return;
    end
    if (entry_index == 0) begin
      take_header(entry, start_ps);
    end else begin
      slots[2 * entry_index - 2] = entry[127:0];
      slots[2 * entry_index - 1] = entry[255:128];
    end
    entry_index = (entry_index + 1) % 32;
  endfunction

  function automatic void take_block(logic [131:0] block [4], int lanes);
    logic [127:0] payload [4];
    logic [7:0] kind;
    logic [127:0] filler;
    logic [255:0] entry;
    logic [255:0] second;
    logic [22:0] state;

    for (int k = 1; k < lanes; k++) begin
      if (block[k][3:0] !== block[0][3:0]) begin
        lane_error($sformatf("lane %0d sync header %b differs from lane 0 (%b)", k, block[k][3:0], block[0][3:0]));
      end
    end

    if (block[0][3:0] === SYNC_CONTROL) begin
      for (int k = 1; k < lanes; k++) begin
        if (block[k][131:4] !== block[0][131:4]) begin
          lane_error($sformatf("control block on lane %0d differs from lane 0", k));
        end
      end
      kind = block[0][11:4];
      sink_block[PORT] = int'(kind);
      case (kind)
        CTRL_IDLE:    filler = '0;
        CTRL_LANE_EQ: filler = {16{8'hAA}};
        CTRL_CDS:     filler = {16{8'h55}};
        default: begin
          lane_error($sformatf("control block of unknown type %h", kind));
          filler = '0;
        end
      endcase
      if (block[0][131:12] !== filler[127:8]) begin
        lane_error($sformatf("control block of type %h carries %h", kind, block[0][131:12]));
      end
      if (kind === CTRL_IDLE) begin
        if (in_session && !closed) begin
          sink_idle_in_data[PORT]++;
          if (measure_arm[PORT] && !measure_done[PORT] && measure_start_ps[PORT] != 0) begin
            measure_idle[PORT]++;
          end
        end
        if (sink_pattern[PORT] != 1 && !in_session) begin
          sink_pattern[PORT] = 1;
        end
      end else begin
        end_session(kind === CTRL_CDS ? "CDS pattern" : "LANE EQ pattern");
        fresh = 1;
        if (kind === CTRL_LANE_EQ && sink_pattern[PORT] != 2) begin
          sink_pattern[PORT] = 2;
          sink_eq_episodes[PORT]++;
        end
        if (kind === CTRL_CDS && sink_pattern[PORT] != 3) begin
          sink_pattern[PORT] = 3;
          sink_cds_episodes[PORT]++;
        end
      end
      return;
    end

    // Data block
    sink_block[PORT] = 0;
    if (fresh) begin
      start_session();
      fresh = 0;
    end
    sink_pattern[PORT] = 0;
    if (!in_session) begin
      lane_error("data block outside a data session");
      return;
    end
    for (int k = 0; k < lanes; k++) begin
      state = lfsr[k];
      payload[k] = block[k][131:4] ^ keystream(state);
      lfsr[k] = state;
    end
    case (lanes)
      4: begin
        for (int k = 0; k < 4; k++) begin
          entry[64*k +: 64] = payload[k][63:0];
          second[64*k +: 64] = payload[k][127:64];
        end
        take_entry(entry, block_start_ps);
        take_entry(second, block_start_ps);
      end
      2: begin
        take_entry({payload[1], payload[0]}, block_start_ps);
      end
      default: begin
        if (half_due) begin
          take_entry({payload[0], half_low}, half_start_ps);
          half_due = 0;
        end else begin
          half_low = payload[0];
          half_start_ps = block_start_ps;
          half_due = 1;
        end
      end
    endcase
  endfunction

  always @(posedge lnk_clk) begin
    logic [65:0] word [4];
    logic [131:0] block [4];
    int lanes;
    bit quiet;

    word[0] = lane0;
    word[1] = lane1;
    word[2] = lane2;
    word[3] = lane3;
    lanes = lane_total(int'(lane_code));

    // Until the CDS after a lane change, idle blocks keep the old lane count
    if (lanes != grace_lanes) begin
      lane_grace = 1;
      grace_from = grace_lanes;
      grace_lanes = lanes;
    end

    // A port in reset sends zero on every lane from the third link edge on
    if (reset_n === 1'b0) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    if (!sink_enable) begin
      aligned = 0;
    end else if (reset_edges >= 4) begin
      sink_zero_checks[PORT]++;
      for (int k = 0; k < 4; k++) begin
        if (word[k] !== 66'h0) begin
          lane_error($sformatf("lane %0d carries %h while the port is in reset", k, word[k]));
        end
      end
      end_session("port reset");
      aligned = 0;
      fresh = 1;
      if (sink_pattern[PORT] == 2) begin
        sink_pattern[PORT] = 5;
      end
    end else if (!link_up) begin
      // The PHY is switching: what is on the lanes never reaches the sink. LANE EQ
      // after it is a new episode for the AUX relay, while CDS goes on through a
      // switch in training and stays one episode.
      end_session("link down");
      aligned = 0;
      fresh = 1;
      if (sink_pattern[PORT] == 2) begin
        sink_pattern[PORT] = 5;
      end
    end else begin
      // A mode uses the lanes sent with it: after a lane change the blocks of the
      // mode in force keep the old count, and the new count starts with the first
      // CDS or LANE EQ block sent on exactly the new lanes. Data mode is entered
      // only from such a CDS, so a data block in the grace is an error.
      if (lane_grace && !(aligned && second_half) && word[0][3:0] === SYNC_CONTROL &&
          (word[0][11:4] === CTRL_CDS || word[0][11:4] === CTRL_LANE_EQ) && on_lanes(word, lanes)) begin
        lane_grace = 0;
      end
      if (lane_grace && !(aligned && second_half) && word[0][3:0] === SYNC_DATA) begin
        lane_error($sformatf("data block on %0d lanes after the PHY changed to %0d", grace_from, lanes));
        lane_grace = 0;
      end
      if (lane_grace) begin
        lanes = grace_from;
      end
      for (int k = lanes; k < 4; k++) begin
        if (word[k] !== 66'h0) begin
          lane_error($sformatf("unused lane %0d carries %h", k, word[k]));
        end
      end
      quiet = 1;
      for (int k = 0; k < lanes; k++) begin
        if (word[k] !== 66'h0) begin
          quiet = 0;
        end
      end

      if (aligned && second_half) begin
        for (int k = 0; k < lanes; k++) begin
          block[k] = {word[k], first_word[k]};
        end
        second_half = 0;
        take_block(block, lanes);
      end else if (word[0][3:0] === SYNC_DATA || word[0][3:0] === SYNC_CONTROL) begin
        for (int k = 0; k < 4; k++) begin
          first_word[k] = word[k];
        end
        block_start_ps = longint'($realtime * 1000.0);
        aligned = 1;
        second_half = 1;
      end else if (quiet) begin
        if (aligned) begin
          end_session("lanes quiet");
        end
        aligned = 0;
        fresh = 1;
      end else begin
        if (aligned) begin
          lane_error($sformatf("lost block lock: lane 0 word %h has no sync header", word[0]));
        end
        end_session("block lock lost");
        aligned = 0;
        fresh = 1;
      end
    end
  end

endmodule
