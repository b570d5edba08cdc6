// Training sequencer of one port: bring-up, changes, fallback and port reset recovery
//
// Bring-up trains UHBR10, UHBR13.5 and UHBR20 in turn, each with LANE EQ and CDS,
// and stores the settled presets of each rate. In data mode a change or fallback
// holds the re-pacer, waits for the close and an empty FIFO, idles the framer, and
// only then switches the PHY with the settled presets of the new rate. A CDS burst
// at the new rate follows. Once it is acknowledged the hold is released, so the
// re-pacer refills the FIFO while the link side still sends CDS, and data mode is
// requested. The mode and PHY handshakes run in their own small engines, one request
// open at a time. Each step goes on at an acknowledge's rise while its engine closes
// the handshake, and a port reset abandons the mode handshake but not the PHY one.
module training_sequencer (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,

    input  wire        port_ctrl_req,
    input  wire [5:0]  port_ctrl_value,
    input  wire        sink_status_req,
    input  wire [5:0]  sink_event,
    input  wire [15:0] sink_presets,
    input  wire [7:0]  cds_blocks,

    input  wire        fifo_empty,
    output reg         mode_req,
    output reg  [1:0]  mode_value,
    output reg  [1:0]  mode_lanes,
    output reg  [7:0]  mode_cds_blocks,
    input  wire        mode_ack,

    output reg         phy_rate_req,
    output reg  [1:0]  phy_rate,
    output reg  [1:0]  phy_lane_count,
    output reg  [15:0] phy_ffe_preset,
    input  wire        phy_lock,
    input  wire        phy_switch_done,

    output wire        hold,
    input  wire        close_done,
    input  wire        running,

    output reg         job_req,
    output wire [1:0]  job_rate,
    output wire [1:0]  job_lanes,
    input  wire        job_done,
    input  wire        allocation_refused,

    output wire [31:0] port_status,
    output wire [50:0] presets,
    output reg  [15:0] fallbacks,
    input  wire        fallbacks_clear
);

    localparam [3:0] STATE_UNTRAINED = 4'd0;
    localparam [3:0] STATE_TRAIN_SWITCH = 4'd1;
    localparam [3:0] STATE_LANE_EQ = 4'd2;
    localparam [3:0] STATE_TRAIN_CDS = 4'd3;
    localparam [3:0] STATE_DATA = 4'd4;
    localparam [3:0] STATE_DRAIN = 4'd5;
    localparam [3:0] STATE_SWITCH = 4'd6;
    localparam [3:0] STATE_CDS = 4'd7;
    localparam [3:0] STATE_STOPPED = 4'd8;
    localparam [3:0] STATE_RESET = 4'd9;

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_DATA = 2'd1;
    localparam [1:0] MODE_LANE_EQ = 2'd2;
    localparam [1:0] MODE_CDS = 2'd3;

    localparam [1:0] AFTER_SWITCH = 2'd0;
    localparam [1:0] AFTER_TRAIN = 2'd1;
    localparam [1:0] AFTER_STOP = 2'd2;

    localparam [1:0] ENGINE_FREE = 2'd0;
    localparam [1:0] ENGINE_SET = 2'd1;
    localparam [1:0] ENGINE_UP = 2'd2;
    localparam [1:0] ENGINE_DOWN = 2'd3;

    reg  [3:0] state;
    reg  [1:0] step;
    reg  [3:0] state_saved;
    reg  [1:0] rate_code;
    reg  [1:0] lane_code;
    reg  [1:0] after_drain;

    // Requests and events, registered as they arrive
    reg        request_train;
    reg        request_change;
    reg        request_fallback;
    reg  [1:0] request_rate;
    reg  [1:0] request_lanes;
    reg        event_eq_done;
    reg        event_eq_request;
    reg        event_cds_done;
    reg        event_failure;
    reg [15:0] event_presets;

    wire [3:0] lane_mask = (lane_code == 2'd0) ? 4'b0001 : (lane_code == 2'd1) ? 4'b0011 : 4'b1111;
    wire       event_plain = sink_status_req & ~sink_event[4] & ~sink_event[5];
    wire       eq_all_lanes = (sink_event[3:0] & lane_mask) == lane_mask;

    always @(posedge clk) begin
        if (rst) begin
            request_train <= 1'b0;
            request_change <= 1'b0;
            request_fallback <= 1'b0;
            event_eq_done <= 1'b0;
            event_eq_request <= 1'b0;
            event_cds_done <= 1'b0;
            event_failure <= 1'b0;
        end else begin
            request_train <= port_ctrl_req & port_ctrl_value[0] & (port_ctrl_value[5:4] != 2'd3);
            request_change <= port_ctrl_req & ~port_ctrl_value[0] & port_ctrl_value[1] & (port_ctrl_value[3:2] != 2'd3) & (port_ctrl_value[5:4] != 2'd3);
            request_fallback <= port_ctrl_req & ~port_ctrl_value[0] & ~port_ctrl_value[1] & port_ctrl_value[2];
            event_eq_done <= event_plain & eq_all_lanes;
            event_eq_request <= event_plain & ~eq_all_lanes;
            event_cds_done <= sink_status_req & sink_event[4];
            event_failure <= sink_status_req & sink_event[5];
        end
    end

    always @(posedge clk) begin
        if (port_ctrl_req) begin
            request_rate <= port_ctrl_value[3:2];
            request_lanes <= port_ctrl_value[5:4];
        end
    end

    always @(posedge clk) begin
        if (sink_status_req) begin
            event_presets <= sink_presets;
        end
    end

    // Next fallback step: rate first, then lanes at UHBR10
    wire       step_left = (rate_code != 2'd0) | (lane_code != 2'd0);
    wire [1:0] step_rate = (rate_code != 2'd0) ? rate_code - 2'd1 : 2'd0;
    wire [1:0] step_lanes = (rate_code != 2'd0) ? lane_code : lane_code - 2'd1;

    // Sequence outputs, decoded below
    reg         mode_start;
    reg  [1:0]  mode_start_value;
    reg         phy_start;
    reg  [15:0] phy_start_preset;
    reg         phy_result_taken;
    reg         preset_store;
    reg         job_ask;
    reg         fallback_count;
    reg         start_training;
    reg         enter_training;
    reg         enter_stopped;

    // Mode handshake engine
    reg  [1:0] mode_phase;
    wire       mode_free = (mode_phase == ENGINE_FREE) & ~mode_ack;
    wire       mode_acked = (mode_phase == ENGINE_UP) & mode_ack;
    wire [7:0] cds_count = (cds_blocks == 8'd0) ? 8'd1 : cds_blocks;
    reg  [1:0] framer_mode;

    always @(posedge clk) begin
        if (rst | port_rst) begin
            mode_phase <= ENGINE_FREE;
            mode_req <= 1'b0;
        end else begin
            case (mode_phase)
                ENGINE_FREE: begin
                    if (mode_start & ~mode_ack) begin
                        mode_phase <= ENGINE_SET;
                    end
                end
                ENGINE_SET: begin
                    mode_req <= 1'b1;
                    mode_phase <= ENGINE_UP;
                end
                ENGINE_UP: begin
                    if (mode_ack) begin
                        mode_req <= 1'b0;
                        mode_phase <= ENGINE_DOWN;
                    end
                end
                default: begin
                    if (~mode_ack) begin
                        mode_phase <= ENGINE_FREE;
                    end
                end
            endcase
        end
    end

    // Held data move only while request and acknowledge are both low
    always @(posedge clk) begin
        if (rst) begin
            mode_value <= MODE_IDLE;
            mode_lanes <= 2'd0;
            mode_cds_blocks <= 8'd0;
        end else if (mode_start & mode_free) begin
            mode_value <= mode_start_value;
            mode_lanes <= (mode_start_value == MODE_IDLE) ? mode_lanes : lane_code;
            mode_cds_blocks <= cds_count;
        end
    end

    always @(posedge clk) begin
        if (rst | port_rst) begin
            framer_mode <= MODE_IDLE;
        end else if (mode_start & mode_free) begin
            framer_mode <= mode_start_value;
        end
    end

    // PHY handshake engine, not reset by the port reset
    reg  [1:0]  phy_phase;
    reg         phy_result;
    reg         phy_result_ok;
    wire        phy_free = (phy_phase == ENGINE_FREE) & ~phy_switch_done;

    always @(posedge clk) begin
        if (rst) begin
            phy_phase <= ENGINE_FREE;
            phy_rate_req <= 1'b0;
            phy_result <= 1'b0;
            phy_result_ok <= 1'b0;
        end else begin
            case (phy_phase)
                ENGINE_FREE: begin
                    if (phy_start & ~phy_switch_done) begin
                        phy_phase <= ENGINE_SET;
                        phy_result <= 1'b0;
                    end
                end
                ENGINE_SET: begin
                    phy_rate_req <= 1'b1;
                    phy_phase <= ENGINE_UP;
                end
                ENGINE_UP: begin
                    if (phy_switch_done) begin
                        phy_rate_req <= 1'b0;
                        phy_result <= 1'b1;
                        phy_result_ok <= phy_lock;
                        phy_phase <= ENGINE_DOWN;
                    end
                end
                default: begin
                    if (~phy_switch_done) begin
                        phy_phase <= ENGINE_FREE;
                    end
                end
            endcase
            if (phy_result & phy_result_taken) begin
                phy_result <= 1'b0;
            end
        end
    end

    // Reset values match PORT_STATUS, which shows UHBR20 x4 before any training.
    always @(posedge clk) begin
        if (rst) begin
            phy_rate <= 2'd2;
            phy_lane_count <= 2'd2;
            phy_ffe_preset <= 16'd0;
        end else if (phy_start & (phy_phase == ENGINE_FREE) & ~phy_switch_done) begin
            phy_rate <= rate_code;
            phy_lane_count <= lane_code;
            phy_ffe_preset <= phy_start_preset;
        end
    end

    // Settled presets per rate
    reg  [15:0] preset_value [0:2];
    reg  [2:0]  preset_valid;

    always @(posedge clk) begin
        if (rst | start_training) begin
            preset_valid <= 3'd0;
            preset_value[0] <= 16'd0;
            preset_value[1] <= 16'd0;
            preset_value[2] <= 16'd0;
        end else if (preset_store) begin
            preset_valid[rate_code] <= 1'b1;
            preset_value[rate_code] <= phy_ffe_preset;
        end
    end

    reg [15:0] settled_preset;

    always @(*) begin
        case (rate_code)
            2'd0:    settled_preset = preset_value[0];
            2'd1:    settled_preset = preset_value[1];
            default: settled_preset = preset_value[2];
        endcase
    end

    assign presets = {preset_valid[2], preset_value[2], preset_valid[1], preset_value[1], preset_valid[0], preset_value[0]};

    // Share jobs, one outstanding at a time
    reg job_busy;
    reg job_wanted;

    assign job_rate = rate_code;
    assign job_lanes = lane_code;

    always @(posedge clk) begin
        if (rst) begin
            job_req <= 1'b0;
            job_busy <= 1'b0;
            job_wanted <= 1'b0;
        end else begin
            job_req <= 1'b0;
            if (job_done) begin
                job_busy <= 1'b0;
            end
            if (job_ask) begin
                job_wanted <= 1'b1;
            end else if (job_wanted & ~job_busy) begin
                job_wanted <= 1'b0;
                job_req <= 1'b1;
                job_busy <= 1'b1;
            end
        end
    end

    wire jobs_settled = ~job_busy & ~job_wanted;

    // Requests that wait in data mode until the re-pacer runs
    reg       pending_train;
    reg       pending_change;
    reg       pending_fallback;
    reg [1:0] pending_rate;
    reg [1:0] pending_lanes;
    reg       close_seen;
    reg       lock_lost;
    reg       train_again;
    reg       preset_apply;
    reg [15:0] apply_preset;
    reg [1:0] train_lanes;

    wire in_data = state == STATE_DATA;
    wire resumed = (state == STATE_CDS) & (step == 2'd3);
    wire train_wanted = pending_train | train_again;
    wire take_data_request = in_data & running;
    wire fallback_wanted = pending_fallback | ~phy_lock;

    // Sequence

    always @(*) begin
        mode_start = 1'b0;
        mode_start_value = MODE_IDLE;
        phy_start = 1'b0;
        phy_start_preset = 16'd0;
        phy_result_taken = 1'b0;
        preset_store = 1'b0;
        job_ask = 1'b0;
        start_training = 1'b0;
        enter_training = 1'b0;
        enter_stopped = 1'b0;
        fallback_count = 1'b0;
        case (state)
            STATE_TRAIN_SWITCH: begin
                if (step == 2'd0) begin
                    phy_start = phy_free;
                end else if (phy_result) begin
                    phy_result_taken = 1'b1;
                    enter_stopped = ~phy_result_ok;
                end
            end
            STATE_LANE_EQ: begin
                if (step == 2'd0) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_LANE_EQ;
                end
                if (phy_result) begin
                    phy_result_taken = 1'b1;
                    enter_stopped = ~phy_result_ok;
                end
                if (event_failure | (phy_free & ~phy_lock)) begin
                    enter_stopped = 1'b1;
                end else if (event_eq_done) begin
                    preset_store = 1'b1;
                end else if (preset_apply) begin
                    phy_start = phy_free;
                    phy_start_preset = apply_preset;
                end
            end
            STATE_TRAIN_CDS: begin
                if (phy_result) begin
                    phy_result_taken = 1'b1;
                    enter_stopped = ~phy_result_ok;
                end
                if (event_failure | (phy_free & ~phy_lock)) begin
                    enter_stopped = 1'b1;
                end
                if (step == 2'd0) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_CDS;
                end else if ((step == 2'd1) & event_cds_done & (rate_code == 2'd2)) begin
                    job_ask = 1'b1;
                end else if ((step == 2'd2) & jobs_settled) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_DATA;
                end
            end
            STATE_DATA: begin
                if (take_data_request & ~train_wanted & ~pending_change & fallback_wanted) begin
                    fallback_count = step_left;
                    job_ask = step_left;
                end else if (take_data_request & ~train_wanted & pending_change) begin
                    job_ask = 1'b1;
                end
            end
            STATE_DRAIN: begin
                if ((step == 2'd1) & fifo_empty) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_IDLE;
                end
                if ((step == 2'd2) & mode_acked & (after_drain == AFTER_TRAIN)) begin
                    start_training = 1'b1;
                end
            end
            STATE_SWITCH: begin
                if (step == 2'd0) begin
                    phy_start = phy_free;
                    phy_start_preset = settled_preset;
                end else if (phy_result) begin
                    phy_result_taken = 1'b1;
                    start_training = train_again;
                    if (~phy_result_ok & ~train_again & step_left) begin
                        fallback_count = 1'b1;
                        job_ask = 1'b1;
                    end
                end
            end
            STATE_CDS: begin
                if (step == 2'd0) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_CDS;
                end else if ((step == 2'd2) & lock_lost & ~train_again) begin
                    fallback_count = step_left;
                    job_ask = step_left;
                end else if ((step == 2'd3) & (framer_mode != MODE_DATA)) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_DATA;
                end
                if ((step == 2'd2) & train_again) begin
                    start_training = 1'b1;
                end
            end
            STATE_STOPPED: begin
                if ((step == 2'd0) & (framer_mode != MODE_IDLE)) begin
                    mode_start = 1'b1;
                    mode_start_value = MODE_IDLE;
                end
            end
            default: begin
                mode_start = 1'b0;
            end
        endcase
        if (request_train & (state != STATE_RESET) & ~in_data & (state != STATE_DRAIN) & (state != STATE_SWITCH) & (state != STATE_CDS)) begin
            enter_training = 1'b1;
            start_training = 1'b1;
        end
        if (port_rst) begin
            phy_start = 1'b0;
            preset_store = 1'b0;
            job_ask = 1'b0;
            fallback_count = 1'b0;
            start_training = 1'b0;
            enter_training = 1'b0;
        end
    end

    // LANE EQ preset requests wait for a free PHY handshake
    always @(posedge clk) begin
        if (event_eq_request) begin
            apply_preset <= event_presets;
        end
    end

    always @(posedge clk) begin
        if (rst | (state != STATE_LANE_EQ)) begin
            preset_apply <= 1'b0;
        end else if (event_eq_request) begin
            preset_apply <= 1'b1;
        end else if (phy_start & phy_free) begin
            preset_apply <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_UNTRAINED;
            step <= 2'd0;
            state_saved <= STATE_UNTRAINED;
            rate_code <= 2'd2;
            lane_code <= 2'd2;
            after_drain <= AFTER_SWITCH;
            train_lanes <= 2'd2;
            lock_lost <= 1'b0;
            train_again <= 1'b0;
        end else if (port_rst) begin
            if (state != STATE_RESET) begin
                state_saved <= state;
                state <= STATE_RESET;
            end
        end else begin
            if (request_train) begin
                train_lanes <= request_lanes;
            end
            if ((state == STATE_DRAIN) | (state == STATE_SWITCH) | (state == STATE_CDS)) begin
                if (request_train) begin
                    train_again <= 1'b1;
                    after_drain <= AFTER_TRAIN;
                end
            end
            if ((state == STATE_CDS) & (step != 2'd3) & ~phy_lock) begin
                lock_lost <= 1'b1;
            end

            if (start_training) begin
                state <= STATE_TRAIN_SWITCH;
                step <= 2'd0;
                rate_code <= 2'd0;
                lane_code <= enter_training ? request_lanes : train_lanes;
                train_again <= 1'b0;
                lock_lost <= 1'b0;
            end else if (enter_stopped) begin
                state <= STATE_STOPPED;
                step <= 2'd0;
            end else begin
                case (state)
                    STATE_TRAIN_SWITCH: begin
                        if ((step == 2'd0) & phy_free) begin
                            step <= 2'd1;
                        end else if ((step == 2'd1) & phy_result) begin
                            state <= STATE_LANE_EQ;
                            step <= 2'd0;
                        end
                    end
                    STATE_LANE_EQ: begin
                        if (event_eq_done) begin
                            state <= STATE_TRAIN_CDS;
                            step <= 2'd0;
                        end else if ((step == 2'd0) & mode_free) begin
                            step <= 2'd1;
                        end
                    end
                    STATE_TRAIN_CDS: begin
                        if ((step == 2'd0) & mode_free) begin
                            step <= 2'd1;
                        end else if ((step == 2'd1) & event_cds_done) begin
                            if (rate_code == 2'd2) begin
                                step <= 2'd2;
                            end else begin
                                state <= STATE_TRAIN_SWITCH;
                                step <= 2'd0;
                                rate_code <= rate_code + 2'd1;
                            end
                        end else if ((step == 2'd2) & jobs_settled & mode_free) begin
                            step <= 2'd3;
                        end else if ((step == 2'd3) & mode_acked) begin
                            state <= STATE_DATA;
                            step <= 2'd0;
                        end
                    end
                    STATE_DATA: begin
                        if (take_data_request) begin
                            if (train_wanted) begin
                                state <= STATE_DRAIN;
                                after_drain <= AFTER_TRAIN;
                            end else if (pending_change) begin
                                state <= STATE_DRAIN;
                                after_drain <= AFTER_SWITCH;
                                rate_code <= pending_rate;
                                lane_code <= pending_lanes;
                            end else if (fallback_wanted) begin
                                state <= STATE_DRAIN;
                                after_drain <= step_left ? AFTER_SWITCH : AFTER_STOP;
                                rate_code <= step_left ? step_rate : rate_code;
                                lane_code <= step_left ? step_lanes : lane_code;
                            end
                            step <= 2'd0;
                        end
                    end
                    STATE_DRAIN: begin
                        if ((step == 2'd0) & close_seen) begin
                            step <= 2'd1;
                        end else if ((step == 2'd1) & fifo_empty & mode_free) begin
                            step <= 2'd2;
                        end else if ((step == 2'd2) & mode_acked) begin
                            // The idle acknowledge rises only once the last block has
                            // left the lanes, so the PHY request need not wait for its fall.
                            if (after_drain == AFTER_STOP) begin
                                state <= STATE_STOPPED;
                            end else begin
                                state <= STATE_SWITCH;
                            end
                            step <= 2'd0;
                        end
                    end
                    STATE_SWITCH: begin
                        if ((step == 2'd0) & phy_free) begin
                            step <= 2'd1;
                        end else if ((step == 2'd1) & phy_result) begin
                            if (phy_result_ok) begin
                                state <= STATE_CDS;
                                lock_lost <= 1'b0;
                            end else if (step_left) begin
                                rate_code <= step_rate;
                                lane_code <= step_lanes;
                            end else begin
                                state <= STATE_STOPPED;
                            end
                            step <= 2'd0;
                        end
                    end
                    STATE_CDS: begin
                        if ((step == 2'd0) & mode_free) begin
                            step <= 2'd1;
                        end else if ((step == 2'd1) & mode_acked) begin
                            step <= 2'd2;
                        end else if ((step == 2'd2) & lock_lost) begin
                            state <= STATE_DRAIN;
                            step <= 2'd1;
                            after_drain <= step_left ? AFTER_SWITCH : AFTER_STOP;
                            rate_code <= step_left ? step_rate : rate_code;
                            lane_code <= step_left ? step_lanes : lane_code;
                            lock_lost <= 1'b0;
                        end else if ((step == 2'd2) & jobs_settled) begin
                            // Resume here: the link side reads no entry before data mode,
                            // so the FIFO refills behind the CDS blocks. A lock lost from
                            // now on is taken in data mode.
                            step <= 2'd3;
                            lock_lost <= 1'b0;
                        end else if ((step == 2'd3) & (framer_mode == MODE_DATA) & mode_acked) begin
                            state <= STATE_DATA;
                            step <= 2'd0;
                        end
                    end
                    STATE_STOPPED: begin
                        if ((step == 2'd0) & ((framer_mode == MODE_IDLE) | mode_free)) begin
                            step <= 2'd1;
                        end
                    end
                    STATE_RESET: begin
                        step <= 2'd0;
                        case (state_saved)
                            STATE_UNTRAINED, STATE_TRAIN_SWITCH, STATE_LANE_EQ, STATE_TRAIN_CDS: begin
                                state <= STATE_UNTRAINED;
                            end
                            STATE_STOPPED: begin
                                state <= STATE_STOPPED;
                                step <= 2'd1;
                            end
                            STATE_DRAIN: begin
                                state <= STATE_DRAIN;
                                step <= 2'd1;
                            end
                            STATE_SWITCH: begin
                                state <= STATE_SWITCH;
                                step <= (phy_phase == ENGINE_SET) | (phy_phase == ENGINE_UP) | phy_result ? 2'd1 : 2'd0;
                            end
                            default: begin
                                state <= STATE_CDS;
                                step <= lock_lost ? 2'd2 : 2'd0;
                            end
                        endcase
                    end
                    default: begin
                        step <= 2'd0;
                    end
                endcase
            end
        end
    end

    // Requests in data mode wait for the re-pacer to run
    always @(posedge clk) begin
        if (rst | port_rst | ~in_data) begin
            pending_train <= 1'b0;
            pending_change <= 1'b0;
            pending_fallback <= 1'b0;
        end else begin
            if (request_train) begin
                pending_train <= 1'b1;
            end
            if (request_change) begin
                pending_change <= 1'b1;
            end
            if (request_fallback | event_failure) begin
                pending_fallback <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (request_change & in_data) begin
            pending_rate <= request_rate;
            pending_lanes <= request_lanes;
        end
    end

    always @(posedge clk) begin
        if (rst | port_rst | (state != STATE_DRAIN)) begin
            close_seen <= 1'b0;
        end else if (close_done) begin
            close_seen <= 1'b1;
        end
    end

    // Steps started, failed switches included
    always @(posedge clk) begin
        if (rst) begin
            fallbacks <= 16'd0;
        end else if (fallbacks_clear) begin
            fallbacks <= {15'd0, fallback_count & ~port_rst};
        end else if (fallback_count & ~port_rst) begin
            fallbacks <= fallbacks + 16'd1;
        end
    end

    // Status
    wire data_mode = state == STATE_DATA;
    wire held = (state == STATE_DRAIN) | (state == STATE_SWITCH) | (state == STATE_CDS) | (state == STATE_RESET);
    wire stopped = state == STATE_STOPPED;

    assign hold = ~data_mode & ~resumed;
    assign port_status = {20'd0, allocation_refused, stopped, held, data_mode, state, lane_code, rate_code};

endmodule
