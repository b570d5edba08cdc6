// Macro cut at its pins for the proofs
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    // Read data is left undriven, and the proof scripts make it free in every step, so a
    // proof holds for any contents of the array.

endmodule
