// Decision group: pace state, slot allocator, and one re-pacer and training sequencer per port
module pacing_core (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,

    // stream channels
    output wire [3:0]   rd_en,
    output wire [35:0]  rd_addr,
    input  wire [511:0] rd_data,
    input  wire [3:0]   wr_commit,

    // configuration registers
    input  wire [3:0]   st_cfg_req,
    input  wire [127:0] st_cfg_value,
    input  wire [1:0]   port_ctrl_req,
    input  wire [63:0]  port_ctrl_value,
    input  wire [1:0]   sink_status_req,
    input  wire [63:0]  sink_status_value,
    input  wire [15:0]  cds_blocks,
    input  wire [9:0]   target_fill,
    input  wire [3:0]   peak_clear,
    output wire [39:0]  stream_fill,
    output wire [39:0]  stream_peak,
    output wire [15:0]  stream_status,
    output wire [87:0]  stream_share,
    output wire [63:0]  port_status,
    output wire [101:0] port_presets,
    output wire [63:0]  port_drops,
    input  wire [1:0]   port_drops_clear,
    output wire [31:0]  fallbacks,
    input  wire [1:0]   fallbacks_clear,
    output wire [63:0]  packets,

    // port framers, core side
    output wire [1:0]   ent_valid,
    output wire [511:0] ent_data,
    input  wire [7:0]   fifo_free,
    input  wire [1:0]   fifo_empty,
    output wire [1:0]   mode_req,
    output wire [3:0]   mode_value,
    output wire [3:0]   mode_lanes,
    output wire [15:0]  mode_cds_blocks,
    input  wire [1:0]   mode_ack,

    // PHY control
    output wire [1:0]   phy_rate_req,
    output wire [3:0]   phy_rate,
    output wire [3:0]   phy_lane_count,
    output wire [31:0]  phy_ffe_preset,
    input  wire [1:0]   phy_lock_s,
    input  wire [1:0]   phy_switch_done_s,

    input  wire [1:0]   port_rst_core
);

    // Pace state: map, shares, accumulators and the read decision
    wire [3:0]  load;
    wire [3:0]  load_enable;
    wire [3:0]  load_port;
    wire [87:0] load_share;
    wire [3:0]  active_enable;
    wire [3:0]  active_port;
    wire [1:0]  slot_open;
    wire [7:0]  spare;
    wire [7:0]  taken;

    pace_state u_pace (
        .clk           (clk),
        .rst           (rst),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .wr_commit     (wr_commit),
        .peak_clear    (peak_clear),
        .stream_fill   (stream_fill),
        .stream_peak   (stream_peak),
        .load          (load),
        .load_enable   (load_enable),
        .load_port     (load_port),
        .load_share    (load_share),
        .active_enable (active_enable),
        .active_port   (active_port),
        .stream_share  (stream_share),
        .slot_open     (slot_open),
        .spare         (spare),
        .taken         (taken)
    );

    // Slot allocator
    wire [1:0] port_job_req;
    wire [3:0] port_job_rate;
    wire [3:0] port_job_lanes;
    wire [1:0] port_job_done;
    wire [1:0] port_reading;
    wire [1:0] port_boundary;
    wire [7:0] port_inflight;
    wire [1:0] port_change;
    wire [3:0] stream_refused;
    wire [3:0] stream_moving;
    wire [1:0] port_refused;
    wire [3:0] port_rate = {port_status[33:32], port_status[1:0]};
    wire [3:0] port_lanes = {port_status[35:34], port_status[3:2]};

    slot_allocator u_allocator (
        .clk              (clk),
        .rst              (rst),
        .st_cfg_req       (st_cfg_req),
        .st_cfg_value     (st_cfg_value),
        .port_rate        (port_rate),
        .port_lanes       (port_lanes),
        .port_job_req     (port_job_req),
        .port_job_rate    (port_job_rate),
        .port_job_lanes   (port_job_lanes),
        .port_job_done    (port_job_done),
        .port_reading     (port_reading),
        .port_boundary    (port_boundary),
        .port_inflight    (port_inflight),
        .port_change      (port_change),
        .active_enable    (active_enable),
        .active_port      (active_port),
        .load             (load),
        .load_enable      (load_enable),
        .load_port        (load_port),
        .load_share       (load_share),
        .stream_refused   (stream_refused),
        .stream_moving    (stream_moving),
        .port_refused     (port_refused)
    );

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream_status
            assign stream_status[4*s +: 4] = {stream_moving[s], stream_refused[s], active_port[s], active_enable[s]};
        end
    endgenerate

    // One re-pacer and one training sequencer per port
    wire [3:0] member [0:1];

    assign member[0] = active_enable & ~active_port;
    assign member[1] = active_enable & active_port;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            wire hold;
            wire close_done;

            repacer u_repacer (
                .clk         (clk),
                .rst         (rst),
                .test_en     (test_en),
                .port_rst    (port_rst_core[p]),
                .hold        (hold),
                .close_done  (close_done),
                .running     (port_reading[p]),
                .fifo_free   (fifo_free[4*p +: 4]),
                .ent_valid   (ent_valid[p]),
                .ent_data    (ent_data[256*p +: 256]),
                .slot_open   (slot_open[p]),
                .taken       (taken[4*p +: 4]),
                .spare       (spare[4*p +: 4]),
                .stream_fill (stream_fill),
                .member      (member[p]),
                .target_fill (target_fill),
                .boundary    (port_boundary[p]),
                .change      (port_change[p]),
                .inflight    (port_inflight[4*p +: 4]),
                .rd_data     (rd_data),
                .packets     (packets[32*p +: 32]),
                .drops       (port_drops[32*p +: 32]),
                .drops_clear (port_drops_clear[p])
            );

            training_sequencer u_sequencer (
                .clk                (clk),
                .rst                (rst),
                .port_rst           (port_rst_core[p]),
                .port_ctrl_req      (port_ctrl_req[p]),
                .port_ctrl_value    (port_ctrl_value[32*p +: 6]),
                .sink_status_req    (sink_status_req[p]),
                .sink_event         (sink_status_value[32*p +: 6]),
                .sink_presets       (sink_status_value[32*p+16 +: 16]),
                .cds_blocks         (cds_blocks[8*p +: 8]),
                .fifo_empty         (fifo_empty[p]),
                .mode_req           (mode_req[p]),
                .mode_value         (mode_value[2*p +: 2]),
                .mode_lanes         (mode_lanes[2*p +: 2]),
                .mode_cds_blocks    (mode_cds_blocks[8*p +: 8]),
                .mode_ack           (mode_ack[p]),
                .phy_rate_req       (phy_rate_req[p]),
                .phy_rate           (phy_rate[2*p +: 2]),
                .phy_lane_count     (phy_lane_count[2*p +: 2]),
                .phy_ffe_preset     (phy_ffe_preset[16*p +: 16]),
                .phy_lock           (phy_lock_s[p]),
                .phy_switch_done    (phy_switch_done_s[p]),
                .hold               (hold),
                .close_done         (close_done),
                .running            (port_reading[p]),
                .job_req            (port_job_req[p]),
                .job_rate           (port_job_rate[2*p +: 2]),
                .job_lanes          (port_job_lanes[2*p +: 2]),
                .job_done           (port_job_done[p]),
                .allocation_refused (port_refused[p]),
                .port_status        (port_status[32*p +: 32]),
                .presets            (port_presets[51*p +: 51]),
                .fallbacks          (fallbacks[16*p +: 16]),
                .fallbacks_clear    (fallbacks_clear[p])
            );
        end
    endgenerate

endmodule
