// Access window of each SRAM macro: its gated clock against the core clock, and its read data
`timescale 1ns/1ps

// The macro's clock is gated by its own access, so an idle cycle gives it no edge and its
// read data stays put, where an ungated macro would have made it unknown. This watch marks
// that data unknown again from the first core edge on which the macro is not clocked, until
// its next edge, so that a use of read data outside the cycle after its read still shows up
// in a four-state run. The macro model itself is left as the macro behaves. The watch sees
// the core clock and the mode pins at the block's ports, so it binds alike into the RTL and
// a flat netlist. It needs a run without cell delays, as the bench's runs are.
module wide_read_window (
    input wire         clk,
    input wire         ce_in,
    input wire         we_in,
    input wire [255:0] rd_out
);

    // Block ports, reached upward by the top module's name
    wire core_clk = mayenne.core_clk;
    wire functional = (mayenne.test_mode === 1'b0) && (mayenne.scan_en === 1'b0) && (mayenne.core_rst_n === 1'b1);

    bit  stale_x;
    real macro_edge_time;
    real core_edge_time;
    reg  ce_before;
    reg  we_before;
    int  reads;
    int  writes;
    int  marked;
    int  errors;

    initial begin
        stale_x = !$test$plusargs("sram_stale_x_off");
        macro_edge_time = -1.0;
        core_edge_time = -1.0;
        reads = 0;
        writes = 0;
        marked = 0;
        errors = 0;
    end

    // Access of the coming edge, settled by the falling core edge
    always @(negedge core_clk) begin
        ce_before = ce_in;
        we_before = we_in;
    end

    // Macro edge: the marked data is let go before the macro's own update lands
    always @(posedge clk) begin
        release fakeram7_256x256.rd_out;
        macro_edge_time = $realtime;
        if (functional && ce_before === 1'b1) begin
            if (we_before === 1'b1) begin
                writes++;
            end else if (we_before === 1'b0) begin
                reads++;
            end
        end
        if (functional && ce_before === 1'b0) begin
            errors++;
            $error("SRAM %m: clocked at %0t in a cycle without an access (ce_in low)", $time);
        end
    end

    // Core edge: once every update of this time step has landed, an access must have clocked
    // the macro, and a macro left unclocked has no valid read data
    always @(posedge core_clk) begin
        core_edge_time = $realtime;
        #0.001;
        if (functional && ce_before === 1'b1 && macro_edge_time != core_edge_time) begin
            errors++;
            $error("SRAM %m: access at %0t without a clock edge at the macro", $time);
        end
        if (functional && ce_before === 1'b0 && macro_edge_time != core_edge_time && stale_x) begin
            force fakeram7_256x256.rd_out = {256{1'bx}};
            marked++;
        end
    end

    final begin
        $display("SRAM WINDOW %m: %0d reads, %0d writes, %0d idle cycles with read data marked unknown, %0d errors",
                 reads, writes, marked, errors);
    end

endmodule

bind fakeram7_256x256 wide_read_window u_read_window (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .rd_out (rd_out)
);
