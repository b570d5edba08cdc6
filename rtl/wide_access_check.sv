// Access rules of the stream buffer on one single-port macro
//
// Bound into every stream channel. The macro serves one access a cycle: the row read of
// an even word first, then the full row in the write stage, then a lone even word. The
// stage holds one row, so a row that waits must be written in the next cycle, and no odd
// word may be taken while the stage is still occupied after this cycle's access. Word
// counts follow every word from its acceptance through its write and its report to the
// read, so that no word is read before it is reported as written. The same counts give
// the full count, the owed odd word and the loads of the read capture.
module wide_access_check (
    input wire         clk,
    input wire         rst,
    input wire         test_en,
    input wire         accept,
    input wire         take_even,
    input wire         take_odd,
    input wire         rd_en,
    input wire [8:0]   rd_addr,
    input wire         row_read,
    input wire         stage_waiting,
    input wire         stage_written,
    input wire         lone_written,
    input wire         macro_ce,
    input wire         macro_we,
    input wire [1:0]   written,
    input wire [2:0]   unreported,
    input wire         wr_commit,
    input wire         odd_owed,
    input wire [127:0] wr_data,
    input wire [127:0] rd_data,
    input wire [9:0]   occupancy,
    input wire         capture_low_clk,
    input wire         capture_high_clk
);

    // One access a cycle, and the right one
    wire write_access = stage_written | lone_written;
    wire stage_kept = stage_waiting & ~stage_written;

    // Word counts since the last reset
    int unsigned taken;
    int unsigned taken_even;
    int unsigned words_written;
    int unsigned reported;
    int unsigned read;
    int unsigned read_before;
    logic        kept_last;

    always @(posedge clk) begin
        if (rst !== 1'b0) begin
            taken <= 0;
            taken_even <= 0;
            words_written <= 0;
            reported <= 0;
            read <= 0;
            read_before <= 0;
            kept_last <= 1'b0;
        end else begin
            taken <= taken + (accept === 1'b1);
            taken_even <= taken_even + (take_even === 1'b1);
            words_written <= words_written + written;
            reported <= reported + (wr_commit === 1'b1);
            read <= read + (rd_en === 1'b1);
            read_before <= read;
            kept_last <= (stage_kept === 1'b1);
        end
    end

    // Rules of the macro port
    row_read_is_even_read: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) row_read == (rd_en & ~rd_addr[0])
    ) else $error("wide access check: %m row read %b for rd_en %b rd_addr %h", row_read, rd_en, rd_addr);

    row_read_gets_macro: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) row_read |-> (macro_ce & ~macro_we)
    ) else $error("wide access check: %m row read without a read access (ce %b we %b)", macro_ce, macro_we);

    odd_read_leaves_macro: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) (rd_en & rd_addr[0]) |-> ~(macro_ce & ~macro_we)
    ) else $error("wide access check: %m read of an odd word enabled the macro for a read");

    no_read_with_write: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) ~(row_read & write_access)
    ) else $error("wide access check: %m read and write in one cycle (stage %b lone %b)", stage_written, lone_written);

    one_write_a_cycle: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) ~(stage_written & lone_written)
    ) else $error("wide access check: %m full-row and lone-word write in one cycle");

    write_gets_macro: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) write_access |-> (macro_ce & macro_we)
    ) else $error("wide access check: %m write without a write access (ce %b we %b)", macro_ce, macro_we);

    access_has_a_cause: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) macro_ce |-> (row_read | write_access)
    ) else $error("wide access check: %m macro enabled with no read or write due");

    stage_written_only_when_waiting: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) stage_written |-> stage_waiting
    ) else $error("wide access check: %m full-row write with no row in the stage");

    // Depth of the write stage
    row_waits_one_cycle: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) kept_last |-> stage_written
    ) else $error("wide access check: %m full row waited a second cycle (stage_waiting %b, row_read %b)",
                  stage_waiting, row_read);

    stage_not_overrun: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) take_odd |-> ~stage_kept
    ) else $error("wide access check: %m odd word taken while the stage still waits");

    take_is_accept: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) (take_even ^ take_odd) == accept && ~(take_even & take_odd)
    ) else $error("wide access check: %m take_even %b take_odd %b for accept %b", take_even, take_odd, accept);

    takes_alternate: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) accept |-> (take_even == (taken == 2 * taken_even))
    ) else $error("wide access check: %m word %0d taken in the wrong half", taken);

    // Reports and the reader
    unreported_within_three: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) unreported <= 3'd3
    ) else $error("wide access check: %m %0d words written and not reported", unreported);

    unreported_matches_count: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) int'(unreported) == int'(words_written - reported)
    ) else $error("wide access check: %m unreported %0d, counted %0d written and %0d reported", unreported,
                  words_written, reported);

    report_one_a_cycle_after_write: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) wr_commit |-> (reported < words_written)
    ) else $error("wide access check: %m word reported before its write");

    written_only_when_taken: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) words_written + written <= taken
    ) else $error("wide access check: %m %0d words written of %0d taken", words_written + written, taken);

    written_only_by_a_write: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) (written != 2'd0) == write_access
    ) else $error("wide access check: %m %0d words counted written, full-row %b lone %b", written, stage_written,
                  lone_written);

    read_only_when_reported: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) rd_en |-> (read < reported)
    ) else $error("wide access check: %m word %0d read with %0d reported as written", read, reported);

    // The fill trails the words held by at most six words
    fill_within_six_words: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) taken - reported <= 6
    ) else $error("wide access check: %m %0d words taken and %0d reported", taken, reported);

    // Full count as in release 1.5: every word taken, and a read leaves it one cycle
    // late, so that a word offered just after a read of a full buffer is still refused
    full_count_of_words_held: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) int'(occupancy) == int'(taken - read_before)
    ) else $error("wide access check: %m occupancy %0d with %0d words taken and %0d read before the last cycle",
                  occupancy, taken, read_before);

    // An odd word is owed to the capture exactly when its row was read before it was written
    logic partner_missing;

    always @(posedge clk) begin
        partner_missing <= (words_written < read + 2);
    end

    owed_when_partner_missing: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) row_read |=> (odd_owed == partner_missing)
    ) else $error("wide access check: %m odd_owed %b after the read of word %0d with %0d words written", odd_owed,
                  read - 1, words_written);

    // The flag stays set from that read to the next full-row write, and is clear otherwise
    logic owed;

    always @(posedge clk) begin
        if (rst !== 1'b0) begin
            owed <= 1'b0;
        end else if (row_read === 1'b1) begin
            owed <= (words_written < read + 2);
        end else if (stage_written === 1'b1) begin
            owed <= 1'b0;
        end
    end

    owed_until_row_written: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) odd_owed == owed
    ) else $error("wide access check: %m odd_owed %b, expected %b", odd_owed, owed);

    // Capture gates: the even half is clocked exactly after a row read, the odd half at
    // least after a row read and on the write-through. An extra edge of the odd half is
    // left to the read window, which turns a retake from an idle macro into an unknown
    // word. Edges are counted apart and compared in the low phase, as in the SRAM clock
    // check, since gated and free edges fall in one time step.
    int   low_edges = 0;
    int   low_seen = 0;
    int   high_edges = 0;
    int   high_seen = 0;
    logic row_read_before = 1'b0;
    logic low_open = 1'b0;
    logic high_open = 1'b0;
    logic reset_seen = 1'b0;
    logic armed = 1'b0;

    always @(posedge capture_low_clk) low_edges <= low_edges + 1;
    always @(posedge capture_high_clk) high_edges <= high_edges + 1;

    always @(posedge clk) begin
        row_read_before <= (row_read === 1'b1) && (rst === 1'b0);
        low_open <= row_read_before || (test_en === 1'b1);
        high_open <= row_read_before || (owed === 1'b1 && stage_written === 1'b1 && rst === 1'b0) || (test_en === 1'b1);
        reset_seen <= reset_seen || (rst === 1'b1);
        armed <= reset_seen && (rst === 1'b0);
    end

    always @(negedge clk) begin
        if (armed) begin
            assert (low_edges - low_seen == (low_open ? 1 : 0))
                else $error("wide access check: %m capture's even half got %0d edges, row read %b", low_edges - low_seen,
                            low_open);
            if (high_open) begin
                assert (high_edges - high_seen == 1)
                    else $error("wide access check: %m capture's odd half got %0d edges for its load", high_edges - high_seen);
            end
        end
        low_seen <= low_edges;
        high_seen <= high_edges;
    end

    // Every word read out is the word taken: a scoreboard of the last 1,024 words
    logic [127:0] words [0:1023];
    logic         expect_valid [1:2];
    int unsigned  expect_index [1:2];

    always @(posedge clk) begin
        if (rst !== 1'b0) begin
            expect_valid[1] <= 1'b0;
            expect_valid[2] <= 1'b0;
        end else begin
            if (expect_valid[2]) begin
                assert (rd_data === words[expect_index[2] % 1024])
                    else $error("wide access check: %m word %0d read as %h, taken as %h", expect_index[2], rd_data,
                                words[expect_index[2] % 1024]);
            end
            if (accept === 1'b1) begin
                words[taken % 1024] <= wr_data;
            end
            expect_valid[1] <= (rd_en === 1'b1);
            expect_index[1] <= read;
            expect_valid[2] <= expect_valid[1];
            expect_index[2] <= expect_index[1];
        end
    end

endmodule

bind stream_channel wide_access_check u_wide_access_check (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .accept           (accept),
    .take_even        (take_even),
    .take_odd         (take_odd),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .row_read         (row_read),
    .stage_waiting    (stage_waiting),
    .stage_written    (stage_written),
    .lone_written     (lone_written),
    .macro_ce         (macro_ce),
    .macro_we         (macro_we),
    .written          (written),
    .unreported       (unreported),
    .wr_commit        (wr_commit),
    .odd_owed         (odd_owed),
    .wr_data          (wr_data),
    .rd_data          (rd_data),
    .occupancy        (occupancy),
    .capture_low_clk  (capture_low_clk),
    .capture_high_clk (capture_high_clk)
);
