// Per-stream read pointer, fill and pacing accumulator, and the one-cycle read decision
//
// In every payload slot of a port, each of its streams adds its share to its pacing
// accumulator, and a carry out of bit 21 is a credit. The slot goes to the first stream
// with a credit and a word, is a fill slot when a credited stream has no word, and
// otherwise goes to the re-pacer's spare candidate. A credit that loses the slot to
// another stream is kept for a later one.
module pace_state (
    input  wire         clk,
    input  wire         rst,

    output wire [3:0]   rd_en,
    output wire [35:0]  rd_addr,
    input  wire [3:0]   wr_commit,
    input  wire [3:0]   peak_clear,
    output wire [39:0]  stream_fill,
    output wire [39:0]  stream_peak,

    input  wire [3:0]   load,
    input  wire [3:0]   load_enable,
    input  wire [3:0]   load_port,
    input  wire [87:0]  load_share,
    output wire [3:0]   active_enable,
    output wire [3:0]   active_port,
    output wire [87:0]  stream_share,

    input  wire [1:0]   slot_open,
    input  wire [7:0]   spare,
    output wire [7:0]   taken
);

    wire [3:0] due;
    wire [3:0] has_word;
    wire [3:0] member0;
    wire [3:0] member1;
    wire [3:0] credit_read;

    // Stream choice per port
    wire [3:0] eligible0 = member0 & due & has_word;
    wire [3:0] eligible1 = member1 & due & has_word;
    wire       no_due0 = ~(|(member0 & due));
    wire       no_due1 = ~(|(member1 & due));
    wire [3:0] first0 = eligible0 & ~{eligible0[2:0] | {eligible0[1:0], 1'b0} | {eligible0[0], 2'b00}, 1'b0};
    wire [3:0] first1 = eligible1 & ~{eligible1[2:0] | {eligible1[1:0], 1'b0} | {eligible1[0], 2'b00}, 1'b0};
    wire [3:0] spare_read0 = spare[3:0] & member0 & has_word & {4{no_due0}};
    wire [3:0] spare_read1 = spare[7:4] & member1 & has_word & {4{no_due1}};
    wire [3:0] take0 = {4{slot_open[0]}} & (first0 | spare_read0);
    wire [3:0] take1 = {4{slot_open[1]}} & (first1 | spare_read1);

    assign taken = {take1, take0};
    assign rd_en = take0 | take1;
    assign credit_read = ({4{slot_open[0]}} & first0) | ({4{slot_open[1]}} & first1);

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            reg  [21:0] share_active;
            reg  [21:0] pace_accumulator;
            reg  [1:0]  credits_held;
            reg  [9:0]  fill;
            reg  [9:0]  peak;
            reg  [8:0]  read_pointer;
            reg         read_last;
            reg         enable_active;
            reg         port_active;

            // Accumulator carry
            wire [22:0] pace_sum = {1'b0, pace_accumulator} + {1'b0, share_active};
            wire        carry = pace_sum[22];
            wire        advance = (member0[s] & slot_open[0]) | (member1[s] & slot_open[1]);

            assign member0[s] = enable_active & ~port_active;
            assign member1[s] = enable_active & port_active;
            assign due[s] = carry | (|credits_held);
            // The fill takes a read off one cycle late, so the decision allows for it.
            assign has_word[s] = (|fill[9:1]) | (fill[0] & ~read_last);

            // Active map and share, loaded by the allocator
            always @(posedge clk) begin
                if (rst) begin
                    enable_active <= 1'b0;
                    port_active <= 1'b0;
                    share_active <= 22'd0;
                end else if (load[s]) begin
                    enable_active <= load_enable[s];
                    port_active <= load_port[s];
                    share_active <= load_share[22*s +: 22];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    pace_accumulator <= 22'd0;
                end else if (advance) begin
                    pace_accumulator <= pace_sum[21:0];
                end
            end

            // Held credits: a credit without a word is dropped, one that lost the slot is kept
            wire [1:0] credits_more = (credits_held == 2'd3) ? 2'd3 : credits_held + 2'd1;
            wire [1:0] credits_less = credits_held - 2'd1;

            always @(posedge clk) begin
                if (rst | ~enable_active) begin
                    credits_held <= 2'd0;
                end else if (advance) begin
                    if (~has_word[s]) begin
                        credits_held <= 2'd0;
                    end else if (carry & ~credit_read[s]) begin
                        credits_held <= credits_more;
                    end else if (~carry & credit_read[s]) begin
                        credits_held <= credits_less;
                    end
                end
            end

            // Fill and read pointer
            wire [9:0] fill_up = fill + 10'd1;
            wire [9:0] fill_down = fill - 10'd1;
            wire [8:0] pointer_next = read_pointer + 9'd1;

            always @(posedge clk) begin
                if (rst) begin
                    read_last <= 1'b0;
                    fill <= 10'd0;
                end else begin
                    read_last <= rd_en[s];
                    if (read_last & ~wr_commit[s]) begin
                        fill <= fill_down;
                    end else if (~read_last & wr_commit[s]) begin
                        fill <= fill_up;
                    end
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    read_pointer <= 9'd0;
                end else if (rd_en[s]) begin
                    read_pointer <= pointer_next;
                end
            end

            always @(posedge clk) begin
                if (rst | peak_clear[s]) begin
                    peak <= 10'd0;
                end else if (fill > peak) begin
                    peak <= fill;
                end
            end

            assign rd_addr[9*s +: 9] = read_pointer;
            assign stream_fill[10*s +: 10] = fill;
            assign stream_peak[10*s +: 10] = peak;
            assign stream_share[22*s +: 22] = share_active;
            assign active_enable[s] = enable_active;
            assign active_port[s] = port_active;

            read_only_with_word: assert property (
                @(posedge clk) disable iff (rst !== 1'b0) rd_en[s] |-> has_word[s]
            );
        end
    endgenerate

    // Assertions judge nothing while rst is unknown, which it is in four-state
    // simulation until the reset synchronizer has been clocked.
    stream_never_read_by_both_ports: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) (take0 & take1) == 4'd0
    );

    stream_read_only_by_its_port: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) ((take0 & ~member0) | (take1 & ~member1)) == 4'd0
    );

    one_stream_per_slot: assert property (
        @(posedge clk) disable iff (rst !== 1'b0) $onehot0(take0) && $onehot0(take1)
    );

endmodule
