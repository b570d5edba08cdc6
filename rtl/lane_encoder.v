// 128b/132b block of one lane, sent as two 66-bit words from the lane's output register
module lane_encoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         second_half,
    input  wire [2:0]   kind,
    input  wire         active,
    input  wire [65:0]  payload,
    input  wire [127:0] key,
    output reg  [65:0]  lane_data
);

    localparam [2:0] KIND_DATA    = 3'd1;
    localparam [2:0] KIND_IDLE    = 3'd2;
    localparam [2:0] KIND_LANE_EQ = 3'd3;
    localparam [2:0] KIND_CDS     = 3'd4;

    localparam [3:0] SYNC_DATA    = 4'b0011;
    localparam [3:0] SYNC_CONTROL = 4'b1100;

    localparam [131:0] IDLE_BLOCK    = {120'd0, 8'h01, SYNC_CONTROL};
    localparam [131:0] LANE_EQ_BLOCK = {{15{8'hAA}}, 8'h02, SYNC_CONTROL};
    localparam [131:0] CDS_BLOCK     = {{15{8'h55}}, 8'h03, SYNC_CONTROL};

    reg [65:0] word;

    // A payload half carries block bits 131:66, or 65:4 in payload[61:0].
    always @(*) begin
        case (kind)
            KIND_DATA: begin
                if (second_half) begin
                    word = payload ^ key[127:62];
                end else begin
                    word = {payload[61:0] ^ key[61:0], SYNC_DATA};
                end
            end
            KIND_IDLE: begin
                word = second_half ? IDLE_BLOCK[131:66] : IDLE_BLOCK[65:0];
            end
            KIND_LANE_EQ: begin
                word = second_half ? LANE_EQ_BLOCK[131:66] : LANE_EQ_BLOCK[65:0];
            end
            KIND_CDS: begin
                word = second_half ? CDS_BLOCK[131:66] : CDS_BLOCK[65:0];
            end
            default: begin
                word = 66'd0;
            end
        endcase
        if (!active) begin
            word = 66'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_data <= 66'd0;
        end else begin
            lane_data <= word;
        end
    end

endmodule
