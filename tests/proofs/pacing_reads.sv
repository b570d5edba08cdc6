// What the stream channel proofs assume of their reader, held against pacing_core
module pacing_reads (
    input  wire         clk,
    input  wire         reset_next,
    input  wire [511:0] rd_data,
    input  wire [3:0]   wr_commit,
    input  wire [3:0]   st_cfg_req,
    input  wire [127:0] st_cfg_value,
    input  wire [1:0]   port_ctrl_req,
    input  wire [63:0]  port_ctrl_value,
    input  wire [1:0]   sink_status_req,
    input  wire [63:0]  sink_status_value,
    input  wire [15:0]  cds_blocks,
    input  wire [9:0]   target_fill,
    input  wire [3:0]   peak_clear,
    input  wire [1:0]   port_drops_clear,
    input  wire [1:0]   fallbacks_clear,
    input  wire [1:0]   last_fallback_clear,
    input  wire [7:0]   fifo_free,
    input  wire [1:0]   fifo_empty,
    input  wire [1:0]   mode_ack,
    input  wire [1:0]   phy_lock_s,
    input  wire [1:0]   phy_switch_done_s,
    input  wire [1:0]   port_rst_core,
    output wire         reads_hold
);

    // Core reset from a register, asserted in the first cycle
    reg rst = 1'b1;

    always @(posedge clk) begin
        rst <= reset_next;
    end

    wire [3:0]  rd_en;
    wire [35:0] rd_addr;

    pacing_core u_core (
        .clk                 (clk),
        .rst                 (rst),
        .test_en             (1'b0),
        .rd_en               (rd_en),
        .rd_addr             (rd_addr),
        .rd_data             (rd_data),
        .wr_commit           (wr_commit),
        .st_cfg_req          (st_cfg_req),
        .st_cfg_value        (st_cfg_value),
        .port_ctrl_req       (port_ctrl_req),
        .port_ctrl_value     (port_ctrl_value),
        .sink_status_req     (sink_status_req),
        .sink_status_value   (sink_status_value),
        .cds_blocks          (cds_blocks),
        .target_fill         (target_fill),
        .peak_clear          (peak_clear),
        .stream_fill         (),
        .stream_peak         (),
        .stream_status       (),
        .stream_share        (),
        .port_status         (),
        .port_presets        (),
        .port_drops          (),
        .port_drops_clear    (port_drops_clear),
        .fallbacks           (),
        .fallbacks_clear     (fallbacks_clear),
        .last_fallback       (),
        .last_fallback_clear (last_fallback_clear),
        .packets             (),
        .ent_valid           (),
        .ent_data            (),
        .fifo_free           (fifo_free),
        .fifo_empty          (fifo_empty),
        .mode_req            (),
        .mode_value          (),
        .mode_lanes          (),
        .mode_cds_blocks     (),
        .mode_ack            (mode_ack),
        .phy_rate_req        (),
        .phy_rate            (),
        .phy_lane_count      (),
        .phy_ffe_preset      (),
        .phy_lock_s          (phy_lock_s),
        .phy_switch_done_s   (phy_switch_done_s),
        .port_rst_core       (port_rst_core)
    );

    // Words in a re-pacer's access stage, and words that it puts into its pack registers
    wire [3:0] accessed_word = ({4{u_core.g_port[0].u_repacer.access_valid}} & u_core.g_port[0].u_repacer.access_stream)
                             | ({4{u_core.g_port[1].u_repacer.access_valid}} & u_core.g_port[1].u_repacer.access_stream);
    wire [3:0] taken_word = ({4{u_core.g_port[0].u_repacer.select_valid}} & u_core.g_port[0].u_repacer.select_stream)
                          | ({4{u_core.g_port[1].u_repacer.select_valid}} & u_core.g_port[1].u_repacer.select_stream);

    reg        started = 1'b0;
    wire [3:0] stream_holds;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            wire [8:0] read_pointer;
            wire       has_word;
            wire       read_two_before;

            stream_reader u_reader (
                .clk             (clk),
                .rst             (rst),
                .rd_en           (rd_en[s]),
                .wr_commit       (wr_commit[s]),
                .read_pointer    (read_pointer),
                .has_word        (has_word),
                .read_two_before (read_two_before)
            );

            // The reader's registers match pace_state's, so the proof is one cycle deep
            wire reader_matches = (u_reader.fill == u_core.u_pace.g_stream[s].fill)
                        && (u_reader.read_last == u_core.u_pace.g_stream[s].read_last)
                        && (read_pointer == u_core.u_pace.g_stream[s].read_pointer)
                        && (!accessed_word[s] || u_reader.read_before);

            // Read address, reads only of words that the fill shows, and rd_data taken only
            // two cycles after a read made out of reset
            assign stream_holds[s] = reader_matches
                                   && (rd_addr[9*s +: 9] == read_pointer)
                                   && (!rd_en[s] || has_word)
                                   && (!taken_word[s] || read_two_before);
        end
    endgenerate

    assign reads_hold = !started || (&stream_holds);

endmodule
