// Simulation model of the kit's fakeram7_256x256 macro
//
// A write stores the whole row as given and a read returns the row after the
// clock edge. After a write or an idle cycle the output is unknown, so that a
// use of data that was never read shows up in a four-state run. An unknown
// enable, write enable or address on an active cycle spoils the whole array.
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];

    integer row;

    always @(posedge clk) begin
        if ((ce_in === 1'bx) || (ce_in && ((^{we_in, addr_in}) === 1'bx))) begin
            for (row = 0; row < 256; row = row + 1) begin
                mem[row] <= {256{1'bx}};
            end
            rd_out <= {256{1'bx}};
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {256{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
