// Clock gate: the kit's integrated clock gate, with scan enable forcing the clock on
module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
