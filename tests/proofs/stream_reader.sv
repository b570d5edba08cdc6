// One stream's reader as pace_state keeps it, and the cycle in which a read's word is taken
module stream_reader (
    input  wire       clk,
    input  wire       rst,
    input  wire       rd_en,
    input  wire       wr_commit,
    output reg  [8:0] read_pointer,
    output wire       has_word,
    output reg        read_two_before
);

    reg [9:0] fill;
    reg       read_last;

    // The fill takes a read off one cycle late, as pace_state does
    assign has_word = (|fill[9:1]) | (fill[0] & ~read_last);

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 9'd0;
        end else if (rd_en) begin
            read_pointer <= read_pointer + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_last <= 1'b0;
            fill <= 10'd0;
        end else begin
            read_last <= rd_en;
            if (read_last & ~wr_commit) begin
                fill <= fill - 10'd1;
            end else if (~read_last & wr_commit) begin
                fill <= fill + 10'd1;
            end
        end
    end

    // Reads that the re-pacer goes on with: a core reset clears its access stage. Nothing
    // counts as read before the first edge.
    reg read_before = 1'b0;

    initial read_two_before = 1'b0;

    always @(posedge clk) begin
        read_before <= rd_en & ~rst;
        read_two_before <= read_before;
    end

endmodule
