// Four-state watch on the top's control outputs around a run of the testbench
`timescale 1ns/1ps

module xcheck_tb;

    mayenne_tb bench ();

    // Reset has acted in a domain once it has been asserted for this many edges of the
    // domain's clock: the synchronizer, the two retiming flops and the registers behind
    // them take five.
    localparam int SETTLE_EDGES = 8;

    int core_edges;
    int link_edges [2];
    int core_checked;
    int link_checked [2];
    int unknowns;

    initial begin
        core_edges = 0;
        link_edges[0] = 0;
        link_edges[1] = 0;
        core_checked = 0;
        link_checked[0] = 0;
        link_checked[1] = 0;
        unknowns = 0;
    end

    function automatic void look(string name, bit unknown);
        if (unknown) begin
            unknowns++;
            if (unknowns <= 10) begin
                $display("XCHECK [%0t] %s is unknown", $time, name);
            end
        end
    endfunction

    // Edges under reset: the core domain by core_rst_n, each port's link side by the
    // joint reset of its port
    always @(posedge bench.core_clk) begin
        if (bench.core_rst_n === 1'b0 && core_edges < SETTLE_EDGES) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge bench.lnk0_clk) begin
        if ((bench.core_rst_n & bench.lnk0_rst_n) === 1'b0 && link_edges[0] < SETTLE_EDGES) begin
            link_edges[0] <= link_edges[0] + 1;
        end
    end

    always @(posedge bench.lnk1_clk) begin
        if ((bench.core_rst_n & bench.lnk1_rst_n) === 1'b0 && link_edges[1] < SETTLE_EDGES) begin
            link_edges[1] <= link_edges[1] + 1;
        end
    end

    // Core outputs, read in the middle of each cycle
    always @(negedge bench.core_clk) begin
        if (core_edges >= SETTLE_EDGES) begin
            core_checked++;
            look("ing_ready", $isunknown(bench.ing_ready));
            look("rsp_valid", $isunknown(bench.rsp_valid));
            look("phy0_rate_req", $isunknown(bench.phy0_rate_req));
            look("phy0_rate", $isunknown(bench.phy0_rate));
            look("phy0_lane_count", $isunknown(bench.phy0_lane_count));
            look("phy0_ffe_preset", $isunknown(bench.phy0_ffe_preset));
            look("phy1_rate_req", $isunknown(bench.phy1_rate_req));
            look("phy1_rate", $isunknown(bench.phy1_rate));
            look("phy1_lane_count", $isunknown(bench.phy1_lane_count));
            look("phy1_ffe_preset", $isunknown(bench.phy1_ffe_preset));
        end
    end

    // Lane words: bits 3:0 carry the sync header in the first word of every block and
    // scrambled payload in the second, and none of them may be unknown
    always @(negedge bench.lnk0_clk) begin
        if (link_edges[0] >= SETTLE_EDGES) begin
            link_checked[0]++;
            look("tx0_lane0_data[3:0]", $isunknown(bench.tx0_lane0_data[3:0]));
            look("tx0_lane1_data[3:0]", $isunknown(bench.tx0_lane1_data[3:0]));
            look("tx0_lane2_data[3:0]", $isunknown(bench.tx0_lane2_data[3:0]));
            look("tx0_lane3_data[3:0]", $isunknown(bench.tx0_lane3_data[3:0]));
        end
    end

    always @(negedge bench.lnk1_clk) begin
        if (link_edges[1] >= SETTLE_EDGES) begin
            link_checked[1]++;
            look("tx1_lane0_data[3:0]", $isunknown(bench.tx1_lane0_data[3:0]));
            look("tx1_lane1_data[3:0]", $isunknown(bench.tx1_lane1_data[3:0]));
            look("tx1_lane2_data[3:0]", $isunknown(bench.tx1_lane2_data[3:0]));
            look("tx1_lane3_data[3:0]", $isunknown(bench.tx1_lane3_data[3:0]));
        end
    end

    final begin
        $display("XCHECK %0d core cycles, %0d lnk0 cycles and %0d lnk1 cycles checked, %0d unknown values",
                 core_checked, link_checked[0], link_checked[1], unknowns);
        if (unknowns == 0 && core_checked > 0 && link_checked[0] > 0 && link_checked[1] > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
    end

endmodule
