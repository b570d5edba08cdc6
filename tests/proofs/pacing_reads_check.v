// Obligations of pacing_reads, asserted on every rising edge of the core clock
module pacing_reads_check (
    input wire         reset_next,
    input wire [511:0] rd_data,
    input wire [3:0]   wr_commit,
    input wire [3:0]   st_cfg_req,
    input wire [127:0] st_cfg_value,
    input wire [1:0]   port_ctrl_req,
    input wire [63:0]  port_ctrl_value,
    input wire [1:0]   sink_status_req,
    input wire [63:0]  sink_status_value,
    input wire [15:0]  cds_blocks,
    input wire [9:0]   target_fill,
    input wire [3:0]   peak_clear,
    input wire [1:0]   port_drops_clear,
    input wire [1:0]   fallbacks_clear,
    input wire [1:0]   last_fallback_clear,
    input wire [7:0]   fifo_free,
    input wire [1:0]   fifo_empty,
    input wire [1:0]   mode_ack,
    input wire [1:0]   phy_lock_s,
    input wire [1:0]   phy_switch_done_s,
    input wire [1:0]   port_rst_core
);

    wire clk;
    wire reads_hold;

    formal_clock_source u_clock (
        .clk (clk)
    );

    pacing_reads u_reads (
        .clk                 (clk),
        .reset_next          (reset_next),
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
        .port_drops_clear    (port_drops_clear),
        .fallbacks_clear     (fallbacks_clear),
        .last_fallback_clear (last_fallback_clear),
        .fifo_free           (fifo_free),
        .fifo_empty          (fifo_empty),
        .mode_ack            (mode_ack),
        .phy_lock_s          (phy_lock_s),
        .phy_switch_done_s   (phy_switch_done_s),
        .port_rst_core       (port_rst_core),
        .reads_hold          (reads_hold)
    );

    always @(posedge clk) begin
        assert (reads_hold);
    end

endmodule
