// SRAM clock gate check for the power recovery level
//
// Bound into every stream channel. Each core clock edge must reach a bank exactly when its
// access enable was asserted ahead of the edge, or while scan enable holds the gate open.
// The edges are counted in a process of their own and compared in the low phase, since
// the gated and the free edges fall in the same time step.
module sram_clock_check (
    input wire clk,
    input wire rst,
    input wire test_en,
    input wire even_clk,
    input wire even_ce,
    input wire odd_clk,
    input wire odd_ce
);

    int   even_edges = 0;
    int   odd_edges = 0;
    int   even_seen = 0;
    int   odd_seen = 0;
    logic even_open = 1'b0;
    logic odd_open = 1'b0;
    logic reset_seen = 1'b0;
    logic armed = 1'b0;

    always @(posedge even_clk) even_edges <= even_edges + 1;
    always @(posedge odd_clk) odd_edges <= odd_edges + 1;

    // Enables as the gates' latches hold them at the edge, judged from the cycle after a
    // reset, once the enables are known
    always @(posedge clk) begin
        even_open <= (even_ce === 1'b1) || (test_en === 1'b1);
        odd_open <= (odd_ce === 1'b1) || (test_en === 1'b1);
        reset_seen <= reset_seen || (rst === 1'b1);
        armed <= reset_seen;
    end

    always @(negedge clk) begin
        if (armed) begin
            assert (even_edges - even_seen == (even_open ? 1 : 0))
                else $error("SRAM clock check: %m even bank got %0d edges, enable %b", even_edges - even_seen, even_open);
            assert (odd_edges - odd_seen == (odd_open ? 1 : 0))
                else $error("SRAM clock check: %m odd bank got %0d edges, enable %b", odd_edges - odd_seen, odd_open);
        end
        even_seen <= even_edges;
        odd_seen <= odd_edges;
    end

endmodule

bind stream_channel sram_clock_check u_sram_clock_check (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .even_clk (even_clk),
    .even_ce  (even_ce),
    .odd_clk  (odd_clk),
    .odd_ce   (odd_ce)
);
