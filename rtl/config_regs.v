// Configuration and status registers with the read response queue
//
// Register writes from ingress update local registers or become one-cycle
// requests with held values for the decision units. A read selects within its
// address region in one cycle and is merged into a four-entry response queue in
// the next, whose head register drives the response pins. Counters clear on any
// write to them, and an event in the cycle of the clearing write still counts.
module config_regs (
    input  wire         clk,
    input  wire         rst,

    // Configuration words from ingress
    input  wire         cfg_write,
    input  wire         cfg_read,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_data,
    input  wire         bad_config,
    input  wire         tag_drop,
    output wire [2:0]   read_pending,

    // Stream channel events
    input  wire [3:0]   overflow,

    // Response channel
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [31:0]  rsp_data,

    // Requests and settings to the decision units
    output reg  [3:0]   st_cfg_req,
    output wire [127:0] st_cfg_value,
    output reg  [1:0]   port_ctrl_req,
    output wire [63:0]  port_ctrl_value,
    output reg  [1:0]   sink_status_req,
    output wire [63:0]  sink_status_value,
    output wire [15:0]  cds_blocks,
    output reg  [9:0]   target_fill,
    output reg  [3:0]   peak_clear,
    output reg  [1:0]   port_drops_clear,
    output reg  [1:0]   fallbacks_clear,

    // Status from the decision units
    input  wire [39:0]  stream_fill,
    input  wire [39:0]  stream_peak,
    input  wire [15:0]  stream_status,
    input  wire [87:0]  stream_share,
    input  wire [63:0]  port_status,
    input  wire [101:0] port_presets,
    input  wire [63:0]  port_drops,
    input  wire [31:0]  fallbacks,
    input  wire [63:0]  packets
);

    localparam [31:0] BLOCK_ID = 32'h4D4C5443;
    localparam [9:0]  TARGET_FILL_RESET = 10'd16;
    localparam [7:0]  CDS_BLOCKS_RESET = 8'd20;

    localparam [3:0] FIELD_CONFIG = 4'd4;
    localparam [3:0] FIELD_STATUS = 4'd5;
    localparam [3:0] FIELD_OVERFLOW = 4'd6;
    localparam [3:0] FIELD_PEAK = 4'd7;
    localparam [3:0] FIELD_SHARE = 4'd8;

    localparam [4:0] PORT_CTRL = 5'd0;
    localparam [4:0] PORT_SINK_STATUS = 5'd1;
    localparam [4:0] PORT_STATUS = 5'd2;
    localparam [4:0] PORT_CDS_BLOCKS = 5'd3;
    localparam [4:0] PORT_DROPS = 5'd4;
    localparam [4:0] PORT_FALLBACKS = 5'd5;
    localparam [4:0] PORT_PRESETS_R0 = 5'd6;
    localparam [4:0] PORT_PRESETS_R1 = 5'd7;
    localparam [4:0] PORT_PRESETS_R2 = 5'd8;
    localparam [4:0] PORT_PACKETS = 5'd9;

    // Address regions
    wire       global_region = cfg_addr[11:3] == 9'd0;
    wire       stream_region = (cfg_addr[11:6] == 6'd0) & (cfg_addr[5:2] >= 4'd4) & (cfg_addr[5:2] <= 4'd8);
    wire       port_region = cfg_addr[11:6] == 6'd1;
    wire [3:0] stream_field = cfg_addr[5:2];
    wire [1:0] stream_index = cfg_addr[1:0];
    wire       port_index = cfg_addr[5];
    wire [4:0] port_offset = cfg_addr[4:0];

    // Global registers
    wire clear_tag_drop = cfg_write & global_region & (cfg_addr[2:0] == 3'd2);
    wire clear_bad_config = cfg_write & global_region & (cfg_addr[2:0] == 3'd3);
    wire write_target_fill = cfg_write & global_region & (cfg_addr[2:0] == 3'd4);

    reg [31:0] tag_drop_count;
    reg [31:0] bad_config_count;

    always @(posedge clk) begin
        if (rst) begin
            tag_drop_count <= 32'd0;
        end else begin
            tag_drop_count <= clear_tag_drop ? {31'd0, tag_drop} : tag_drop_count + {31'd0, tag_drop};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bad_config_count <= 32'd0;
        end else begin
            bad_config_count <= clear_bad_config ? {31'd0, bad_config} : bad_config_count + {31'd0, bad_config};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            target_fill <= TARGET_FILL_RESET;
        end else if (write_target_fill) begin
            target_fill <= cfg_data[9:0];
        end
    end

    // Stream registers
    reg  [3:0]  stream_enable;
    reg  [3:0]  stream_port;
    reg  [15:0] stream_rate [0:3];
    reg  [31:0] overflow_count [0:3];
    wire [31:0] stream_config_word [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            wire stream_write = cfg_write & stream_region & (stream_index == s);
            wire write_config = stream_write & (stream_field == FIELD_CONFIG);
            wire clear_overflow = stream_write & (stream_field == FIELD_OVERFLOW);
            wire write_peak = stream_write & (stream_field == FIELD_PEAK);

            always @(posedge clk) begin
                if (rst) begin
                    stream_enable[s] <= 1'b0;
                    stream_port[s] <= 1'b0;
                    stream_rate[s] <= 16'd0;
                end else if (write_config) begin
                    stream_enable[s] <= cfg_data[0];
                    stream_port[s] <= cfg_data[1];
                    stream_rate[s] <= cfg_data[31:16];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    st_cfg_req[s] <= 1'b0;
                    peak_clear[s] <= 1'b0;
                end else begin
                    st_cfg_req[s] <= write_config;
                    peak_clear[s] <= write_peak;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    overflow_count[s] <= 32'd0;
                end else begin
                    overflow_count[s] <= clear_overflow ? {31'd0, overflow[s]} : overflow_count[s] + {31'd0, overflow[s]};
                end
            end

            assign stream_config_word[s] = {stream_rate[s], 14'd0, stream_port[s], stream_enable[s]};
            assign st_cfg_value[32*s +: 32] = stream_config_word[s];
        end
    endgenerate

    // Port registers
    reg [5:0]  control_value [0:1];
    reg [5:0]  sink_event [0:1];
    reg [15:0] sink_preset [0:1];
    reg [7:0]  cds_count [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            wire port_write = cfg_write & port_region & (port_index == p);
            wire write_control = port_write & (port_offset == PORT_CTRL);
            wire write_sink = port_write & (port_offset == PORT_SINK_STATUS);
            wire write_cds = port_write & (port_offset == PORT_CDS_BLOCKS);

            always @(posedge clk) begin
                if (rst) begin
                    control_value[p] <= 6'd0;
                end else if (write_control) begin
                    control_value[p] <= cfg_data[5:0];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    sink_event[p] <= 6'd0;
                    sink_preset[p] <= 16'd0;
                end else if (write_sink) begin
                    sink_event[p] <= cfg_data[5:0];
                    sink_preset[p] <= cfg_data[31:16];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    cds_count[p] <= CDS_BLOCKS_RESET;
                end else if (write_cds) begin
                    cds_count[p] <= cfg_data[7:0];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    port_ctrl_req[p] <= 1'b0;
                    sink_status_req[p] <= 1'b0;
                    port_drops_clear[p] <= 1'b0;
                    fallbacks_clear[p] <= 1'b0;
                end else begin
                    port_ctrl_req[p] <= write_control;
                    sink_status_req[p] <= write_sink;
                    port_drops_clear[p] <= port_write & (port_offset == PORT_DROPS);
                    fallbacks_clear[p] <= port_write & (port_offset == PORT_FALLBACKS);
                end
            end

            assign port_ctrl_value[32*p +: 32] = {26'd0, control_value[p]};
            assign sink_status_value[32*p +: 32] = {sink_preset[p], 10'd0, sink_event[p]};
            assign cds_blocks[8*p +: 8] = cds_count[p];
        end
    endgenerate

    // Read region select
    reg [31:0] global_word;
    reg [31:0] stream_word;
    reg [31:0] port_word;

    wire [31:0] block_status = {28'd0, port_status[41], port_status[9], port_status[40], port_status[8]};

    always @(*) begin
        case (cfg_addr[2:0])
            3'd0: global_word = BLOCK_ID;
            3'd1: global_word = block_status;
            3'd2: global_word = tag_drop_count;
            3'd3: global_word = bad_config_count;
            3'd4: global_word = {22'd0, target_fill};
            default: global_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (stream_field)
            FIELD_CONFIG: stream_word = stream_config_word[stream_index];
            FIELD_STATUS: stream_word = {18'd0, stream_status[4*stream_index +: 4], stream_fill[10*stream_index +: 10]};
            FIELD_OVERFLOW: stream_word = overflow_count[stream_index];
            FIELD_PEAK: stream_word = {22'd0, stream_peak[10*stream_index +: 10]};
            FIELD_SHARE: stream_word = {10'd0, stream_share[22*stream_index +: 22]};
            default: stream_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (port_offset)
            PORT_STATUS: port_word = port_status[32*port_index +: 32];
            PORT_CDS_BLOCKS: port_word = {24'd0, cds_count[port_index]};
            PORT_DROPS: port_word = port_drops[32*port_index +: 32];
            PORT_FALLBACKS: port_word = {16'd0, fallbacks[16*port_index +: 16]};
            PORT_PRESETS_R0: port_word = {15'd0, port_presets[51*port_index +: 17]};
            PORT_PRESETS_R1: port_word = {15'd0, port_presets[51*port_index + 17 +: 17]};
            PORT_PRESETS_R2: port_word = {15'd0, port_presets[51*port_index + 34 +: 17]};
            PORT_PACKETS: port_word = packets[32*port_index +: 32];
            default: port_word = 32'd0;
        endcase
    end

    reg        read_selected;
    reg [31:0] global_selected;
    reg [31:0] stream_selected;
    reg [31:0] port_selected;

    always @(posedge clk) begin
        if (rst) begin
            read_selected <= 1'b0;
        end else begin
            read_selected <= cfg_read;
        end
    end

    always @(posedge clk) begin
        if (cfg_read) begin
            global_selected <= global_region ? global_word : 32'd0;
            stream_selected <= stream_region ? stream_word : 32'd0;
            port_selected <= port_region ? port_word : 32'd0;
        end
    end

    // Response queue
    // Entry 0 is the head and drives rsp_data. A pop shifts the queue, and a
    // push lands in the first free entry after the shift. ingress keeps the
    // queue from overflowing, so a push always finds room.
    wire [31:0] push_word = global_selected | stream_selected | port_selected;
    wire        push = read_selected;
    reg  [3:0]  entry_valid;
    reg  [31:0] entry [0:3];
    wire        pop = entry_valid[0] & rsp_ready;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 4'd0;
        end else if (pop) begin
            entry_valid <= {1'b0, entry_valid[3:1]} | ({4{push}} & entry_valid);
        end else begin
            entry_valid <= entry_valid | ({4{push}} & {entry_valid[2:0], 1'b1});
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            entry[0] <= entry_valid[1] ? entry[1] : push_word;
            entry[1] <= entry_valid[2] ? entry[2] : push_word;
            entry[2] <= entry_valid[3] ? entry[3] : push_word;
            entry[3] <= push_word;
        end else begin
            entry[0] <= entry_valid[0] ? entry[0] : push_word;
            entry[1] <= entry_valid[1] ? entry[1] : push_word;
            entry[2] <= entry_valid[2] ? entry[2] : push_word;
            entry[3] <= entry_valid[3] ? entry[3] : push_word;
        end
    end

    assign rsp_valid = entry_valid[0] & ~rst;
    assign rsp_data = entry[0];

    // Reads held by the queue and the select stage
    assign read_pending = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} + {2'd0, entry_valid[3]} + {2'd0, read_selected};

endmodule
