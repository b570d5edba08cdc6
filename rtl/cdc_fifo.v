// Crossing FIFO from the core clock to a link clock
//
// Entries are written on the core clock into register banks, each behind its own
// clock gate, and read on the link clock through a mux that passes an entry only
// while the synchronized write pointer shows one. Both pointers step through 2*DEPTH
// Gray codes that differ in one bit on every step, the wrap included. We take the
// reflected code of the values centred in the 2^BITS space, whose first and last codes
// differ in the top bit only, and XOR it with its first code so that position 0 is
// all zeros like the synchronizer's reset value.
module cdc_fifo #(
    parameter DEPTH = 7
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,
    input  wire         wr_en,
    input  wire [255:0] wr_data,
    output reg  [3:0]   free,
    output reg          empty,

    input  wire         lnk_clk,
    input  wire         lnk_rst,
    input  wire         rd_advance,
    output wire [3:0]   visible,
    output wire [255:0] rd_data
);

    // Pointer code
    function integer width_for;
        input integer count;
        integer width;
        begin
            width = 1;
            while ((1 << width) < count) begin
                width = width + 1;
            end
            width_for = width;
        end
    endfunction

    localparam integer SPAN = 2 * DEPTH;
    localparam integer BITS = width_for(SPAN);
    localparam integer CENTRE = (1 << (BITS - 1)) - DEPTH;
    localparam [BITS-1:0] OFFSET = CENTRE[BITS-1:0];
    localparam [BITS-1:0] BASE = OFFSET ^ (OFFSET >> 1);
    localparam [BITS:0] SPAN_WIDE = SPAN[BITS:0];
    localparam [BITS:0] DEPTH_WIDE = DEPTH[BITS:0];
    localparam [3:0] DEPTH_FREE = DEPTH[3:0];
    localparam [BITS-1:0] DEPTH_CODE = DEPTH[BITS-1:0];

    function [BITS-1:0] gray_code;
        input [BITS-1:0] position;
        reg [BITS-1:0] value;
        begin
            value = position + OFFSET;
            gray_code = (value ^ (value >> 1)) ^ BASE;
        end
    endfunction

    function [BITS-1:0] code_next;
        input [BITS-1:0] code;
        integer position;
        begin
            code_next = {BITS{1'b0}};
            for (position = 0; position < SPAN - 1; position = position + 1) begin
                if (code == gray_code(position[BITS-1:0])) begin
                    code_next = gray_code(position[BITS-1:0] + 1'b1);
                end
            end
        end
    endfunction

    function [BITS-1:0] gray_to_binary;
        input [BITS-1:0] code;
        integer index;
        begin
            gray_to_binary[BITS-1] = code[BITS-1];
            for (index = BITS - 2; index >= 0; index = index - 1) begin
                gray_to_binary[index] = gray_to_binary[index + 1] ^ code[index];
            end
        end
    endfunction

    // Entries from behind to ahead, modulo 2*DEPTH. The offset of the centred code
    // cancels in the difference, so only the plain Gray decode is needed.
    function [BITS:0] distance;
        input [BITS-1:0] ahead;
        input [BITS-1:0] behind;
        reg [BITS:0] difference;
        begin
            difference = {1'b0, gray_to_binary(ahead ^ BASE)} - {1'b0, gray_to_binary(behind ^ BASE)};
            if (difference[BITS]) begin
                distance = difference + SPAN_WIDE;
            end else begin
                distance = difference;
            end
        end
    endfunction

    // A distance beyond DEPTH only occurs while the other side is being reset.
    function [3:0] free_count;
        input [BITS:0] used;
        input          writing;
        begin
            if (writing) begin
                free_count = (used >= DEPTH_WIDE) ? 4'd0 : DEPTH_FREE - 4'd1 - used[3:0];
            end else begin
                free_count = (used > DEPTH_WIDE) ? 4'd0 : DEPTH_FREE - used[3:0];
            end
        end
    endfunction

    function [DEPTH-1:0] entry_select;
        input [BITS-1:0] code;
        integer index;
        begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                entry_select[index] = (code == gray_code(index[BITS-1:0]))
                                    | (code == gray_code(index[BITS-1:0] + DEPTH_CODE));
            end
        end
    endfunction

    wire [BITS-1:0]    write_code_link;
    wire [BITS-1:0]    read_code_core;
    reg  [BITS-1:0]    write_code;
    reg  [BITS-1:0]    read_code;
    wire [BITS-1:0]    write_code_next;
    wire [BITS:0]      core_used;
    wire [BITS:0]      link_used;
    wire [DEPTH-1:0]   write_select;
    wire [DEPTH-1:0]   read_select;
    wire [256*DEPTH-1:0] storage;

    // Write side
    assign write_code_next = code_next(write_code);
    assign write_select = entry_select(write_code);

    // Free count and empty flag after this edge's write
    assign core_used = distance(write_code, read_code_core);

    always @(posedge clk) begin
        if (rst) begin
            write_code <= {BITS{1'b0}};
            free <= 4'd0;
            empty <= 1'b1;
        end else begin
            if (wr_en) begin
                write_code <= write_code_next;
            end
            free <= free_count(core_used, wr_en);
            empty <= ~wr_en & (write_code == read_code_core);
        end
    end

    sync_2ff #(
        .WIDTH (BITS)
    ) u_read_sync (
        .clk (clk),
        .rst (rst),
        .d   (read_code),
        .q   (read_code_core)
    );

    // Storage
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg [255:0] entry_data;

            clock_gate u_gate (
                .clk     (clk),
                .en      (wr_en & write_select[entry]),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= wr_data;
            end

            assign storage[256*entry +: 256] = entry_data;
        end
    endgenerate

    // Read side
    sync_2ff #(
        .WIDTH (BITS)
    ) u_write_sync (
        .clk (lnk_clk),
        .rst (lnk_rst),
        .d   (write_code),
        .q   (write_code_link)
    );

    assign link_used = distance(write_code_link, read_code);
    assign visible = (link_used > DEPTH_WIDE) ? 4'd0 : link_used[3:0];

    always @(posedge lnk_clk) begin
        if (lnk_rst) begin
            read_code <= {BITS{1'b0}};
        end else if (rd_advance) begin
            read_code <= code_next(read_code);
        end
    end

    // An entry reaches the read mux only while the synchronized write pointer shows it.
    assign read_select = entry_select(read_code) & {DEPTH{visible != 4'd0}};

    reg [255:0] read_mux;
    integer index;
    always @(*) begin
        read_mux = 256'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            read_mux = read_mux | ({256{read_select[index]}} & storage[256*index +: 256]);
        end
    end

    assign rd_data = read_mux;

    // Assertions
    function gray_sequence_ok;
        input integer count;
        integer position;
        integer later;
        integer bit_index;
        integer changed;
        reg [BITS-1:0] step;
        reg [BITS-1:0] following;
        begin
            gray_sequence_ok = (gray_code({BITS{1'b0}}) == {BITS{1'b0}});
            for (position = 0; position < count; position = position + 1) begin
                following = (position == count - 1) ? {BITS{1'b0}} : position[BITS-1:0] + 1'b1;
                step = gray_code(position[BITS-1:0]) ^ gray_code(following);
                changed = 0;
                for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin
                    changed = changed + step[bit_index];
                end
                if (changed != 1) begin
                    gray_sequence_ok = 1'b0;
                end
                for (later = position + 1; later < count; later = later + 1) begin
                    if (gray_code(position[BITS-1:0]) == gray_code(later[BITS-1:0])) begin
                        gray_sequence_ok = 1'b0;
                    end
                end
            end
        end
    endfunction

    function automatic code_valid;
        input [BITS-1:0] code;
        integer position;
        begin
            code_valid = 1'b0;
            for (position = 0; position < SPAN; position = position + 1) begin
                if (code == gray_code(position[BITS-1:0])) begin
                    code_valid = 1'b1;
                end
            end
        end
    endfunction

    localparam GRAY_SEQUENCE_OK = gray_sequence_ok(SPAN);

    gray_sequence_steps_one_bit: assert property (
        @(posedge clk) GRAY_SEQUENCE_OK
    );

    depth_in_range: assert property (
        @(posedge clk) (DEPTH >= 5) && (DEPTH <= 7)
    );

    write_pointer_steps_one_bit: assert property (
        @(posedge clk) disable iff (rst) $onehot0(write_code ^ $past(write_code))
    );

    read_pointer_steps_one_bit: assert property (
        @(posedge lnk_clk) disable iff (lnk_rst) $onehot0(read_code ^ $past(read_code))
    );

    // The link reads at most one entry per link cycle, so the read pointer as seen in
    // the core changes at most one bit per core cycle.
    read_pointer_synchronized_steps_one_bit: assert property (
        @(posedge clk) disable iff (rst || lnk_rst)
            $onehot0(read_code_core ^ $past(read_code_core))
    );

    // The core can write more than one entry per link cycle, so the write pointer seen
    // in the link domain may skip codes. It must still be a code of the sequence and
    // never run more than DEPTH entries ahead of the read pointer.
    write_pointer_synchronized_valid: assert property (
        @(posedge lnk_clk) disable iff (rst || lnk_rst)
            code_valid(write_code_link) && (link_used <= DEPTH_WIDE)
    );

    never_written_when_full: assert property (
        @(posedge clk) disable iff (rst || lnk_rst)
            wr_en |-> (core_used < DEPTH_WIDE)
    );

endmodule
