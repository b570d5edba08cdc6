// Testbench constants, stream words, shared queues and the stream scoreboard
`timescale 1ns/1ps

package mayenne_tb_pkg;

  // Register word addresses
  localparam int REG_ID          = 'h000;
  localparam int REG_STATUS      = 'h001;
  localparam int REG_TAG_DROP    = 'h002;
  localparam int REG_BAD_CONFIG  = 'h003;
  localparam int REG_TARGET_FILL = 'h004;
  localparam int REG_STREAM_CFG  = 'h010;
  localparam int REG_STREAM_STAT = 'h014;
  localparam int REG_OVERFLOW    = 'h018;
  localparam int REG_PEAK_FILL   = 'h01C;
  localparam int REG_SHARE       = 'h020;
  localparam int REG_PORT_BASE   = 'h040;

  localparam int PORT_CTRL   = 'h0;
  localparam int SINK_STATUS = 'h1;
  localparam int PORT_STATUS = 'h2;
  localparam int CDS_BLOCKS  = 'h3;
  localparam int PORT_DROPS  = 'h4;
  localparam int FALLBACKS   = 'h5;
  localparam int PRESETS_R0  = 'h6;
  localparam int PACKETS     = 'h9;

  localparam logic [31:0] ID_VALUE = 32'h4D4C5443;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [2:0] TAG_CONFIG = 3'd7;

  // Rate and lane codes
  localparam int UHBR10 = 0;
  localparam int UHBR13 = 1;
  localparam int UHBR20 = 2;
  localparam int LANES1 = 0;
  localparam int LANES2 = 1;
  localparam int LANES4 = 2;

  localparam longint SHARE_ONE   = 65536;
  localparam longint SHARE_LIMIT = 62 * 65536;
  localparam int BUFFER_WORDS = 512;

  // Block formats
  localparam logic [3:0] SYNC_DATA    = 4'b0011;
  localparam logic [3:0] SYNC_CONTROL = 4'b1100;
  localparam logic [7:0] CTRL_IDLE    = 8'h01;
  localparam logic [7:0] CTRL_LANE_EQ = 8'h02;
  localparam logic [7:0] CTRL_CDS     = 8'h03;
  localparam logic [22:0] SCRAMBLER_TAPS = 23'h210125;

  function automatic int port_reg(int port, int offset);
    return REG_PORT_BASE + 'h20 * port + offset;
  endfunction

  function automatic int lane_total(int lanes);
    return 1 << lanes;
  endfunction

  function automatic int payload_mbps(int rate, int lanes);
    int per_lane;
    case (rate)
      UHBR10:  per_lane = 9697;
      UHBR13:  per_lane = 13091;
      default: per_lane = 19394;
    endcase
    return per_lane * lane_total(lanes);
  endfunction

  function automatic longint share_q16(int mbps, int rate, int lanes);
    longint numerator;
    numerator = 64 * longint'(mbps) * SHARE_ONE;
    return numerator / longint'(payload_mbps(rate, lanes));
  endfunction

  // Word clock of the PHY: one 66-bit word a lane per cycle
  function automatic real word_clock_ns(int rate);
    case (rate)
      UHBR10:  return 6.6;
      UHBR13:  return 66.0 / 13.5;
      default: return 3.3;
    endcase
  endfunction

  function automatic logic [22:0] scrambler_seed(int lane);
    case (lane)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      default: return 23'h18C0DB;
    endcase
  endfunction

  // 128 keystream bits of one data block: bit 22 of the state scrambles payload bit 0 first
  function automatic logic [127:0] keystream(inout logic [22:0] state);
    logic [127:0] bits;
    logic out;
    for (int i = 0; i < 128; i++) begin
      out = state[22];
      bits[i] = out;
      state = {state[21:0], 1'b0};
      if (out) begin
        state = state ^ SCRAMBLER_TAPS;
      end
    end
    return bits;
  endfunction

  function automatic string rate_name(int rate);
    case (rate)
      UHBR10:  return "UHBR10";
      UHBR13:  return "UHBR13.5";
      UHBR20:  return "UHBR20";
      default: return "reserved";
    endcase
  endfunction

  // Settled FFE presets that the sink asks for, four bits a lane
  function automatic logic [15:0] sink_presets(int port, int rate);
    logic [15:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[4*lane +: 4] = 4'((port * 5 + rate * 3 + lane * 7 + 1) % 11);
    end
    return value;
  endfunction

  // Stream words
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] stream_word(int stream, int unsigned number);
    logic [31:0] part [3];
    logic [31:0] salt;
    for (int index = 0; index < 3; index++) begin
      salt = 32'h68E31DA4 * 32'(index);
      part[index] = mix32(number ^ (32'(stream) << 28) ^ salt);
    end
    return {4'hA, 4'(stream), 32'(number), part[2][23:0], part[1], part[0]};
  endfunction

  // Reporting
  int unsigned error_count;
  bit verbose;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0t] ERROR %s", $time, message);
    end
    if (error_count == 40) begin
      $display("[%0t] ERROR further errors are counted but not printed", $time);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Configuration traffic from the tests and the AUX relay, in issue order
  typedef struct {
    logic [127:0] data;
    bit           is_read;
    int unsigned  ticket;
  } config_item_t;

  config_item_t config_queue[$];
  int unsigned config_issued;
  int unsigned config_accepted;
  int unsigned reads_issued;
  int unsigned reads_accepted;
  int unsigned responses_taken;
  logic [31:0] response_data[int unsigned];
  bit          response_lost[int unsigned];

  function automatic int unsigned config_push(bit is_read, int address, logic [31:0] value);
    config_item_t item;
    item.data = '0;
    item.data[127:124] = is_read ? OP_READ : OP_WRITE;
    item.data[43:32] = 12'(address);
    item.data[31:0] = is_read ? 32'h0 : value;
    item.is_read = is_read;
    item.ticket = is_read ? reads_issued : config_issued;
    if (is_read) begin
      reads_issued++;
    end
    config_issued++;
    config_queue.push_back(item);
    return item.ticket;
  endfunction

  // Raw tag-7 or unused-tag words, counted by tag when accepted
  typedef struct {
    logic [2:0]   tag;
    logic [127:0] data;
  } raw_item_t;

  raw_item_t raw_queue[$];
  int unsigned raw_accepted[8];

  // Stream source control
  bit          source_run[4];
  real         source_rate128[4];
  real         nominal_period_ns;
  int unsigned source_limit[4];
  int unsigned stream_sent[4];

  // Scoreboard
  int unsigned stream_expect[4];
  int unsigned stream_delivered[4];
  int unsigned stream_lost[4];
  int unsigned stream_gaps[4];
  int          stream_gaps_allowed[4];
  int unsigned stream_gap_limit[4];
  bit          stream_free_drops[4];
  bit [1:0]    stream_ports[4];
  int unsigned word_checks;

  // One payload slot placed by a header: owner 0..3 is a stream, 4 is fill
  function automatic void deliver(int port, int owner, logic [127:0] word);
    int stream;
    int unsigned number;
    word_checks++;
    if (owner == 4) begin
      if (word !== 128'h0) begin
        fail($sformatf("port %0d: fill slot is not zero (%h)", port, word));
      end
      return;
    end
    if (owner > 4) begin
      fail($sformatf("port %0d: owner code %0d in a header", port, owner));
      return;
    end
    stream = owner;
    number = word[119:88];
    if (word[127:124] !== 4'hA || word[123:120] !== 4'(stream) || word !== stream_word(stream, number)) begin
      fail($sformatf("port %0d: slot owned by stream %0d holds %h, not one of its words", port, stream, word));
      return;
    end
    if (!stream_ports[stream][port]) begin
      fail($sformatf("stream %0d word %0d arrived on port %0d, which does not carry it", stream, number, port));
    end
    if (number >= stream_sent[stream]) begin
      fail($sformatf("stream %0d word %0d arrived but only %0d were accepted", stream, number, stream_sent[stream]));
    end
    if (number < stream_expect[stream]) begin
      fail($sformatf("stream %0d word %0d repeated or out of order (expected %0d) on port %0d",
                     stream, number, stream_expect[stream], port));
      return;
    end
    if (number > stream_expect[stream]) begin
      if (stream_free_drops[stream]) begin
        stream_lost[stream] += number - stream_expect[stream];
      end else if (stream_gaps_allowed[stream] > 0 && number - stream_expect[stream] <= stream_gap_limit[stream]) begin
        note($sformatf("stream %0d: words %0d to %0d lost in one run on port %0d (%0d words)",
                       stream, stream_expect[stream], number - 1, port, number - stream_expect[stream]));
        stream_lost[stream] += number - stream_expect[stream];
        stream_gaps_allowed[stream]--;
        stream_gaps[stream]++;
      end else begin
        fail($sformatf("stream %0d words %0d to %0d lost (next word %0d arrived on port %0d)",
                       stream, stream_expect[stream], number - 1, number, port));
        stream_lost[stream] += number - stream_expect[stream];
      end
    end
    stream_expect[stream] = number + 1;
    stream_delivered[stream]++;
  endfunction

  // Sink state read by the AUX relay and the tests
  bit          sink_enable = 0;
  int          sink_pattern[2];           // 0 data, 1 idle, 2 LANE EQ, 3 CDS, 5 LANE EQ cut
  int          sink_block[2];             // kind of the last block: 0 data, 1 idle, 2 LANE EQ, 3 CDS
  int unsigned sink_eq_episodes[2];
  int unsigned sink_cds_episodes[2];
  int unsigned sink_sessions[2];
  int unsigned sink_headers[2];
  int unsigned sink_open_headers[2];
  int unsigned sink_closings[2];
  int unsigned sink_idle_in_data[2];
  int unsigned sink_allocation_changes[2];
  int unsigned sink_aborted[2];
  bit          sink_expect_zero[2];
  int unsigned sink_zero_checks[2];
  int          sink_reset_step[2];
  realtime     sink_session_time[2];
  realtime     sink_close_time[2];

  // Throughput window, armed by the workload
  bit          measure_arm[2];
  bit          measure_done[2];
  int unsigned measure_packets_wanted;
  int unsigned measure_packets[2];
  int unsigned measure_words[2];
  int unsigned measure_idle[2];
  longint      measure_start_ps[2];
  longint      measure_end_ps[2];

  // PHY model state
  int          phy_rate_now[2];
  int          phy_lanes_now[2];
  logic [15:0] phy_preset_now[2];
  int unsigned phy_switches[2];
  int unsigned phy_preset_handshakes[2];
  real         phy_switch_ns[2];
  real         phy_preset_ns[2];
  int          phy_request_rate[2];
  int          phy_request_lanes[2];
  bit          phy_refuse_lock[2];
  bit          phy_lock_glitch[2];
  bit          phy_scaled_clock;
  realtime     phy_request_time[2];

  // AUX relay control
  real         aux_delay_ns;
  bit          aux_report_failure[2];
  bit          aux_quiet[2];

  // Every bench variable starts from here, not from its declaration
  function automatic void bench_init();
    error_count = 0;
    word_checks = 0;
    config_queue.delete();
    raw_queue.delete();
    response_data.delete();
    response_lost.delete();
    config_issued = 0;
    config_accepted = 0;
    reads_issued = 0;
    reads_accepted = 0;
    responses_taken = 0;
    for (int s = 0; s < 4; s++) begin
      stream_expect[s] = 0;
      stream_delivered[s] = 0;
      stream_lost[s] = 0;
      stream_gaps[s] = 0;
      stream_gaps_allowed[s] = 0;
      stream_gap_limit[s] = 0;
      stream_free_drops[s] = 0;
      stream_ports[s] = 2'b00;
      stream_sent[s] = 0;
      source_run[s] = 0;
      source_rate128[s] = 0;
      source_limit[s] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      raw_accepted[t] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      sink_pattern[p] = 0;
      sink_block[p] = 0;
      sink_eq_episodes[p] = 0;
      sink_cds_episodes[p] = 0;
      sink_sessions[p] = 0;
      sink_headers[p] = 0;
      sink_open_headers[p] = 0;
      sink_closings[p] = 0;
      sink_idle_in_data[p] = 0;
      sink_allocation_changes[p] = 0;
      sink_aborted[p] = 0;
      sink_session_time[p] = 0;
      sink_close_time[p] = 0;
      sink_expect_zero[p] = 1;
      sink_zero_checks[p] = 0;
      sink_reset_step[p] = 0;
      measure_arm[p] = 0;
      measure_done[p] = 0;
      measure_packets[p] = 0;
      measure_words[p] = 0;
      measure_idle[p] = 0;
      measure_start_ps[p] = 0;
      measure_end_ps[p] = 0;
      phy_switch_ns[p] = 200.0;
      phy_preset_ns[p] = 40.0;
      phy_request_rate[p] = -1;
      phy_request_lanes[p] = -1;
      phy_refuse_lock[p] = 0;
      phy_lock_glitch[p] = 0;
      aux_report_failure[p] = 0;
      aux_quiet[p] = 0;
    end
    measure_packets_wanted = 0;
    sink_enable = 0;
    phy_scaled_clock = 1;
    aux_delay_ns = 120.0;
  endfunction

endpackage
