// Stream buffer of one stream: two banks of 256 words, even and odd
//
// Word k of the stream is written to bank k mod 2 at row (k / 2) mod 256. Each
// bank has a one-word write stage that drains in every cycle in which the bank
// is not read, so a read always wins and a stream written every cycle is never
// refused for a conflict. The late read address passes only the bank select and
// one 2:1 mux to the SRAM pins. Both banks' outputs are captured and the bank
// that was read is selected behind the capture registers.
module stream_channel (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,
    input  wire         wr_valid,
    input  wire [127:0] wr_data,
    input  wire         rd_en,
    input  wire [8:0]   rd_addr,
    output wire [127:0] rd_data,
    output wire         wr_commit,
    output reg          overflow,
    output reg  [9:0]   occupancy
);

    // Write admission
    wire       full = occupancy[9];
    wire       accept = wr_valid & ~full;
    reg  [8:0] write_pointer;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 9'd0;
        end else if (accept) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            overflow <= 1'b0;
        end else begin
            overflow <= wr_valid & full;
        end
    end

    // Bank requests
    wire read_even = rd_en & ~rd_addr[0];
    wire read_odd = rd_en & rd_addr[0];
    wire load_even = accept & ~write_pointer[0];
    wire load_odd = accept & write_pointer[0];

    // Last cycle's read
    reg read_issued;
    reg read_bank;

    always @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= rd_en;
        end
    end

    always @(posedge clk) begin
        read_bank <= rd_addr[0];
    end

    wire read_even_last = read_issued & ~read_bank;
    wire read_odd_last = read_issued & read_bank;

    // Write stages
    // A stage holds a word that was loaded at the last edge or that a read kept
    // from its bank in the last cycle. The outcome of the read is taken from
    // registers one cycle later, which keeps rd_en off all but the SRAM pins.
    // A stage is never loaded while a read holds its word, because reads of
    // one stream alternate banks.
    reg          loaded_even;
    reg          staged_even_last;
    reg  [7:0]   stage_even_row;
    reg  [127:0] stage_even_data;
    reg          loaded_odd;
    reg          staged_odd_last;
    reg  [7:0]   stage_odd_row;
    reg  [127:0] stage_odd_data;

    wire stage_even_valid = loaded_even | (staged_even_last & read_even_last);
    wire stage_odd_valid = loaded_odd | (staged_odd_last & read_odd_last);
    wire wrote_even_last = staged_even_last & ~read_even_last;
    wire wrote_odd_last = staged_odd_last & ~read_odd_last;

    always @(posedge clk) begin
        if (rst) begin
            loaded_even <= 1'b0;
            loaded_odd <= 1'b0;
            staged_even_last <= 1'b0;
            staged_odd_last <= 1'b0;
        end else begin
            loaded_even <= load_even;
            loaded_odd <= load_odd;
            staged_even_last <= stage_even_valid;
            staged_odd_last <= stage_odd_valid;
        end
    end

    always @(posedge clk) begin
        if (load_even) begin
            stage_even_row <= write_pointer[8:1];
            stage_even_data <= wr_data;
        end
    end

    always @(posedge clk) begin
        if (load_odd) begin
            stage_odd_row <= write_pointer[8:1];
            stage_odd_data <= wr_data;
        end
    end

    // SRAM pins
    wire         even_ce = read_even | stage_even_valid;
    wire         even_we = stage_even_valid & ~read_even;
    wire [7:0]   even_addr = read_even ? rd_addr[8:1] : stage_even_row;
    wire [127:0] even_rdata;
    wire         odd_ce = read_odd | stage_odd_valid;
    wire         odd_we = stage_odd_valid & ~read_odd;
    wire [7:0]   odd_addr = read_odd ? rd_addr[8:1] : stage_odd_row;
    wire [127:0] odd_rdata;

    sram_256x128 u_bank_even (
        .clk   (clk),
        .ce    (even_ce),
        .we    (even_we),
        .addr  (even_addr),
        .wdata (stage_even_data),
        .rdata (even_rdata)
    );

    sram_256x128 u_bank_odd (
        .clk   (clk),
        .ce    (odd_ce),
        .we    (odd_we),
        .addr  (odd_addr),
        .wdata (stage_odd_data),
        .rdata (odd_rdata)
    );

    // Occupancy, staged words included
    // A read leaves the count one cycle late, so a word that arrives just
    // after a read of a full buffer is still dropped.
    wire [9:0] occupancy_kept = occupancy + {9'd0, accept};
    wire [9:0] occupancy_read = occupancy_kept - 10'd1;

    always @(posedge clk) begin
        if (rst) begin
            occupancy <= 10'd0;
        end else if (read_issued) begin
            occupancy <= occupancy_read;
        end else begin
            occupancy <= occupancy_kept;
        end
    end

    // Commit report
    // Both banks can write in one cycle after a read held one stage. We report
    // one word a cycle, in the cycle after its write, and carry the second to
    // the next cycle, so the reader's fill only lags the SRAM. At most one
    // report is ever owed.
    reg commit_owed;

    always @(posedge clk) begin
        if (rst) begin
            commit_owed <= 1'b0;
        end else begin
            commit_owed <= (commit_owed & (wrote_even_last | wrote_odd_last)) | (wrote_even_last & wrote_odd_last);
        end
    end

    assign wr_commit = commit_owed | wrote_even_last | wrote_odd_last;

    // Read capture
    reg select_odd;

    always @(posedge clk) begin
        if (rst) begin
            select_odd <= 1'b0;
        end else if (read_issued) begin
            select_odd <= read_bank;
        end
    end

    wire capture_even_clk;
    wire capture_odd_clk;
    reg  [127:0] capture_even;
    reg  [127:0] capture_odd;

    clock_gate u_capture_even_gate (
        .clk     (clk),
        .en      (read_even_last),
        .test_en (test_en),
        .gclk    (capture_even_clk)
    );

    clock_gate u_capture_odd_gate (
        .clk     (clk),
        .en      (read_odd_last),
        .test_en (test_en),
        .gclk    (capture_odd_clk)
    );

    always @(posedge capture_even_clk) begin
        capture_even <= even_rdata;
    end

    always @(posedge capture_odd_clk) begin
        capture_odd <= odd_rdata;
    end

    assign rd_data = select_odd ? capture_odd : capture_even;

endmodule
