// AUX relay of one port: answers training patterns with SINK_STATUS writes
`timescale 1ns/1ps

module aux_relay #(
  parameter int PORT = 0
) (
  input logic core_clk
);
  import mayenne_tb_pkg::*;

  int unsigned eq_seen;
  int unsigned cds_seen;
  int          eq_step;
  int          cds_step;
  realtime     eq_due;
  realtime     cds_due;

  initial begin
    eq_seen = 0;
    cds_seen = 0;
    eq_step = 0;
    cds_step = 0;
    eq_due = 0;
    cds_due = 0;
  end

  function automatic logic [31:0] status_word(logic [3:0] eq_done, bit cds_done, bit failure);
    logic [31:0] value;
    value = '0;
    value[3:0] = eq_done;
    value[4] = cds_done;
    value[5] = failure;
    value[31:16] = sink_presets(PORT, phy_rate_now[PORT]);
    return value;
  endfunction

  function automatic logic [3:0] lane_mask();
    case (phy_lanes_now[PORT])
      LANES1:  return 4'b0001;
      LANES2:  return 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic void send(logic [31:0] value, string what);
    void'(config_push(0, port_reg(PORT, SINK_STATUS), value));
    note($sformatf("port %0d: AUX relay writes SINK_STATUS %h (%s)", PORT, value, what));
  endfunction

  // A LANE EQ pattern gets the sink's preset request and, once the PHY runs
  // those presets, EQ done; a CDS pattern gets CDS done. Each answer follows
  // by the AUX delay, and none is sent once the pattern has ended.
  always @(posedge core_clk) begin
    // A quiet relay lets the test answer the patterns itself
    if (aux_quiet[PORT]) begin
      eq_seen = sink_eq_episodes[PORT];
      cds_seen = sink_cds_episodes[PORT];
      eq_step = 0;
      cds_step = 0;
    end
    if (sink_eq_episodes[PORT] != eq_seen) begin
      eq_seen = sink_eq_episodes[PORT];
      eq_step = 1;
      eq_due = $realtime + aux_delay_ns;
    end
    if (eq_step == 1 && $realtime >= eq_due) begin
      if (sink_pattern[PORT] == 2) begin
        send(status_word(4'b0000, 0, 0), "presets requested");
        eq_step = 2;
        eq_due = $realtime + 4000.0;
      end else begin
        eq_step = 0;
      end
    end
    if (eq_step == 2) begin
      if (phy_preset_now[PORT] == sink_presets(PORT, phy_rate_now[PORT])) begin
        eq_step = 3;
        eq_due = $realtime + aux_delay_ns;
      end else if ($realtime >= eq_due) begin
        fail($sformatf("port %0d: requested presets %h never reached the PHY (it runs %h)",
                       PORT, sink_presets(PORT, phy_rate_now[PORT]), phy_preset_now[PORT]));
        eq_step = 3;
      end
    end
    if (eq_step == 3 && $realtime >= eq_due) begin
      if (sink_pattern[PORT] == 2) begin
        send(status_word(lane_mask(), 0, 0), "EQ done");
      end
      eq_step = 0;
    end

    if (sink_cds_episodes[PORT] != cds_seen) begin
      cds_seen = sink_cds_episodes[PORT];
      cds_step = 1;
      cds_due = $realtime + aux_delay_ns;
    end
    if (cds_step == 1 && $realtime >= cds_due) begin
      if (sink_pattern[PORT] == 3) begin
        send(status_word(lane_mask(), 1, 0), "CDS done");
      end
      cds_step = 0;
    end

    if (aux_report_failure[PORT]) begin
      aux_report_failure[PORT] = 0;
      send(status_word(lane_mask(), 0, 1), "link failure");
    end
  end

endmodule
