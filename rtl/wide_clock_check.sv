// SRAM clock gate check for the wide-memory level
//
// Bound into every stream channel. Each core clock edge must reach the channel's macro
// exactly when its enable was asserted ahead of the edge, or while scan enable holds the
// gate open. The edges are counted in a process of their own and compared in the low
// phase, since the gated and the free edges fall in the same time step.
module wide_clock_check (
    input wire clk,
    input wire rst,
    input wire test_en,
    input wire macro_clk,
    input wire macro_ce
);

    int   macro_edges = 0;
    int   macro_seen = 0;
    logic macro_open = 1'b0;
    logic reset_seen = 1'b0;
    logic armed = 1'b0;

    always @(posedge macro_clk) macro_edges <= macro_edges + 1;

    // Enable as the gate's latch holds it at the edge, judged from the cycle after a
    // reset, once the enable is known
    always @(posedge clk) begin
        macro_open <= (macro_ce === 1'b1) || (test_en === 1'b1);
        reset_seen <= reset_seen || (rst === 1'b1);
        armed <= reset_seen;
    end

    always @(negedge clk) begin
        if (armed) begin
            assert (macro_edges - macro_seen == (macro_open ? 1 : 0))
                else $error("SRAM clock check: %m macro got %0d edges, enable %b", macro_edges - macro_seen, macro_open);
        end
        macro_seen <= macro_edges;
    end

endmodule

bind stream_channel wide_clock_check u_wide_clock_check (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .macro_clk (macro_clk),
    .macro_ce  (macro_ce)
);
