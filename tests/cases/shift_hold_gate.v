// Scan hops into and out of a gated clock below a test clock mux
module shift_hold_gate (
    scan_clk,
    core_clk,
    test_mode,
    scan_en,
    gate_en,
    din,
    scan_in,
    scan_out
);
    input scan_clk;
    input core_clk;
    input test_mode;
    input scan_en;
    input gate_en;
    input din;
    input scan_in;
    output scan_out;

    wire scan_clock;
    wire core_clock;
    wire test_mode_n;
    wire root_clock;
    wire gated_clock;
    wire open_qn;
    wire gated_qn;

    // Clock pins and the test mux, mapped as in the block
    BUFx4_ASAP7_75t_L scan_clk_port (.A(scan_clk), .Y(scan_clock));
    BUFx4_ASAP7_75t_L core_clk_pin (.A(core_clk), .Y(core_clock));
    INVx4_ASAP7_75t_R test_mode_inverter (.A(test_mode), .Y(test_mode_n));
    OA222x2_ASAP7_75t_SL clock_mux (.A1(test_mode_n), .A2(scan_clock), .B1(test_mode), .B2(core_clock),
        .C1(scan_clock), .C2(core_clock), .Y(root_clock));

    // Clock gate, forced on by scan_en
    ICGx4DC_ASAP7_75t_L clock_gate (.CLK(root_clock), .ENA(gate_en), .SE(scan_en), .GCLK(gated_clock));

    // Chain from open_flop through gated_flop to last_flop
    SDFHx1_ASAP7_75t_R open_flop (.CLK(root_clock), .D(din), .SE(scan_en), .SI(scan_in), .QN(open_qn));
    SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated_clock), .D(din), .SE(scan_en), .SI(open_qn), .QN(gated_qn));
    SDFHx1_ASAP7_75t_R last_flop (.CLK(root_clock), .D(din), .SE(scan_en), .SI(gated_qn), .QN(scan_out));
endmodule
