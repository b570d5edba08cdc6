// Ingress from the MST demux: input register, tag decode and write steering
//
// Every accepted word is registered at the pins. Tags 0 to 3 go from that
// register to their stream channels, tag 7 words are decoded into register
// writes and reads for the configuration unit, and tags 4 to 6 are counted.
// ing_ready falls for every tag when the response queue could not take one
// more read on top of those already accepted.
module ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [2:0]   ing_tag,
    input  wire [127:0] ing_data,
    input  wire [2:0]   read_pending,
    output wire [3:0]   wr_valid,
    output wire [127:0] wr_data,
    output reg          cfg_write,
    output reg          cfg_read,
    output reg  [11:0]  cfg_addr,
    output reg  [31:0]  cfg_data,
    output reg          bad_config,
    output reg          tag_drop
);

    localparam [2:0] TAG_CONFIG = 3'd7;
    localparam [3:0] OPCODE_WRITE = 4'h1;
    localparam [3:0] OPCODE_READ = 4'h2;

    // Input register
    // ready_q falls one edge after the reset rises, so the reset term holds the
    // pin low in that first cycle of the reset.
    reg         ready_q;
    reg         word_valid;
    reg [2:0]   word_tag;
    reg [127:0] word_data;

    assign ing_ready = ready_q & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= ing_valid & ing_ready;
        end
    end

    always @(posedge clk) begin
        word_tag <= ing_tag;
        word_data <= ing_data;
    end

    // Stream steering
    wire stream_word = word_valid & ~word_tag[2];

    assign wr_valid[0] = stream_word & (word_tag[1:0] == 2'd0);
    assign wr_valid[1] = stream_word & (word_tag[1:0] == 2'd1);
    assign wr_valid[2] = stream_word & (word_tag[1:0] == 2'd2);
    assign wr_valid[3] = stream_word & (word_tag[1:0] == 2'd3);
    assign wr_data = word_data;

    // Configuration word decode
    wire [3:0] opcode = word_data[127:124];
    wire       config_word = word_valid & (word_tag == TAG_CONFIG);
    wire       read_word = config_word & (opcode == OPCODE_READ);

    always @(posedge clk) begin
        if (rst) begin
            cfg_write <= 1'b0;
            cfg_read <= 1'b0;
            bad_config <= 1'b0;
            tag_drop <= 1'b0;
        end else begin
            cfg_write <= config_word & (opcode == OPCODE_WRITE);
            cfg_read <= read_word;
            bad_config <= config_word & (opcode != OPCODE_WRITE) & (opcode != OPCODE_READ);
            tag_drop <= word_valid & word_tag[2] & (word_tag != TAG_CONFIG);
        end
    end

    always @(posedge clk) begin
        cfg_addr <= word_data[43:32];
        cfg_data <= word_data[31:0];
    end

    // Read credit
    // A word may be taken at the edge on which ready_q is updated, before its
    // tag is known, so an open ready_q counts as one more read.
    wire [2:0] reads_reserved = read_pending + {2'd0, read_word} + {2'd0, cfg_read} + {2'd0, ready_q};

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= (reads_reserved <= 3'd3);
        end
    end

endmodule
