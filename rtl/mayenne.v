// Mayenne-LTC: link training, rate fallback and stream re-pacing for two downstream ports
//
// Four ingress streams are buffered per stream in SRAM and re-paced into the
// transport packets of two DisplayPort 2.1 ports. This level holds the test
// clock muxes, the reset and PHY status synchronizers and the unit instances.
module mayenne #(
    parameter CDC_FIFO_DEPTH = 7
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [2:0]   ing_tag,
    input  wire [127:0] ing_data,

    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [31:0]  rsp_data,

    input  wire         lnk0_clk,
    input  wire         lnk1_clk,
    input  wire         lnk0_rst_n,
    input  wire         lnk1_rst_n,

    output wire [65:0]  tx0_lane0_data,
    output wire [65:0]  tx0_lane1_data,
    output wire [65:0]  tx0_lane2_data,
    output wire [65:0]  tx0_lane3_data,
    output wire [65:0]  tx1_lane0_data,
    output wire [65:0]  tx1_lane1_data,
    output wire [65:0]  tx1_lane2_data,
    output wire [65:0]  tx1_lane3_data,

    output wire         phy0_rate_req,
    output wire [1:0]   phy0_rate,
    output wire [1:0]   phy0_lane_count,
    output wire [15:0]  phy0_ffe_preset,
    input  wire         phy0_lock,
    input  wire         phy0_switch_done,

    output wire         phy1_rate_req,
    output wire [1:0]   phy1_rate,
    output wire [1:0]   phy1_lane_count,
    output wire [15:0]  phy1_ffe_preset,
    input  wire         phy1_lock,
    input  wire         phy1_switch_done,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Clock roots
    wire core_clock;
    wire link0_clock;
    wire link1_clock;

    clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (core_clock)
    );

    clock_mux u_link0_clock_mux (
        .clk0    (lnk0_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (link0_clock)
    );

    clock_mux u_link1_clock_mux (
        .clk0    (lnk1_clk),
        .clk1    (scan_clk),
        .sel     (test_mode),
        .clk_out (link1_clock)
    );

    // Resets
    // A port's crossing FIFO and mode handshake restart from both sides when
    // either the core or that port's link is reset, so both pins feed one
    // joint reset that is synchronized into each of the two domains.
    wire       core_rst;
    wire [1:0] port_rst_core;
    wire [1:0] port_rst_link;
    wire       port0_arst_n = core_rst_n & lnk0_rst_n;
    wire       port1_arst_n = core_rst_n & lnk1_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clock),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    reset_sync u_port0_core_reset (
        .clk       (core_clock),
        .arst_n    (port0_arst_n),
        .test_mode (test_mode),
        .rst       (port_rst_core[0])
    );

    reset_sync u_port0_link_reset (
        .clk       (link0_clock),
        .arst_n    (port0_arst_n),
        .test_mode (test_mode),
        .rst       (port_rst_link[0])
    );

    reset_sync u_port1_core_reset (
        .clk       (core_clock),
        .arst_n    (port1_arst_n),
        .test_mode (test_mode),
        .rst       (port_rst_core[1])
    );

    reset_sync u_port1_link_reset (
        .clk       (link1_clock),
        .arst_n    (port1_arst_n),
        .test_mode (test_mode),
        .rst       (port_rst_link[1])
    );

    // PHY status synchronizers
    wire [1:0] phy_lock_s;
    wire [1:0] phy_switch_done_s;

    sync_2ff #(
        .WIDTH (2)
    ) u_phy0_status_sync (
        .clk (core_clock),
        .rst (core_rst),
        .d   ({phy0_switch_done, phy0_lock}),
        .q   ({phy_switch_done_s[0], phy_lock_s[0]})
    );

    sync_2ff #(
        .WIDTH (2)
    ) u_phy1_status_sync (
        .clk (core_clock),
        .rst (core_rst),
        .d   ({phy1_switch_done, phy1_lock}),
        .q   ({phy_switch_done_s[1], phy_lock_s[1]})
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 20'd0;

    // Ingress and configuration
    wire [3:0]   wr_valid;
    wire [127:0] wr_data;
    wire         cfg_write;
    wire         cfg_read;
    wire [11:0]  cfg_addr;
    wire [31:0]  cfg_data;
    wire         bad_config;
    wire         tag_drop;
    wire [2:0]   read_pending;

    ingress u_ingress (
        .clk          (core_clock),
        .rst          (core_rst),
        .ing_valid    (ing_valid),
        .ing_ready    (ing_ready),
        .ing_tag      (ing_tag),
        .ing_data     (ing_data),
        .read_pending (read_pending),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .cfg_write    (cfg_write),
        .cfg_read     (cfg_read),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .bad_config   (bad_config),
        .tag_drop     (tag_drop)
    );

    wire [3:0]   overflow;
    wire [3:0]   st_cfg_req;
    wire [127:0] st_cfg_value;
    wire [1:0]   port_ctrl_req;
    wire [63:0]  port_ctrl_value;
    wire [1:0]   sink_status_req;
    wire [63:0]  sink_status_value;
    wire [15:0]  cds_blocks;
    wire [9:0]   target_fill;
    wire [3:0]   peak_clear;
    wire [1:0]   port_drops_clear;
    wire [1:0]   fallbacks_clear;
    wire [39:0]  stream_fill;
    wire [39:0]  stream_peak;
    wire [15:0]  stream_status;
    wire [87:0]  stream_share;
    wire [63:0]  port_status;
    wire [101:0] port_presets;
    wire [63:0]  port_drops;
    wire [31:0]  fallbacks;
    wire [63:0]  packets;

    config_regs u_config (
        .clk               (core_clock),
        .rst               (core_rst),
        .cfg_write         (cfg_write),
        .cfg_read          (cfg_read),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .bad_config        (bad_config),
        .tag_drop          (tag_drop),
        .read_pending      (read_pending),
        .overflow          (overflow),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .rsp_data          (rsp_data),
        .st_cfg_req        (st_cfg_req),
        .st_cfg_value      (st_cfg_value),
        .port_ctrl_req     (port_ctrl_req),
        .port_ctrl_value   (port_ctrl_value),
        .sink_status_req   (sink_status_req),
        .sink_status_value (sink_status_value),
        .cds_blocks        (cds_blocks),
        .target_fill       (target_fill),
        .peak_clear        (peak_clear),
        .port_drops_clear  (port_drops_clear),
        .fallbacks_clear   (fallbacks_clear),
        .stream_fill       (stream_fill),
        .stream_peak       (stream_peak),
        .stream_status     (stream_status),
        .stream_share      (stream_share),
        .port_status       (port_status),
        .port_presets      (port_presets),
        .port_drops        (port_drops),
        .fallbacks         (fallbacks),
        .packets           (packets)
    );

    // Stream buffers
    wire [3:0]   rd_en;
    wire [35:0]  rd_addr;
    wire [511:0] rd_data;
    wire [3:0]   wr_commit;
    wire [39:0]  occupancy;

    stream_channel u_channel0 (
        .clk       (core_clock),
        .rst       (core_rst),
        .test_en   (scan_en),
        .wr_valid  (wr_valid[0]),
        .wr_data   (wr_data),
        .rd_en     (rd_en[0]),
        .rd_addr   (rd_addr[8:0]),
        .rd_data   (rd_data[127:0]),
        .wr_commit (wr_commit[0]),
        .overflow  (overflow[0]),
        .occupancy (occupancy[9:0])
    );

    stream_channel u_channel1 (
        .clk       (core_clock),
        .rst       (core_rst),
        .test_en   (scan_en),
        .wr_valid  (wr_valid[1]),
        .wr_data   (wr_data),
        .rd_en     (rd_en[1]),
        .rd_addr   (rd_addr[17:9]),
        .rd_data   (rd_data[255:128]),
        .wr_commit (wr_commit[1]),
        .overflow  (overflow[1]),
        .occupancy (occupancy[19:10])
    );

    stream_channel u_channel2 (
        .clk       (core_clock),
        .rst       (core_rst),
        .test_en   (scan_en),
        .wr_valid  (wr_valid[2]),
        .wr_data   (wr_data),
        .rd_en     (rd_en[2]),
        .rd_addr   (rd_addr[26:18]),
        .rd_data   (rd_data[383:256]),
        .wr_commit (wr_commit[2]),
        .overflow  (overflow[2]),
        .occupancy (occupancy[29:20])
    );

    stream_channel u_channel3 (
        .clk       (core_clock),
        .rst       (core_rst),
        .test_en   (scan_en),
        .wr_valid  (wr_valid[3]),
        .wr_data   (wr_data),
        .rd_en     (rd_en[3]),
        .rd_addr   (rd_addr[35:27]),
        .rd_data   (rd_data[511:384]),
        .wr_commit (wr_commit[3]),
        .overflow  (overflow[3]),
        .occupancy (occupancy[39:30])
    );

    // Pacing, allocation and training
    wire [1:0]   ent_valid;
    wire [511:0] ent_data;
    wire [7:0]   fifo_free;
    wire [1:0]   fifo_empty;
    wire [1:0]   mode_req;
    wire [3:0]   mode_value;
    wire [3:0]   mode_lanes;
    wire [15:0]  mode_cds_blocks;
    wire [1:0]   mode_ack;
    wire [1:0]   phy_rate_req;
    wire [3:0]   phy_rate;
    wire [3:0]   phy_lane_count;
    wire [31:0]  phy_ffe_preset;

    pacing_core u_pacing (
        .clk               (core_clock),
        .rst               (core_rst),
        .test_en           (scan_en),
        .rd_en             (rd_en),
        .rd_addr           (rd_addr),
        .rd_data           (rd_data),
        .wr_commit         (wr_commit),
        .st_cfg_req        (st_cfg_req),
        .st_cfg_value      (st_cfg_value),
        .port_ctrl_req     (port_ctrl_req),
        .port_ctrl_value   (port_ctrl_value),
        .sink_status_req   (sink_status_req),
        .sink_status_value (sink_status_value),
        .cds_blocks        (cds_blocks),
        .target_fill       (target_fill),
        .peak_clear        (peak_clear),
        .stream_fill       (stream_fill),
        .stream_peak       (stream_peak),
        .stream_status     (stream_status),
        .stream_share      (stream_share),
        .port_status       (port_status),
        .port_presets      (port_presets),
        .port_drops        (port_drops),
        .port_drops_clear  (port_drops_clear),
        .fallbacks         (fallbacks),
        .fallbacks_clear   (fallbacks_clear),
        .packets           (packets),
        .ent_valid         (ent_valid),
        .ent_data          (ent_data),
        .fifo_free         (fifo_free),
        .fifo_empty        (fifo_empty),
        .mode_req          (mode_req),
        .mode_value        (mode_value),
        .mode_lanes        (mode_lanes),
        .mode_cds_blocks   (mode_cds_blocks),
        .mode_ack          (mode_ack),
        .phy_rate_req      (phy_rate_req),
        .phy_rate          (phy_rate),
        .phy_lane_count    (phy_lane_count),
        .phy_ffe_preset    (phy_ffe_preset),
        .phy_lock_s        (phy_lock_s),
        .phy_switch_done_s (phy_switch_done_s),
        .port_rst_core     (port_rst_core)
    );

    assign phy0_rate_req = phy_rate_req[0];
    assign phy0_rate = phy_rate[1:0];
    assign phy0_lane_count = phy_lane_count[1:0];
    assign phy0_ffe_preset = phy_ffe_preset[15:0];
    assign phy1_rate_req = phy_rate_req[1];
    assign phy1_rate = phy_rate[3:2];
    assign phy1_lane_count = phy_lane_count[3:2];
    assign phy1_ffe_preset = phy_ffe_preset[31:16];

    // Port framers

    port_framer #(
        .DEPTH (CDC_FIFO_DEPTH)
    ) u_framer0 (
        .clk             (core_clock),
        .rst             (port_rst_core[0]),
        .test_en         (scan_en),
        .ent_valid       (ent_valid[0]),
        .ent_data        (ent_data[255:0]),
        .fifo_free       (fifo_free[3:0]),
        .fifo_empty      (fifo_empty[0]),
        .mode_req        (mode_req[0]),
        .mode_value      (mode_value[1:0]),
        .mode_lanes      (mode_lanes[1:0]),
        .mode_cds_blocks (mode_cds_blocks[7:0]),
        .mode_ack        (mode_ack[0]),
        .lnk_clk         (link0_clock),
        .lnk_rst         (port_rst_link[0]),
        .lane0_data      (tx0_lane0_data),
        .lane1_data      (tx0_lane1_data),
        .lane2_data      (tx0_lane2_data),
        .lane3_data      (tx0_lane3_data)
    );

    port_framer #(
        .DEPTH (CDC_FIFO_DEPTH)
    ) u_framer1 (
        .clk             (core_clock),
        .rst             (port_rst_core[1]),
        .test_en         (scan_en),
        .ent_valid       (ent_valid[1]),
        .ent_data        (ent_data[511:256]),
        .fifo_free       (fifo_free[7:4]),
        .fifo_empty      (fifo_empty[1]),
        .mode_req        (mode_req[1]),
        .mode_value      (mode_value[3:2]),
        .mode_lanes      (mode_lanes[3:2]),
        .mode_cds_blocks (mode_cds_blocks[15:8]),
        .mode_ack        (mode_ack[1]),
        .lnk_clk         (link1_clock),
        .lnk_rst         (port_rst_link[1]),
        .lane0_data      (tx1_lane0_data),
        .lane1_data      (tx1_lane1_data),
        .lane2_data      (tx1_lane2_data),
        .lane3_data      (tx1_lane3_data)
    );

endmodule
