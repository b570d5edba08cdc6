// Reset synchronizer with synchronous assertion at its output
//
// The first two flops assert asynchronously and release on the clock. Two plain
// flops follow, so that the reset reaches running logic on a clock edge in both
// directions and never mid-cycle. In test mode the output is held released.
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst
);

    reg meta;
    reg held;
    reg retime1;
    reg retime2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b1;
            held <= 1'b1;
        end else begin
            meta <= 1'b0;
            held <= meta;
        end
    end

    always @(posedge clk) begin
        retime1 <= held;
        retime2 <= retime1;
    end

    assign rst = retime2 & ~test_mode;

endmodule
