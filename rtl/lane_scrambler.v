// Keystream of one lane, held one data block ahead
//
// The scrambler is the Galois LFSR of x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1: each
// step puts out S[22] and then shifts S left, XORing in 23'h210125 when the output was
// one. Payload bit i of a data block is XORed with the output of step i. The register
// holds the 128 outputs for the next data block, so a lane needs a single XOR. Any 23
// consecutive outputs fix the ones that follow through the polynomial's recurrence.
// The first half of a data block therefore refills bits 61:0 from bits 127:105 and the
// second half refills bits 127:62 from the new bits 61:39. Both are the 66 outputs that
// follow a window of 23, so one XOR matrix serves both halves.
module lane_scrambler #(
    parameter [22:0] SEED = 23'h1DBFBC
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         load_seed,
    input  wire         advance,
    input  wire         second_half,
    output reg  [127:0] key
);

    // Output window+step as an XOR mask over the window's 23 outputs (step 22 and up),
    // from x[n+23] = x[n+21] ^ x[n+16] ^ x[n+8] ^ x[n+5] ^ x[n+2] ^ x[n]
    function [22:0] output_mask;
        input integer step;
        reg [23*23-1:0] history;
        reg [22:0]      newest;
        integer         index;
        begin
            for (index = 0; index < 23; index = index + 1) begin
                history[23*index +: 23] = 23'd1 << index;
            end
            for (index = 23; index <= step; index = index + 1) begin
                newest = history[23*0 +: 23] ^ history[23*2 +: 23] ^ history[23*5 +: 23]
                       ^ history[23*8 +: 23] ^ history[23*16 +: 23] ^ history[23*21 +: 23];
                history = {newest, history[23*23-1:23]};
            end
            output_mask = history[23*22 +: 23];
        end
    endfunction

    function [127:0] seed_keystream;
        input [22:0] seed;
        reg [22:0] state;
        integer    index;
        begin
            state = seed;
            for (index = 0; index < 128; index = index + 1) begin
                seed_keystream[index] = state[22];
                state = {state[21:0], 1'b0} ^ (state[22] ? 23'h210125 : 23'h000000);
            end
        end
    endfunction

    localparam [127:0] SEED_KEY = seed_keystream(SEED);

    wire [22:0] window;
    wire [65:0] ahead;

    assign window = second_half ? key[61:39] : key[127:105];

    genvar row;
    generate
        for (row = 0; row < 66; row = row + 1) begin : g_row
            localparam [22:0] MASK = output_mask(23 + row);

            assign ahead[row] = ^(window & MASK);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | load_seed) begin
            key <= SEED_KEY;
        end else if (advance & second_half) begin
            key[127:62] <= ahead;
        end else if (advance) begin
            key[61:0] <= ahead[61:0];
        end
    end

endmodule
