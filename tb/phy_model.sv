// PHY of one port: word clock, rate switch handshake and the link state seen by the sink
`timescale 1ns/1ps

module phy_model #(
  parameter int  PORT = 0,
  parameter real START_NS = 0.37
) (
  output logic        lnk_clk,
  input  logic        rate_req,
  input  logic [1:0]  rate,
  input  logic [1:0]  lane_count,
  input  logic [15:0] ffe_preset,
  output logic        lock,
  output logic        switch_done,
  output logic        link_up,
  output logic [1:0]  lanes_now
);
  import mayenne_tb_pkg::*;

  real         half_ns;
  bit          armed;
  bit          established;
  logic [1:0]  held_rate;
  logic [1:0]  held_lanes;
  logic [15:0] held_preset;
  bit          preset_lock_dip;

  initial begin
    half_ns = 1.65;
    armed = 0;
    established = 0;
    held_rate = 2'd2;
    held_lanes = 2'd2;
    held_preset = '0;
    preset_lock_dip = 0;
    lock = 1'b0;
    switch_done = 1'b0;
    link_up = 1'b0;
    lanes_now = 2'd2;
    lnk_clk = 1'b0;
    phy_rate_now[PORT] = UHBR20;
    phy_lanes_now[PORT] = LANES4;
    phy_preset_now[PORT] = '0;
    phy_switches[PORT] = 0;
    phy_preset_handshakes[PORT] = 0;
    phy_request_time[PORT] = 0;
  end

  // Word clock: the period follows the rate unless the run keeps it at UHBR20
  initial begin
    #(START_NS);
    forever begin
      #(half_ns) lnk_clk = ~lnk_clk;
    end
  end

  // Held data must not move while the request is up
  always @(rate or lane_count or ffe_preset) begin
    if (armed && rate_req === 1'b1) begin
      if (rate !== held_rate || lane_count !== held_lanes || ffe_preset !== held_preset) begin
        fail($sformatf("port %0d: PHY request data changed while phy%0d_rate_req is high", PORT, PORT));
      end
    end
  end

  always @(rate_req) begin
    if (armed && $isunknown(rate_req)) begin
      fail($sformatf("port %0d: phy%0d_rate_req is unknown", PORT, PORT));
    end
  end

  // A short loss of lock while the lanes still reach the sink
  initial begin
    forever begin
      #(1.0);
      if (phy_lock_glitch[PORT] && lock === 1'b1 && rate_req !== 1'b1) begin
        phy_lock_glitch[PORT] = 0;
        note($sformatf("port %0d: PHY drops lock for 10 ns", PORT));
        lock = 1'b0;
        #(10.0);
        if (established) begin
          lock = 1'b1;
        end
      end
    end
  end

  initial begin
    bit presets_only;
    #(1.0);
    while (!sink_enable) begin
      #(1.0);
    end
    armed = 1;
    forever begin
      @(posedge rate_req);
      if (rate_req !== 1'b1) begin
        continue;
      end
      if (switch_done !== 1'b0) begin
        fail($sformatf("port %0d: new PHY request while phy%0d_switch_done is still high", PORT, PORT));
      end
      held_rate = rate;
      held_lanes = lane_count;
      held_preset = ffe_preset;
      phy_request_time[PORT] = $realtime;
      phy_request_rate[PORT] = int'(rate);
      phy_request_lanes[PORT] = int'(lane_count);
      if ($isunknown({rate, lane_count, ffe_preset}) || rate === 2'd3 || lane_count === 2'd3) begin
        fail($sformatf("port %0d: PHY request with rate %b lanes %b presets %h", PORT, rate, lane_count, ffe_preset));
      end
      presets_only = established && lock === 1'b1 && int'(held_rate) == phy_rate_now[PORT] &&
                     int'(held_lanes) == phy_lanes_now[PORT];

      if (presets_only) begin
        // Same rate and lanes: new presets only, lock and link stay up
        phy_preset_handshakes[PORT]++;
        if (preset_lock_dip) begin
          // Lock dips in the first half of the handshake and is back long before
          // switch_done, which is where the block judges the handshake
          preset_lock_dip = 0;
          #(phy_preset_ns[PORT] / 4.0);
          note($sformatf("port %0d: PHY drops lock for %0.0f ns inside a preset handshake", PORT,
                         phy_preset_ns[PORT] / 4.0));
          lock = 1'b0;
          #(phy_preset_ns[PORT] / 4.0);
          lock = 1'b1;
          #(phy_preset_ns[PORT] / 2.0);
        end else begin
          #(phy_preset_ns[PORT]);
        end
        phy_preset_now[PORT] = held_preset;
        if (rate_req === 1'b1) begin
          switch_done = 1'b1;
          wait (rate_req !== 1'b1);
          #(1.3);
          switch_done = 1'b0;
        end
        continue;
      end

      phy_switches[PORT]++;
      note($sformatf("port %0d: PHY switch %0d to %s x%0d, presets %h", PORT, phy_switches[PORT],
                     rate_name(int'(rate)), lane_total(int'(lane_count)), ffe_preset));

      // The switch cuts the lanes at once, so a block still being sent is lost
      link_up = 1'b0;
      lock = 1'b0;
      established = 0;
      #(phy_switch_ns[PORT]);
      if (rate_req !== 1'b1) begin
        note($sformatf("port %0d: PHY request withdrawn during the switch", PORT));
        continue;
      end
      if (phy_refuse_lock[PORT]) begin
        note($sformatf("port %0d: PHY ends the switch without lock", PORT));
        switch_done = 1'b1;
        wait (rate_req !== 1'b1);
        #(1.3);
        switch_done = 1'b0;
        continue;
      end
      if (phy_scaled_clock) begin
        half_ns = word_clock_ns(int'(held_rate)) / 2.0;
      end
      lanes_now = held_lanes;
      phy_rate_now[PORT] = int'(held_rate);
      phy_lanes_now[PORT] = int'(held_lanes);
      phy_preset_now[PORT] = held_preset;
      established = 1;
      lock = 1'b1;
      #(4.0);
      switch_done = 1'b1;
      @(posedge lnk_clk);
      link_up = 1'b1;
      wait (rate_req !== 1'b1);
      #(1.3);
      switch_done = 1'b0;
    end
  end

endmodule
