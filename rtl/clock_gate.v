// Integrated clock gate: enable latched while the clock is low
module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    reg enable_latched;

    always @(*) begin
        if (!clk) begin
            enable_latched = en | test_en;
        end
    end

    assign gclk = clk & enable_latched;

endmodule
