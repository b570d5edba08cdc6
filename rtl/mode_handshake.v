// Link side of the four-phase mode handshake
//
// The core holds mode, lane count and CDS count stable and raises mode_req. Once the
// synchronized request rises we capture the held data, and at the end of the block in
// flight the new mode is taken for the next block (idle waits until no data block is
// left to start). The acknowledge rises at the start of a block: at once for data,
// LANE EQ and idle, and for CDS once the requested number of CDS blocks has been sent.
// It falls after the request does. Until the first mode is taken the lanes stay silent.
module mode_handshake (
    input  wire       clk,
    input  wire       rst,
    input  wire       mode_req,
    input  wire [1:0] mode_value,
    input  wire [1:0] mode_lanes,
    input  wire [7:0] mode_cds_blocks,
    output wire       mode_ack,

    input  wire       lnk_clk,
    input  wire       lnk_rst,
    input  wire       second_half,
    input  wire       entry_open,
    input  wire       drained,
    output reg  [1:0] mode,
    output reg  [1:0] lanes,
    output reg        started,
    output wire       enter_data
);

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_DATA = 2'd1;
    localparam [1:0] MODE_CDS  = 2'd3;

    wire       request;
    reg        request_seen;
    reg        pending;
    reg  [1:0] next_mode;
    reg  [1:0] next_lanes;
    reg  [7:0] cds_left;
    reg        taken;
    reg        ack;
    wire       request_rise;
    wire       take;
    wire       ack_due;
    wire       cds_sent;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (lnk_clk),
        .rst (lnk_rst),
        .d   (mode_req),
        .q   (request)
    );

    assign request_rise = request & ~request_seen;

    // A mode is taken at a block end, so the block starting next is already in it, but
    // never between the two blocks of a one-lane entry.
    assign take = pending & second_half & ~entry_open & ((next_mode != MODE_IDLE) | drained);

    // Written apart from take, so that the seed load of all four key registers does
    // not wait for the FIFO count behind drained.
    assign enter_data = pending & second_half & ~entry_open & (next_mode == MODE_DATA);

    assign cds_sent = taken & second_half & (mode == MODE_CDS) & (cds_left != 8'd0);
    assign ack_due = taken & ~second_half & ((mode != MODE_CDS) | (cds_left == 8'd0));

    // Held data is captured on the synchronized request edge only.
    always @(posedge lnk_clk) begin
        if (lnk_rst) begin
            request_seen <= 1'b0;
            pending <= 1'b0;
            next_mode <= MODE_IDLE;
            next_lanes <= 2'd0;
            cds_left <= 8'd0;
        end else begin
            request_seen <= request;
            if (request_rise) begin
                pending <= 1'b1;
                next_mode <= mode_value;
                next_lanes <= mode_lanes;
                cds_left <= mode_cds_blocks;
            end else begin
                if (take) begin
                    pending <= 1'b0;
                end
                if (cds_sent) begin
                    cds_left <= cds_left - 8'd1;
                end
            end
        end
    end

    // Mode of the next block
    always @(posedge lnk_clk) begin
        if (lnk_rst) begin
            mode <= MODE_IDLE;
            lanes <= 2'd0;
            started <= 1'b0;
        end else if (take) begin
            mode <= next_mode;
            lanes <= next_lanes;
            started <= 1'b1;
        end
    end

    // Acknowledge
    always @(posedge lnk_clk) begin
        if (lnk_rst) begin
            taken <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (take) begin
                taken <= 1'b1;
            end else if (ack_due) begin
                taken <= 1'b0;
            end
            if (ack_due) begin
                ack <= 1'b1;
            end else if (~request) begin
                ack <= 1'b0;
            end
        end
    end

    sync_2ff #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (ack),
        .q   (mode_ack)
    );

endmodule
