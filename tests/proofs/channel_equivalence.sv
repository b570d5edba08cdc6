// A stream channel against a mutant of it, from a core reset, at the outputs that the core uses
module channel_equivalence (
    input wire         reset_next,
    input wire         valid_next,
    input wire [127:0] data_next,
    input wire         read_next
);

    wire clk;

    formal_clock_source u_clock (
        .clk (clk)
    );

    // Channel inputs. The core reset comes from plain flops behind the synchronizer, so the
    // channels can run from their power-up state for some cycles before the first reset.
    reg         rst;
    reg         wr_valid;
    reg [127:0] wr_data;
    reg         rd_en;

    always @(posedge clk) begin
        rst <= reset_next;
        wr_valid <= valid_next;
        wr_data <= data_next;
        rd_en <= read_next;
    end

    // Reader of the stream, as pace_state keeps it. Its fill follows the design's wr_commit,
    // which the proof holds equal to the mutant's.
    wire       design_commit;
    wire [8:0] read_pointer;
    wire       has_word;
    wire       read_two_before;

    stream_reader u_reader (
        .clk             (clk),
        .rst             (rst),
        .rd_en           (rd_en),
        .wr_commit       (design_commit),
        .read_pointer    (read_pointer),
        .has_word        (has_word),
        .read_two_before (read_two_before)
    );

    always @(*) begin
        assume (!rd_en || has_word);
    end

    // The two channels
    wire [127:0] design_data;
    wire         design_overflow;
    wire [9:0]   design_occupancy;
    wire [127:0] mutant_data;
    wire         mutant_commit;
    wire         mutant_overflow;
    wire [9:0]   mutant_occupancy;

    stream_channel u_design (
        .clk       (clk),
        .rst       (rst),
        .test_en   (1'b0),
        .wr_valid  (wr_valid),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_addr   (read_pointer),
        .rd_data   (design_data),
        .wr_commit (design_commit),
        .overflow  (design_overflow),
        .occupancy (design_occupancy)
    );

    stream_channel_mutant u_mutant (
        .clk       (clk),
        .rst       (rst),
        .test_en   (1'b0),
        .wr_valid  (wr_valid),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_addr   (read_pointer),
        .rd_data   (mutant_data),
        .wr_commit (mutant_commit),
        .overflow  (mutant_overflow),
        .occupancy (mutant_occupancy)
    );

    // Both macros are cut at their pins, so both channels get the same read data while
    // their pins agree
    always @(*) begin
        assume (u_design.macro_rdata == u_mutant.macro_rdata);
    end

    // One power-up state for both channels. Every register is paired, since the gated
    // registers can load before and in the reset cycle.
    reg powered = 1'b0;

    always @(posedge clk) begin
        powered <= 1'b1;
        if (!powered) begin
            assume (u_mutant.write_pointer == u_design.write_pointer);
            assume (u_mutant.overflow == u_design.overflow);
            assume (u_mutant.held_unwritten == u_design.held_unwritten);
            assume (u_mutant.held_even == u_design.held_even);
            assume (u_mutant.stage_waiting == u_design.stage_waiting);
            assume (u_mutant.stage_row == u_design.stage_row);
            assume (u_mutant.stage_odd == u_design.stage_odd);
            assume (u_mutant.stage_even == u_design.stage_even);
            assume (u_mutant.stage_pair == u_design.stage_pair);
            assume (u_mutant.unreported == u_design.unreported);
            assume (u_mutant.read_issued == u_design.read_issued);
            assume (u_mutant.read_half == u_design.read_half);
            assume (u_mutant.row_read_last == u_design.row_read_last);
            assume (u_mutant.macro_unread == u_design.macro_unread);
            assume (u_mutant.odd_owed == u_design.odd_owed);
            assume (u_mutant.occupancy == u_design.occupancy);
            assume (u_mutant.select_high == u_design.select_high);
            assume (u_mutant.capture_low == u_design.capture_low);
            assume (u_mutant.capture_high == u_design.capture_high);
        end
    end

    // Everything is judged from the first reset on
    reg started = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b1;
        end
    end

    // Registers that agree. A mutant's proof names the registers that may differ, before
    // and after the first reset, so that each step of the proof is one cycle deep.
    wire rest_agree = (u_mutant.write_pointer == u_design.write_pointer)
                   && (u_mutant.overflow == u_design.overflow)
                   && (u_mutant.held_unwritten == u_design.held_unwritten)
                   && (u_mutant.held_even == u_design.held_even)
                   && (u_mutant.stage_waiting == u_design.stage_waiting)
                   && (u_mutant.stage_row == u_design.stage_row)
                   && (u_mutant.stage_odd == u_design.stage_odd)
                   && (u_mutant.stage_even == u_design.stage_even)
                   && (u_mutant.stage_pair == u_design.stage_pair)
                   && (u_mutant.read_issued == u_design.read_issued)
                   && (u_mutant.read_half == u_design.read_half)
                   && (u_mutant.row_read_last == u_design.row_read_last)
                   && (u_mutant.macro_unread == u_design.macro_unread)
                   && (u_mutant.occupancy == u_design.occupancy)
                   && (u_mutant.capture_low == u_design.capture_low);
    wire unreported_agree = (u_mutant.unreported == u_design.unreported);
    wire owed_agree = (u_mutant.odd_owed == u_design.odd_owed);
    wire select_agree = (u_mutant.select_high == u_design.select_high);
    wire capture_agree = (u_mutant.capture_high == u_design.capture_high);

`ifdef MUTANT_41
`define CAPTURE_MAY_DIFFER
`endif
`ifdef MUTANT_45
`define CAPTURE_MAY_DIFFER
`endif

`ifdef CAPTURE_MAY_DIFFER
    // Reads, row reads and captures of a row since the core reset
    reg read_seen;
    reg row_read_seen;
    reg captured_seen;

    always @(posedge clk) begin
        if (rst) begin
            read_seen <= 1'b0;
            row_read_seen <= 1'b0;
            captured_seen <= 1'b0;
        end else begin
            read_seen <= read_seen | rd_en;
            row_read_seen <= row_read_seen | u_design.row_read;
            captured_seen <= captured_seen | u_design.row_read_last;
        end
    end

    // The odd half differs only before the first capture, when the select is low
    always @(posedge clk) begin
        if (started) begin
            if (!capture_agree) begin
                capture_only_before_capture: assert (!captured_seen);
            end
            if (!row_read_seen) begin
                nothing_before_row_read: assert (!u_design.odd_owed && !u_design.row_read_last && !captured_seen);
            end
            if (!read_seen) begin
                nothing_before_read: assert (read_pointer == 9'd0 && !u_design.read_issued && !u_design.select_high);
            end
            if (read_seen && !captured_seen) begin
                first_read_is_row_read: assert (u_design.row_read_last && !u_design.select_high);
            end
        end
    end
`endif

`ifdef MUTANT_30
    // Count two bits wide: the design's count stays within three (channel_rules)
    always @(*) begin
        if (started) begin
            assume (u_design.unreported <= 3'd3);
        end
    end

    always @(posedge clk) begin
        if (powered) begin
            registers_agree: assert (rest_agree && owed_agree && select_agree && capture_agree);
        end
        if (started) begin
            count_agrees: assert (u_mutant.unreported == u_design.unreported[1:0]);
        end
    end
`endif

`ifdef MUTANT_53
    // Select loaded in every cycle: it agrees in the cycle after each read
    always @(posedge clk) begin
        if (powered) begin
            registers_agree: assert (rest_agree && unreported_agree && owed_agree && capture_agree);
        end
        if (started) begin
            read_seen_as_issued: assert (u_reader.read_before == u_design.read_issued);
            if (read_two_before) begin
                select_agrees: assert (select_agree);
            end
        end
    end
`endif

`ifdef MUTANT_45
    // Write-through on a lone write: never while a word is owed (channel_rules) once the
    // channel has been reset. A load of the odd half before that is overwritten before it
    // is read.
    always @(*) begin
        if (started) begin
            assume (!(u_design.odd_owed && u_design.lone_written));
        end
    end

    always @(posedge clk) begin
        if (powered) begin
            registers_agree: assert (rest_agree && unreported_agree && select_agree);
        end
        if (started) begin
            owed_agrees: assert (owed_agree);
        end
    end
`endif

`ifdef MUTANT_41
    // Owed flag set out of reset: it differs only until the first row read or full-row
    // write, and the odd half that it loads differs only until the first row is captured
    always @(posedge clk) begin
        if (powered) begin
            registers_agree: assert (rest_agree && unreported_agree && select_agree);
        end
        if (powered && !started) begin
            nothing_differs_before_reset: assert (owed_agree && capture_agree);
        end
        if (started) begin
            if (!owed_agree) begin
                owed_only_before_row_read: assert (!row_read_seen && !u_design.odd_owed);
            end
        end
    end
`endif

    // Outputs and macro pins. The re-pacer takes rd_data only in the second cycle after a
    // read made out of reset (pacing_reads), so it is compared only there.
    always @(posedge clk) begin
        if (started) begin
            commit_equal: assert (mutant_commit == design_commit);
            overflow_equal: assert (mutant_overflow == design_overflow);
            occupancy_equal: assert (mutant_occupancy == design_occupancy);
            if (read_two_before) begin
                read_data_equal: assert (mutant_data == design_data);
            end
            enable_equal: assert (u_mutant.macro_ce == u_design.macro_ce);
            if (u_design.macro_ce) begin
                write_enable_equal: assert (u_mutant.macro_we == u_design.macro_we);
                address_equal: assert (u_mutant.macro_addr == u_design.macro_addr);
            end
            if (u_design.macro_ce && u_design.macro_we) begin
                write_data_equal: assert (u_mutant.macro_wdata == u_design.macro_wdata);
            end
        end
    end

`ifdef COVERS
    // Cases that each proof must allow, so that it is not empty
    always @(posedge clk) begin
        if (started) begin
            odd_word_compared: cover (read_two_before && u_design.select_high);
`ifdef MUTANT_30
            three_unreported_seen: cover (u_design.unreported == 3'd3);
`endif
`ifdef MUTANT_53
            select_differs: cover (!select_agree);
`endif
`ifdef CAPTURE_MAY_DIFFER
            capture_differs: cover (!capture_agree);
            capture_differs_after_write: cover (!capture_agree && u_design.macro_unread != 10'd0);
`endif
        end
    end
`endif

endmodule
