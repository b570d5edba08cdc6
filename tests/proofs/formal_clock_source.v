// Core clock for the proofs, one edge on every second step of the solver
module formal_clock_source (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule
