// Port framer: crossing FIFO, lane distribution and 128b/132b blocks of one port
//
// The core side writes 256-bit entries into the crossing FIFO and gets the free count
// back. The link side sends every block as two 66-bit words on all active lanes at
// once, and chooses its kind at the first word from the mode and the entries visible.
// A data block needs two entries with four lanes and one otherwise, else an idle block
// goes out. In four-lane mode the first entry is released after the first word, and
// the two bits per lane of it that the second word still needs are held in carry.
module port_framer #(
    parameter DEPTH = 7
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,
    input  wire         ent_valid,
    input  wire [255:0] ent_data,
    output wire [3:0]   fifo_free,
    output wire         fifo_empty,
    input  wire         mode_req,
    input  wire [1:0]   mode_value,
    input  wire [1:0]   mode_lanes,
    input  wire [7:0]   mode_cds_blocks,
    output wire         mode_ack,

    input  wire         lnk_clk,
    input  wire         lnk_rst,
    output wire [65:0]  lane0_data,
    output wire [65:0]  lane1_data,
    output wire [65:0]  lane2_data,
    output wire [65:0]  lane3_data
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_DATA    = 2'd1;
    localparam [1:0] MODE_LANE_EQ = 2'd2;

    localparam [2:0] KIND_ZERO    = 3'd0;
    localparam [2:0] KIND_DATA    = 3'd1;
    localparam [2:0] KIND_IDLE    = 3'd2;
    localparam [2:0] KIND_LANE_EQ = 3'd3;
    localparam [2:0] KIND_CDS     = 3'd4;

    wire [3:0]   visible;
    wire [255:0] entry;
    wire         rd_advance;
    wire [1:0]   mode;
    wire [1:0]   lanes;
    wire         started;
    wire         enter_data;
    wire         entry_open;
    wire         drained;

    reg          second_half;
    reg  [2:0]   kind;
    reg          upper_half;
    reg  [7:0]   carry;
    reg  [2:0]   start_kind;
    wire [2:0]   kind_now;
    wire         data_now;
    wire         four_lanes;
    wire         two_lanes;
    wire         one_lane;
    wire [3:0]   needed;
    wire         released_at_end;
    wire [3:0]   needed_after;

    cdc_fifo #(
        .DEPTH (DEPTH)
    ) u_fifo (
        .clk        (clk),
        .rst        (rst),
        .test_en    (test_en),
        .wr_en      (ent_valid),
        .wr_data    (ent_data),
        .free       (fifo_free),
        .empty      (fifo_empty),
        .lnk_clk    (lnk_clk),
        .lnk_rst    (lnk_rst),
        .rd_advance (rd_advance),
        .visible    (visible),
        .rd_data    (entry)
    );

    mode_handshake u_handshake (
        .clk             (clk),
        .rst             (rst),
        .mode_req        (mode_req),
        .mode_value      (mode_value),
        .mode_lanes      (mode_lanes),
        .mode_cds_blocks (mode_cds_blocks),
        .mode_ack        (mode_ack),
        .lnk_clk         (lnk_clk),
        .lnk_rst         (lnk_rst),
        .second_half     (second_half),
        .entry_open      (entry_open),
        .drained         (drained),
        .mode            (mode),
        .lanes           (lanes),
        .started         (started),
        .enter_data      (enter_data)
    );

    assign four_lanes = (lanes == 2'd2);
    assign two_lanes = (lanes == 2'd1);
    assign one_lane = ~four_lanes & ~two_lanes;
    assign needed = four_lanes ? 4'd2 : 4'd1;

    // Block kind
    always @(*) begin
        case (mode)
            MODE_IDLE: begin
                start_kind = started ? KIND_IDLE : KIND_ZERO;
            end
            MODE_DATA: begin
                start_kind = (visible >= needed) ? KIND_DATA : KIND_IDLE;
            end
            MODE_LANE_EQ: begin
                start_kind = KIND_LANE_EQ;
            end
            default: begin
                start_kind = KIND_CDS;
            end
        endcase
    end

    assign kind_now = second_half ? kind : start_kind;
    assign data_now = (kind_now == KIND_DATA);

    // Entry release: four lanes free each entry after the word that last reads it, one
    // lane after the block that sends its upper half.
    assign rd_advance = data_now & (second_half ? (~one_lane | upper_half) : four_lanes);

    // At a block end, from the registered kind: the lower half of a one-lane entry is
    // out and its upper half still to come, or no data block can start next.
    assign entry_open = (kind == KIND_DATA) & one_lane & ~upper_half;
    assign released_at_end = (kind == KIND_DATA) & (~one_lane | upper_half);
    assign needed_after = needed + {3'd0, released_at_end};
    assign drained = (mode != MODE_DATA) | (visible < needed_after);

    always @(posedge lnk_clk) begin
        if (lnk_rst) begin
            second_half <= 1'b0;
            kind <= KIND_ZERO;
            upper_half <= 1'b0;
        end else begin
            second_half <= ~second_half;
            if (~second_half) begin
                kind <= start_kind;
            end
            if (enter_data) begin
                upper_half <= 1'b0;
            end else if (second_half & data_now & one_lane) begin
                upper_half <= ~upper_half;
            end
        end
    end

    always @(posedge lnk_clk) begin
        if (~second_half & data_now & four_lanes) begin
            carry <= {entry[255:254], entry[191:190], entry[127:126], entry[63:62]};
        end
    end

    // Lane distribution
    wire [65:0] payload0;
    wire [65:0] payload1;
    wire [65:0] payload2;
    wire [65:0] payload3;
    wire [127:0] one_lane_slot;

    assign one_lane_slot = upper_half ? entry[255:128] : entry[127:0];

    assign payload0 = four_lanes ? (second_half ? {entry[63:0], carry[1:0]} : {4'd0, entry[61:0]})
                    : two_lanes  ? (second_half ? entry[127:62] : {4'd0, entry[61:0]})
                    :              (second_half ? one_lane_slot[127:62] : {4'd0, one_lane_slot[61:0]});
    assign payload1 = four_lanes ? (second_half ? {entry[127:64], carry[3:2]} : {4'd0, entry[125:64]})
                    :              (second_half ? entry[255:190] : {4'd0, entry[189:128]});
    assign payload2 = second_half ? {entry[191:128], carry[5:4]} : {4'd0, entry[189:128]};
    assign payload3 = second_half ? {entry[255:192], carry[7:6]} : {4'd0, entry[253:192]};

    // Lanes
    wire [3:0]    lane_active;
    wire [127:0]  key0;
    wire [127:0]  key1;
    wire [127:0]  key2;
    wire [127:0]  key3;

    assign lane_active = {four_lanes, four_lanes, ~one_lane, 1'b1};

    lane_scrambler #(
        .SEED (23'h1DBFBC)
    ) u_scrambler0 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .load_seed   (enter_data),
        .advance     (data_now),
        .second_half (second_half),
        .key         (key0)
    );

    lane_scrambler #(
        .SEED (23'h0607BB)
    ) u_scrambler1 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .load_seed   (enter_data),
        .advance     (data_now),
        .second_half (second_half),
        .key         (key1)
    );

    lane_scrambler #(
        .SEED (23'h1EC760)
    ) u_scrambler2 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .load_seed   (enter_data),
        .advance     (data_now),
        .second_half (second_half),
        .key         (key2)
    );

    lane_scrambler #(
        .SEED (23'h18C0DB)
    ) u_scrambler3 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .load_seed   (enter_data),
        .advance     (data_now),
        .second_half (second_half),
        .key         (key3)
    );

    lane_encoder u_encoder0 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .second_half (second_half),
        .kind        (kind_now),
        .active      (lane_active[0]),
        .payload     (payload0),
        .key         (key0),
        .lane_data   (lane0_data)
    );

    lane_encoder u_encoder1 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .second_half (second_half),
        .kind        (kind_now),
        .active      (lane_active[1]),
        .payload     (payload1),
        .key         (key1),
        .lane_data   (lane1_data)
    );

    lane_encoder u_encoder2 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .second_half (second_half),
        .kind        (kind_now),
        .active      (lane_active[2]),
        .payload     (payload2),
        .key         (key2),
        .lane_data   (lane2_data)
    );

    lane_encoder u_encoder3 (
        .clk         (lnk_clk),
        .rst         (lnk_rst),
        .second_half (second_half),
        .kind        (kind_now),
        .active      (lane_active[3]),
        .payload     (payload3),
        .key         (key3),
        .lane_data   (lane3_data)
    );

endmodule
