// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_sim;

    localparam int CHAINS = 20;
    localparam int PATTERN = 256;

    logic        scan_clk;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    // Functional inputs take new random values before and after every shift edge. The
    // tester holds them while the chains shift, and scan_en keeps every scan flop on its
    // scan input, so the chains must shift the same whatever they carry. This backs the
    // hold exception on these pins in shift mode.
    logic         ing_valid;
    logic [2:0]   ing_tag;
    logic [127:0] ing_data;
    logic         rsp_ready;
    logic [3:0]   phy_status;

    // Shift mode: test_mode puts scan_clk on every tree and holds the resets released
    mayenne dut (
        .core_clk         (1'b0),
        .core_rst_n       (1'b1),
        .ing_valid        (ing_valid),
        .ing_ready        (),
        .ing_tag          (ing_tag),
        .ing_data         (ing_data),
        .rsp_valid        (),
        .rsp_ready        (rsp_ready),
        .rsp_data         (),
        .lnk0_clk         (1'b0),
        .lnk1_clk         (1'b0),
        .lnk0_rst_n       (1'b1),
        .lnk1_rst_n       (1'b1),
        .tx0_lane0_data   (),
        .tx0_lane1_data   (),
        .tx0_lane2_data   (),
        .tx0_lane3_data   (),
        .tx1_lane0_data   (),
        .tx1_lane1_data   (),
        .tx1_lane2_data   (),
        .tx1_lane3_data   (),
        .phy0_rate_req    (),
        .phy0_rate        (),
        .phy0_lane_count  (),
        .phy0_ffe_preset  (),
        .phy0_lock        (phy_status[0]),
        .phy0_switch_done (phy_status[1]),
        .phy1_rate_req    (),
        .phy1_rate        (),
        .phy1_lane_count  (),
        .phy1_ffe_preset  (),
        .phy1_lock        (phy_status[2]),
        .phy1_switch_done (phy_status[3]),
        .scan_clk         (scan_clk),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    int          length [CHAINS];
    int          longest;
    bit          sent [CHAINS][PATTERN];
    int          mismatches [CHAINS];
    int          marker_at [CHAINS];
    logic [19:0] seen;
    logic [19:0] bits;
    logic        expected;
    int          failures;

    task automatic scramble_inputs();
        ing_valid = 1'($urandom);
        ing_tag = 3'($urandom);
        ing_data = {$urandom, $urandom, $urandom, $urandom};
        rsp_ready = 1'($urandom);
        phy_status = 4'($urandom);
    endtask

    // One scan clock: new data, rising edge, then scan_out is read before the next change
    task automatic shift(input logic [19:0] data, output logic [19:0] out);
        scan_in = data;
        scramble_inputs();
        #2.5 scan_clk = 1'b1;
        #0.5 scramble_inputs();
        #4.5 out = scan_out;
        scan_clk = 1'b0;
        #2.5;
    endtask

    initial begin
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k])) begin
                $fatal(1, "no +length_%0d", k);
            end
            longest = (length[k] > longest) ? length[k] : longest;
            mismatches[k] = 0;
            marker_at[k] = -1;
        end
        scan_clk = 1'b0;
        scan_in = '0;
        scramble_inputs();

        // Flush: zeros through every flop, so each chain starts known
        repeat (longest + 4) begin
            shift('0, seen);
        end
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (seen[k] !== 1'b0) begin
                $display("FAIL chain %0d: scan_out[%0d] reads %b after %0d shifts of zeros", k, k, seen[k], longest + 4);
                failures++;
            end
        end

        // Pattern: a one as marker, random bits, then zeros until the last bit is out.
        // After the rising edge of shift m, scan_out carries bit m - length + 1.
        for (int m = 0; m < PATTERN + longest; m++) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (m < PATTERN) begin
                    sent[k][m] = (m == 0) ? 1'b1 : 1'($urandom);
                    bits[k] = sent[k][m];
                end else begin
                    bits[k] = 1'b0;
                end
            end
            shift(bits, seen);
            for (int k = 0; k < CHAINS; k++) begin
                if (m - length[k] + 1 < 0) begin
                    expected = 1'b0;
                end else if (m - length[k] + 1 < PATTERN) begin
                    expected = sent[k][m - length[k] + 1];
                end else begin
                    expected = 1'b0;
                end
                if (seen[k] === 1'b1 && marker_at[k] < 0) begin
                    marker_at[k] = m + 1;
                end
                if (seen[k] !== expected) begin
                    if (mismatches[k] < 3) begin
                        $display("chain %0d: after shift %0d scan_out reads %b, expected %b", k, m + 1, seen[k], expected);
                    end
                    mismatches[k]++;
                end
            end
        end

        // Verdict of each chain
        for (int k = 0; k < CHAINS; k++) begin
            if (mismatches[k] == 0 && marker_at[k] == length[k]) begin
                $display("chain %0d: %0d flops, marker out after %0d shifts, %0d bits checked", k, length[k], marker_at[k], PATTERN + longest);
            end else begin
                $display("FAIL chain %0d: %0d flops expected, marker out after %0d shifts, %0d of %0d bits wrong",
                         k, length[k], marker_at[k], mismatches[k], PATTERN + longest);
                failures++;
            end
        end
        if (failures) begin
            $error("SCAN SHIFT FAIL: %0d faults", failures);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
