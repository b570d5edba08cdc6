// Ingress driver, response collector and the handshake rules of both channels
`timescale 1ns/1ps

module ingress_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [2:0]   ing_tag,
  output logic [127:0] ing_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [31:0]  rsp_data
);
  import mayenne_tb_pkg::*;

  localparam int KIND_NONE   = 0;
  localparam int KIND_STREAM = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_RAW    = 3;

  // Held word
  int          held_kind;
  int          held_stream;
  bit          held_read;
  real         pacing[4];
  int unsigned pending[4];
  int unsigned next_sequence[4];
  int          last_stream;

  // Response channel pattern, set by the tests
  bit          rsp_hold_low;
  bit          rsp_random;
  logic [31:0] rsp_lfsr;
  bit          rsp_was_stalled;
  logic [31:0] rsp_stalled_data;

  // Handshake rules
  bit          started;
  int unsigned outstanding;
  int unsigned outstanding_peak;
  int unsigned ready_low_cycles;
  bit          in_reset;
  int unsigned fall_edges;
  int unsigned rise_edges;
  bit          after_reset;
  bit          ready_seen;

  initial begin
    held_kind = KIND_NONE;
    held_stream = 0;
    held_read = 0;
    last_stream = 0;
    for (int s = 0; s < 4; s++) begin
      pacing[s] = 0;
      pending[s] = 0;
      next_sequence[s] = 0;
    end
    rsp_hold_low = 0;
    rsp_random = 0;
    rsp_lfsr = 32'h1F2E3D4C;
    rsp_was_stalled = 0;
    rsp_stalled_data = '0;
    started = 0;
    outstanding = 0;
    outstanding_peak = 0;
    ready_low_cycles = 0;
    in_reset = 0;
    fall_edges = 0;
    rise_edges = 0;
    after_reset = 0;
    ready_seen = 1;
    ing_valid = 1'b0;
    ing_tag = 3'd0;
    ing_data = '0;
    rsp_ready = 1'b0;
  end

  function automatic int pick_stream();
    int best;
    int unsigned best_pending;
    int s;
    best = -1;
    best_pending = 0;
    for (int step = 1; step <= 4; step++) begin
      s = (last_stream + step) % 4;
      if (pending[s] > best_pending) begin
        best = s;
        best_pending = pending[s];
      end
    end
    return best;
  endfunction

  // The internal core reset is asserted from the second edge after core_rst_n
  // falls and released four or five edges after it rises. Between the fall and
  // the internal reset at most two words can be taken, and they are discarded.
  function automatic bit internal_reset_window();
    return (in_reset && fall_edges >= 3) || (after_reset && rise_edges <= 4);
  endfunction

  function automatic bit ready_rule_exempt();
    return in_reset || (after_reset && !ready_seen);
  endfunction

  function automatic void abandon_reads();
    for (int unsigned ticket = responses_taken; ticket < reads_accepted; ticket++) begin
      response_lost[ticket] = 1;
      response_data[ticket] = 32'hDEADDEAD;
    end
    if (reads_accepted > responses_taken) begin
      note($sformatf("core reset discards %0d reads in flight", reads_accepted - responses_taken));
    end
    responses_taken = reads_accepted;
  endfunction

  always @(posedge core_clk) begin
    int choice;
    bit accepted;
    config_item_t item;
    raw_item_t raw;
    int unsigned outstanding_before;

    // Core reset phase at this edge
    if (core_rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        fall_edges = 0;
        after_reset = 0;
      end
      fall_edges++;
    end else if (in_reset) begin
      in_reset = 0;
      after_reset = 1;
      rise_edges = 0;
      ready_seen = 0;
    end
    if (after_reset) begin
      rise_edges++;
    end

    accepted = ing_valid === 1'b1 && ing_ready === 1'b1;
    outstanding_before = outstanding;

    if (started) begin
      if (core_rst_n === 1'b1 && !internal_reset_window() && $isunknown(ing_ready)) begin
        fail("ing_ready is unknown");
      end
      if (internal_reset_window() && ing_ready !== 1'b0) begin
        fail($sformatf("ing_ready is high while the internal core reset is asserted (%0d edges after %s)",
                       in_reset ? fall_edges : rise_edges, in_reset ? "the fall" : "the release"));
      end
      if (internal_reset_window() && rsp_valid !== 1'b0) begin
        fail("rsp_valid is high while the internal core reset is asserted");
      end
      if (!ready_rule_exempt() && ing_ready === 1'b0 && outstanding_before <= 1) begin
        ready_low_cycles++;
        if (ready_low_cycles <= 5) begin
          fail($sformatf("ing_ready is low although only %0d reads were outstanding", outstanding_before));
        end
      end
      if (after_reset && !ready_seen) begin
        if (ing_ready === 1'b1) begin
          ready_seen = 1;
        end else if (rise_edges >= 8) begin
          fail("ing_ready did not rise within eight core cycles of core_rst_n rising");
          ready_seen = 1;
        end
      end
      if (in_reset && fall_edges == 3) begin
        abandon_reads();
      end
    end

    // Account for the word taken at this edge
    if (accepted) begin
      case (held_kind)
        KIND_STREAM: begin
          stream_sent[held_stream]++;
          next_sequence[held_stream]++;
        end
        KIND_CONFIG: begin
          config_accepted++;
          if (held_read) begin
            reads_accepted++;
          end
        end
        KIND_RAW: begin
          raw_accepted[ing_tag]++;
        end
        default: begin
          fail("ingress took a word that the source did not offer");
        end
      endcase
      held_kind = KIND_NONE;
    end
    collect_response();

    // Stream pacing: source_rate128 words every 128 core cycles
    for (int s = 0; s < 4; s++) begin
      if (source_run[s]) begin
        pacing[s] += source_rate128[s];
        while (pacing[s] >= 128) begin
          pacing[s] -= 128;
          if (source_limit[s] == 0 || next_sequence[s] + pending[s] < source_limit[s]) begin
            pending[s]++;
          end
        end
      end
    end

    // Next word once the last one is taken; a held word is never withdrawn
    if (held_kind == KIND_NONE) begin
      if (config_queue.size() > 0) begin
        item = config_queue.pop_front();
        held_kind = KIND_CONFIG;
        held_read = item.is_read;
        ing_tag <= TAG_CONFIG;
        ing_data <= item.data;
      end else if (raw_queue.size() > 0) begin
        raw = raw_queue.pop_front();
        held_kind = KIND_RAW;
        ing_tag <= raw.tag;
        ing_data <= raw.data;
      end else begin
        choice = pick_stream();
        if (choice >= 0) begin
          pending[choice]--;
          held_kind = KIND_STREAM;
          held_stream = choice;
          last_stream = choice;
          ing_tag <= 3'(choice);
          ing_data <= stream_word(choice, next_sequence[choice]);
        end
      end
    end
    ing_valid <= held_kind != KIND_NONE;
  end

  // Response collector
  task automatic collect_response();
    if (started && !internal_reset_window() && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if (responses_taken >= reads_accepted) begin
        fail($sformatf("response %h with no read outstanding", rsp_data));
      end else begin
        response_data[responses_taken] = rsp_data;
        responses_taken++;
      end
    end
    if (started && rsp_was_stalled && core_rst_n === 1'b1 && !internal_reset_window()) begin
      if (rsp_valid !== 1'b1) begin
        fail("rsp_valid fell before the response was taken");
      end else if (rsp_data !== rsp_stalled_data) begin
        fail($sformatf("rsp_data changed from %h to %h while stalled", rsp_stalled_data, rsp_data));
      end
    end
    if (started && !internal_reset_window() && core_rst_n === 1'b1 && $isunknown(rsp_valid)) begin
      fail("rsp_valid is unknown");
    end
    rsp_was_stalled = started && rsp_valid === 1'b1 && rsp_ready !== 1'b1;
    rsp_stalled_data = rsp_data;

    outstanding = reads_accepted - responses_taken;
    if (outstanding > outstanding_peak) begin
      outstanding_peak = outstanding;
    end
    if (outstanding > 4) begin
      fail($sformatf("%0d reads taken without a response, more than the response queue holds", outstanding));
    end

    rsp_lfsr = {rsp_lfsr[30:0], rsp_lfsr[31] ^ rsp_lfsr[21] ^ rsp_lfsr[1] ^ rsp_lfsr[0]};
    if (rsp_hold_low) begin
      rsp_ready <= 1'b0;
    end else if (rsp_random) begin
      rsp_ready <= rsp_lfsr[3] & rsp_lfsr[7];
    end else begin
      rsp_ready <= 1'b1;
    end
  endtask

endmodule
