// Rules of the stream channel that the mutant proofs rest on, on the design alone
module channel_rules (
    input wire         reset_next,
    input wire         valid_next,
    input wire [127:0] data_next,
    input wire         read_next
);

    wire clk;

    formal_clock_source u_clock (
        .clk (clk)
    );

    // Inputs and reader as in channel_equivalence, with a core reset in the first cycle
    reg         rst = 1'b1;
    reg         wr_valid;
    reg [127:0] wr_data;
    reg         rd_en;

    always @(posedge clk) begin
        rst <= reset_next;
        wr_valid <= valid_next;
        wr_data <= data_next;
        rd_en <= read_next;
    end

    wire       commit;
    wire [8:0] read_pointer;
    wire       has_word;
    wire       read_two_before;

    stream_reader u_reader (
        .clk             (clk),
        .rst             (rst),
        .rd_en           (rd_en),
        .wr_commit       (commit),
        .read_pointer    (read_pointer),
        .has_word        (has_word),
        .read_two_before (read_two_before)
    );

    always @(*) begin
        assume (!rd_en || has_word);
    end

    stream_channel u_design (
        .clk       (clk),
        .rst       (rst),
        .test_en   (1'b0),
        .wr_valid  (wr_valid),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_addr   (read_pointer),
        .rd_data   (),
        .wr_commit (commit),
        .overflow  (),
        .occupancy ()
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

`ifdef OWED_INVARIANTS
    // The count of words written and not reported stays within three (task unreported)
    always @(*) begin
        if (started) begin
            assume (u_design.unreported <= 3'd3);
        end
    end

    // Words taken, written, reported and read since the core reset, modulo 1,024, and how
    // the channel's registers follow them. They make the owed-word rule one cycle deep.
    reg [9:0] taken_count;
    reg [9:0] written_count;
    reg [9:0] reported_count;
    reg [9:0] read_count;

    always @(posedge clk) begin
        if (rst) begin
            taken_count <= 10'd0;
            written_count <= 10'd0;
            reported_count <= 10'd0;
            read_count <= 10'd0;
        end else begin
            taken_count <= taken_count + {9'd0, u_design.accept};
            written_count <= written_count + {8'd0, u_design.written};
            reported_count <= reported_count + {9'd0, commit};
            read_count <= read_count + {9'd0, rd_en};
        end
    end

    wire [9:0] unwritten = {9'd0, u_design.held_unwritten}
                         + (u_design.stage_waiting ? (u_design.stage_pair ? 10'd2 : 10'd1) : 10'd0);

    always @(posedge clk) begin
        if (started) begin
            unwritten_words: assert (taken_count - written_count == unwritten);
            unreported_words: assert (written_count - reported_count == {7'd0, u_design.unreported});
            write_pointer_counts: assert (u_design.write_pointer == taken_count[8:0]);
            read_pointer_counts: assert (read_pointer == read_count[8:0]);
            read_issued_is_read_last: assert (u_design.read_issued == u_reader.read_last);
            fill_counts: assert (u_reader.fill == reported_count - read_count + {9'd0, u_reader.read_last});
            macro_counts: assert (u_design.macro_unread == written_count - read_count + {9'd0, u_design.read_issued});
            occupancy_counts: assert (u_design.occupancy == taken_count - read_count + {9'd0, u_design.read_issued});
            fill_in_range: assert (u_reader.fill >= {9'd0, u_reader.read_last} && u_reader.fill <= u_design.occupancy);
            occupancy_in_range: assert (u_design.occupancy <= 10'd512);
            held_word_is_even: assert (!u_design.held_unwritten || u_design.write_pointer[0]);
            if (u_design.odd_owed) begin
                owed_word_is_next: assert (written_count == read_count && read_count[0]);
            end
        end
    end
`endif

    always @(posedge clk) begin
        if (started) begin
`ifdef UNREPORTED_WITHIN_THREE
            unreported_within_three: assert (u_design.unreported <= 3'd3);
`endif
`ifdef NO_LONE_WRITE_WHILE_OWED
            no_lone_write_while_owed: assert (!(u_design.odd_owed && u_design.lone_written));
`endif
        end
    end

`ifdef COVERS
    // Cases that the rules must allow, so that the proofs are not empty
    always @(posedge clk) begin
        if (started) begin
            lone_write_seen: cover (u_design.lone_written);
            write_through_seen: cover (u_design.write_through);
            three_unreported_seen: cover (u_design.unreported == 3'd3);
            odd_word_read_out: cover (read_two_before && u_design.select_high);
        end
    end
`endif

endmodule
