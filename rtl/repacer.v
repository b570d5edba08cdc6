// Re-pacer of one port: slot counter, packet headers, close, and the pipeline to the crossing FIFO
//
// A packet is a header entry and 62 payload slots, whose streams pace_state chooses.
// The first slot of an entry is issued only while a FIFO entry is free for it beyond
// those already in flight, and the second slot always follows in the next cycle. While
// hold is high we fill the open packet, write a closing header and one fill entry, and
// report the close once they are in the FIFO; when hold falls we start again with a
// header that describes no packet.
module repacer (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,
    input  wire         port_rst,

    input  wire         hold,
    output reg          close_done,
    output wire         running,

    input  wire [3:0]   fifo_free,
    output reg          ent_valid,
    output wire [255:0] ent_data,

    output wire         slot_open,
    input  wire [3:0]   taken,
    output reg  [3:0]   spare,
    input  wire [39:0]  stream_fill,
    input  wire [3:0]   member,
    input  wire [9:0]   target_fill,

    output wire         boundary,
    input  wire         change,
    output wire [3:0]   inflight,

    input  wire [511:0] rd_data,

    output reg  [31:0]  packets,
    output reg  [31:0]  drops,
    input  wire         drops_clear
);

    localparam [2:0] PHASE_HELD = 3'd0;
    localparam [2:0] PHASE_RUN = 3'd1;
    localparam [2:0] PHASE_CLOSE = 3'd2;
    localparam [2:0] PHASE_CLOSE_HEADER = 3'd3;
    localparam [2:0] PHASE_CLOSE_FILL = 3'd4;
    localparam [2:0] PHASE_CLOSED = 3'd5;

    reg  [2:0] phase;
    reg  [5:0] slot_index;
    reg  [3:0] entries_in_flight;

    // Slot decision
    wire first_slot = ~slot_index[0];
    wire header_slot = slot_index[5:1] == 5'd0;
    wire last_slot = slot_index == 6'd63;
    wire credit_ok = entries_in_flight < fifo_free;
    wire resume = (phase == PHASE_HELD) & ~hold;
    wire issuing_phase = (phase == PHASE_RUN) | (phase == PHASE_CLOSE) | (phase == PHASE_CLOSE_HEADER) | (phase == PHASE_CLOSE_FILL) | resume;
    wire issue = ~port_rst & issuing_phase & (~first_slot | credit_ok);

    wire run_open = (phase == PHASE_RUN) & ~hold;
    wire slot_is_header = resume | (((phase == PHASE_RUN) | (phase == PHASE_CLOSE)) & header_slot) | (phase == PHASE_CLOSE_HEADER);
    wire slot_is_payload = ((phase == PHASE_RUN) | (phase == PHASE_CLOSE)) & ~header_slot;
    wire closing_now = ((phase == PHASE_RUN) & hold & (slot_index == 6'd0)) | (phase == PHASE_CLOSE_HEADER);

    assign slot_open = issue & run_open & ~header_slot;
    assign boundary = issue & (slot_index == 6'd0) & (resume | run_open);
    assign running = phase == PHASE_RUN;

    reg [2:0] phase_next;

    always @(*) begin
        phase_next = phase;
        case (phase)
            PHASE_HELD: begin
                if (resume) begin
                    phase_next = PHASE_RUN;
                end
            end
            PHASE_RUN: begin
                if (hold & (slot_index == 6'd0)) begin
                    phase_next = PHASE_CLOSE_HEADER;
                end else if (hold & last_slot) begin
                    phase_next = PHASE_CLOSE_HEADER;
                end else if (hold) begin
                    phase_next = PHASE_CLOSE;
                end
            end
            PHASE_CLOSE: begin
                if (last_slot) begin
                    phase_next = PHASE_CLOSE_HEADER;
                end
            end
            PHASE_CLOSE_HEADER: begin
                if (slot_index == 6'd1) begin
                    phase_next = PHASE_CLOSE_FILL;
                end
            end
            PHASE_CLOSE_FILL: begin
                if (slot_index == 6'd3) begin
                    phase_next = PHASE_CLOSED;
                end
            end
            default: begin
                phase_next = phase;
            end
        endcase
    end

    // The closed phase waits until the closing fill entry is in the FIFO.
    always @(posedge clk) begin
        if (rst | port_rst) begin
            phase <= PHASE_HELD;
            slot_index <= 6'd0;
            close_done <= 1'b0;
        end else begin
            close_done <= 1'b0;
            if (phase == PHASE_CLOSED) begin
                if (entries_in_flight == 4'd0) begin
                    phase <= PHASE_HELD;
                    slot_index <= 6'd0;
                    close_done <= 1'b1;
                end
            end else if (issue) begin
                phase <= phase_next;
                slot_index <= slot_index + 6'd1;
            end
        end
    end

    // Credits, one per entry from its first slot until it is written
    always @(posedge clk) begin
        if (rst | port_rst) begin
            entries_in_flight <= 4'd0;
        end else if ((issue & first_slot) & ~ent_valid) begin
            entries_in_flight <= entries_in_flight + 4'd1;
        end else if (~(issue & first_slot) & ent_valid) begin
            entries_in_flight <= entries_in_flight - 4'd1;
        end
    end

    // Header fields, taken when the first header slot is decided
    reg        header_empty;
    reg        header_closing;
    reg        header_change;
    reg [15:0] header_number;

    always @(posedge clk) begin
        if (rst) begin
            header_empty <= 1'b0;
            header_closing <= 1'b0;
            header_change <= 1'b0;
            header_number <= 16'd0;
        end else if (issue & slot_is_header & first_slot) begin
            header_empty <= resume;
            header_closing <= closing_now;
            header_change <= change & ~closing_now;
            header_number <= packets[15:0];
        end
    end

    // Pipeline: cycle 1 at the SRAM, cycle 2 at the stream select
    reg        access_valid;
    reg        access_odd;
    reg        access_header;
    reg        access_record;
    reg  [3:0] access_stream;
    reg        select_valid;
    reg        select_odd;
    reg        select_header;
    reg        select_record;
    reg  [3:0] select_stream;

    always @(posedge clk) begin
        if (rst | port_rst) begin
            access_valid <= 1'b0;
            select_valid <= 1'b0;
        end else begin
            access_valid <= issue;
            select_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        access_odd <= slot_index[0];
        access_header <= slot_is_header;
        access_record <= slot_is_payload;
        access_stream <= slot_open ? taken : 4'd0;
        select_odd <= access_odd;
        select_header <= access_header;
        select_record <= access_record;
        select_stream <= access_valid ? access_stream : 4'd0;
    end

    // Owner record of the payload slots since the last header
    reg  [185:0] owner_record;
    wire [2:0]   owner_code = select_stream[0] ? 3'd0 :
                              select_stream[1] ? 3'd1 :
                              select_stream[2] ? 3'd2 :
                              select_stream[3] ? 3'd3 : 3'd4;

    always @(posedge clk) begin
        if (select_valid & select_record) begin
            owner_record <= {owner_code, owner_record[185:3]};
        end
    end

    wire [185:0] owners = header_empty ? {62{3'd4}} : owner_record;
    wire [255:0] header = {8'hA5, 44'd0, header_closing, header_change, header_number, owners};

    // Stream select
    wire [127:0] stream_word = ({128{select_stream[0]}} & rd_data[127:0])
                             | ({128{select_stream[1]}} & rd_data[255:128])
                             | ({128{select_stream[2]}} & rd_data[383:256])
                             | ({128{select_stream[3]}} & rd_data[511:384]);
    wire [127:0] header_half = select_odd ? header[255:128] : header[127:0];
    wire [127:0] slot_word = select_header ? header_half : stream_word;

    // Pack registers: the two slots of an entry, written to the FIFO as one
    wire       capture_first = select_valid & ~select_odd;
    wire       capture_second = select_valid & select_odd;
    wire       first_clk;
    wire       second_clk;
    reg  [127:0] first_word;
    reg  [127:0] second_word;

    clock_gate u_first_gate (
        .clk     (clk),
        .en      (capture_first),
        .test_en (test_en),
        .gclk    (first_clk)
    );

    clock_gate u_second_gate (
        .clk     (clk),
        .en      (capture_second),
        .test_en (test_en),
        .gclk    (second_clk)
    );

    always @(posedge first_clk) begin
        first_word <= slot_word;
    end

    always @(posedge second_clk) begin
        second_word <= slot_word;
    end

    assign ent_data = {second_word, first_word};

    reg        entry_header;
    reg  [3:0] first_streams;
    reg  [3:0] entry_streams;

    always @(posedge clk) begin
        if (rst | port_rst) begin
            ent_valid <= 1'b0;
            entry_header <= 1'b0;
            first_streams <= 4'd0;
            entry_streams <= 4'd0;
        end else begin
            ent_valid <= capture_second;
            entry_header <= capture_second & select_header;
            if (capture_first) begin
                first_streams <= select_stream;
            end else if (capture_second) begin
                first_streams <= 4'd0;
            end
            entry_streams <= capture_second ? (first_streams | select_stream) : 4'd0;
        end
    end

    // Streams with a word between decision and FIFO write
    assign inflight = (access_valid ? access_stream : 4'd0) | select_stream | first_streams | entry_streams;

    // Packets opened, counted as their header is written
    reg packet_written;

    always @(posedge clk) begin
        if (rst) begin
            packet_written <= 1'b0;
            packets <= 32'd0;
        end else begin
            packet_written <= ent_valid & entry_header & ~header_closing;
            if (packet_written) begin
                packets <= packets + 32'd1;
            end
        end
    end

    // Words that no written header describes are lost at a port reset. Words since
    // the last header decided are counted, and so are those before it while that
    // header has not yet been written.
    reg  [6:0] words_open;
    reg  [6:0] words_described;
    wire [7:0] words_lost = {1'b0, words_open} + {1'b0, words_described};

    always @(posedge clk) begin
        if (rst | port_rst) begin
            words_open <= 7'd0;
            words_described <= 7'd0;
        end else if (issue & slot_is_header & first_slot) begin
            words_open <= 7'd0;
            words_described <= words_open;
        end else begin
            if (slot_open & (|taken)) begin
                words_open <= words_open + 7'd1;
            end
            if (ent_valid & entry_header) begin
                words_described <= 7'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drops <= 32'd0;
        end else if (drops_clear) begin
            drops <= port_rst ? {24'd0, words_lost} : 32'd0;
        end else if (port_rst) begin
            drops <= drops + {24'd0, words_lost};
        end
    end

    // Spare candidate: largest fill above the target, in three register stages
    reg  [3:0] above;
    reg  [9:0] level [0:3];
    reg        pair_valid [0:1];
    reg        pair_pick [0:1];
    reg  [9:0] pair_level [0:1];

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            above[i] <= member[i] & (stream_fill[10*i +: 10] > target_fill);
            level[i] <= stream_fill[10*i +: 10];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            pair_valid[i] <= above[2*i] | above[2*i+1];
            pair_pick[i] <= above[2*i+1] & (~above[2*i] | (level[2*i+1] > level[2*i]));
            pair_level[i] <= (above[2*i+1] & (~above[2*i] | (level[2*i+1] > level[2*i]))) ? level[2*i+1] : level[2*i];
        end
    end

    wire upper_wins = pair_valid[1] & (~pair_valid[0] | (pair_level[1] > pair_level[0]));

    always @(posedge clk) begin
        if (rst) begin
            spare <= 4'd0;
        end else begin
            spare[0] <= pair_valid[0] & ~upper_wins & ~pair_pick[0];
            spare[1] <= pair_valid[0] & ~upper_wins & pair_pick[0];
            spare[2] <= upper_wins & ~pair_pick[1];
            spare[3] <= upper_wins & pair_pick[1];
        end
    end

    // Assertions judge nothing while rst is unknown, which it is in four-state
    // simulation until the reset synchronizer has been clocked.
    crossing_fifo_never_overflows: assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (port_rst !== 1'b0)) ent_valid |-> (fifo_free != 4'd0)
    );

    credits_within_free_entries: assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (port_rst !== 1'b0)) (issue & first_slot) |-> (entries_in_flight < fifo_free)
    );

    no_stream_word_while_held: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) (slot_open & (|taken)) |-> (phase == PHASE_RUN) && !hold
    );

endmodule
