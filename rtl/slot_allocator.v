// Stream shares of both ports, from one sequential divider
//
// Every stream request and every rate or lane change of a port is a job, which divides
// each affected stream's rate by the port's payload rate, one restoring division at a
// time, and is refused when the port's shares would exceed 62 slots. Accepted shares
// wait in a shadow copy and load into pace_state at the port's next packet boundary, or
// at once while the port is not reading. A stream that changes port is released by the
// old port first and taken by the new one once no read of it is in flight.
module slot_allocator (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   st_cfg_req,
    input  wire [127:0] st_cfg_value,

    input  wire [3:0]   port_rate,
    input  wire [3:0]   port_lanes,
    input  wire [1:0]   port_job_req,
    input  wire [3:0]   port_job_rate,
    input  wire [3:0]   port_job_lanes,
    output reg  [1:0]   port_job_done,

    input  wire [1:0]   port_reading,
    input  wire [1:0]   port_boundary,
    input  wire [7:0]   port_inflight,
    output wire [1:0]   port_change,

    input  wire [3:0]   active_enable,
    input  wire [3:0]   active_port,
    output wire [3:0]   load,
    output wire [3:0]   load_enable,
    output wire [3:0]   load_port,
    output wire [87:0]  load_share,

    output reg  [3:0]   stream_refused,
    output reg  [3:0]   stream_moving,
    output reg  [1:0]   port_refused
);

    localparam [2:0] JOB_IDLE = 3'd0;
    localparam [2:0] JOB_ITEM = 3'd1;
    localparam [2:0] JOB_DIVIDE = 3'd2;
    localparam [2:0] JOB_ADD = 3'd3;
    localparam [2:0] JOB_DECIDE = 3'd4;

    // 62 slots with 16 fraction bits
    localparam [23:0] SHARE_LIMIT = 24'd4063232;

    // Payload rate of a port in Mbps, zero for a reserved code
    function [16:0] payload_mbps;
        input [1:0] rate;
        input [1:0] lanes;
        reg   [16:0] per_lane;
        begin
            case (rate)
                2'd0:    per_lane = 17'd9697;
                2'd1:    per_lane = 17'd13091;
                2'd2:    per_lane = 17'd19394;
                default: per_lane = 17'd0;
            endcase
            case (lanes)
                2'd0:    payload_mbps = per_lane;
                2'd1:    payload_mbps = {per_lane[15:0], 1'b0};
                2'd2:    payload_mbps = {per_lane[14:0], 2'b00};
                default: payload_mbps = 17'd0;
            endcase
        end
    endfunction

    // Requests waiting for the job engine
    reg  [3:0]  stream_request;
    reg  [17:0] stream_request_value [0:3];
    reg  [1:0]  port_request;
    reg  [1:0]  port_request_rate [0:1];
    reg  [1:0]  port_request_lanes [0:1];

    // Accepted configuration and its shares
    reg  [3:0]  config_enable;
    reg  [3:0]  config_port;
    reg  [15:0] config_rate [0:3];
    reg  [21:0] share_shadow [0:3];
    reg  [21:0] share_candidate [0:3];
    reg  [3:0]  update_pending;
    reg  [1:0]  port_lock;
    reg  [1:0]  change_mark;
    reg  [1:0]  reading_before;

    // Job engine
    reg  [2:0]  job_state;
    reg         job_is_port;
    reg         job_port;
    reg  [1:0]  job_stream;
    reg         job_enable;
    reg  [15:0] job_rate;
    reg  [16:0] divisor;
    reg  [1:0]  item;
    reg  [23:0] total;
    reg         job_overflow;
    reg  [16:0] remainder;
    reg  [21:0] quotient;
    reg  [4:0]  step;

    integer i;

    // Job selection, port jobs first
    wire [3:0] stream_ready = stream_request & ~update_pending;
    wire       start_port0 = port_request[0];
    wire       start_port1 = ~port_request[0] & port_request[1];
    wire       start_stream = ~(|port_request) & (|stream_ready);
    reg  [1:0] ready_stream;

    always @(*) begin
        if (stream_ready[0]) begin
            ready_stream = 2'd0;
        end else if (stream_ready[1]) begin
            ready_stream = 2'd1;
        end else if (stream_ready[2]) begin
            ready_stream = 2'd2;
        end else begin
            ready_stream = 2'd3;
        end
    end

    wire        start_job = (job_state == JOB_IDLE) & (start_port0 | start_port1 | start_stream);
    wire        start_port = start_port0 | start_port1;
    wire [17:0] ready_value = stream_request_value[ready_stream];
    wire        ready_port = ready_value[16];
    wire [1:0]  start_rate = start_port ? port_request_rate[start_port1] : port_rate[2*ready_port +: 2];
    wire [1:0]  start_lanes = start_port ? port_request_lanes[start_port1] : port_lanes[2*ready_port +: 2];
    wire [16:0] start_divisor = payload_mbps(start_rate, start_lanes);

    // What the current item contributes
    wire item_on_port = config_enable[item] & (config_port[item] == job_port);
    wire item_is_job_stream = item == job_stream;
    wire item_divide = job_is_port ? item_on_port : (item_is_job_stream & job_enable);
    wire item_add = ~job_is_port & ~item_is_job_stream & item_on_port;
    wire [15:0] item_rate = job_is_port ? config_rate[item] : job_rate;
    wire item_too_fast = ({1'b0, item_rate} >= divisor);

    // Restoring step
    wire [17:0] doubled = {remainder, 1'b0};
    wire [17:0] reduced = doubled - {1'b0, divisor};
    wire        quotient_bit = ~reduced[17];

    wire job_accept = ~job_overflow & (total <= SHARE_LIMIT);

    // Request capture
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (st_cfg_req[i]) begin
                stream_request_value[i] <= {st_cfg_value[32*i], st_cfg_value[32*i+1], st_cfg_value[32*i+16 +: 16]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stream_request <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (st_cfg_req[i]) begin
                    stream_request[i] <= 1'b1;
                end else if (start_job & start_stream & (ready_stream == i[1:0])) begin
                    stream_request[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (port_job_req[i]) begin
                port_request_rate[i] <= port_job_rate[2*i +: 2];
                port_request_lanes[i] <= port_job_lanes[2*i +: 2];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            port_request <= 2'd0;
        end else begin
            if (port_job_req[0]) begin
                port_request[0] <= 1'b1;
            end else if (start_job & start_port0) begin
                port_request[0] <= 1'b0;
            end
            if (port_job_req[1]) begin
                port_request[1] <= 1'b1;
            end else if (start_job & start_port1) begin
                port_request[1] <= 1'b0;
            end
        end
    end

    // Job sequence
    always @(posedge clk) begin
        if (rst) begin
            job_state <= JOB_IDLE;
        end else begin
            case (job_state)
                JOB_IDLE: begin
                    if (start_job) begin
                        job_state <= JOB_ITEM;
                    end
                end
                JOB_ITEM: begin
                    if (item_divide & ~item_too_fast) begin
                        job_state <= JOB_DIVIDE;
                    end else if (item == 2'd3) begin
                        job_state <= JOB_DECIDE;
                    end
                end
                JOB_DIVIDE: begin
                    if (step == 5'd0) begin
                        job_state <= JOB_ADD;
                    end
                end
                JOB_ADD: begin
                    if (item == 2'd3) begin
                        job_state <= JOB_DECIDE;
                    end else begin
                        job_state <= JOB_ITEM;
                    end
                end
                default: begin
                    job_state <= JOB_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_job) begin
            job_is_port <= start_port;
            job_port <= start_port ? start_port1 : ready_port;
            job_stream <= ready_stream;
            job_enable <= ready_value[17];
            job_rate <= ready_value[15:0];
            divisor <= start_divisor;
        end
    end

    always @(posedge clk) begin
        if (start_job) begin
            item <= 2'd0;
        end else if ((job_state == JOB_ITEM) & ~(item_divide & ~item_too_fast)) begin
            item <= item + 2'd1;
        end else if (job_state == JOB_ADD) begin
            item <= item + 2'd1;
        end
    end

    // A rate at or above the payload rate would need 64 slots or more. A reserved
    // rate or lane code gives a zero divisor and is refused the same way.
    always @(posedge clk) begin
        if (start_job) begin
            total <= 24'd0;
            job_overflow <= start_divisor == 17'd0;
        end else if (job_state == JOB_ITEM) begin
            if (item_divide & item_too_fast) begin
                job_overflow <= 1'b1;
            end
            if (item_add) begin
                total <= total + {2'b00, share_shadow[item]};
            end
        end else if (job_state == JOB_ADD) begin
            total <= total + {2'b00, quotient};
        end
    end

    always @(posedge clk) begin
        if ((job_state == JOB_ITEM) & item_divide) begin
            remainder <= {1'b0, item_rate};
            step <= 5'd21;
        end else if (job_state == JOB_DIVIDE) begin
            remainder <= quotient_bit ? reduced[16:0] : doubled[16:0];
            quotient <= {quotient[20:0], quotient_bit};
            step <= step - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (job_state == JOB_ADD) begin
            share_candidate[item] <= quotient;
        end
    end

    // Result of a job
    wire decide = job_state == JOB_DECIDE;
    wire commit = decide & (job_accept | (~job_is_port & ~job_enable));

    always @(posedge clk) begin
        if (rst) begin
            port_job_done <= 2'd0;
        end else begin
            port_job_done[0] <= decide & job_is_port & ~job_port;
            port_job_done[1] <= decide & job_is_port & job_port;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            config_enable <= 4'd0;
            config_port <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                config_rate[i] <= 16'd0;
                share_shadow[i] <= 22'd0;
            end
        end else if (commit) begin
            if (job_is_port) begin
                for (i = 0; i < 4; i = i + 1) begin
                    if (config_enable[i] & (config_port[i] == job_port)) begin
                        share_shadow[i] <= share_candidate[i];
                    end
                end
            end else begin
                config_enable[job_stream] <= job_enable;
                config_port[job_stream] <= job_port;
                config_rate[job_stream] <= job_rate;
                if (job_enable) begin
                    share_shadow[job_stream] <= share_candidate[job_stream];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stream_refused <= 4'd0;
            port_refused <= 2'd0;
        end else if (decide) begin
            if (~job_is_port) begin
                stream_refused[job_stream] <= ~commit;
            end
            if (job_is_port | job_enable) begin
                port_refused[job_port] <= ~commit;
            end
        end
    end

    // Loads into pace_state
    wire [1:0] apply_ok = ~port_reading | (port_boundary & ~port_lock);
    wire [3:0] release_needed;
    wire [3:0] take;
    wire [3:0] release_now;
    wire [3:0] finish_disable;
    wire [3:0] old_port_quiet;
    wire [1:0] applying;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            assign release_needed[s] = active_enable[s] & (~config_enable[s] | (active_port[s] != config_port[s]));
            assign old_port_quiet[s] = ~port_inflight[4*active_port[s] + s];
            assign release_now[s] = update_pending[s] & release_needed[s] & apply_ok[active_port[s]];
            assign take[s] = update_pending[s] & ~release_needed[s] & config_enable[s] & (active_enable[s] | old_port_quiet[s]) & apply_ok[config_port[s]];
            assign finish_disable[s] = update_pending[s] & ~active_enable[s] & ~config_enable[s] & old_port_quiet[s];
            assign load[s] = release_now[s] | take[s];
            assign load_enable[s] = take[s];
            assign load_port[s] = take[s] ? config_port[s] : active_port[s];
            assign load_share[22*s +: 22] = take[s] ? share_shadow[s] : 22'd0;
        end
    endgenerate

    assign applying[0] = |(load & ~load_port);
    assign applying[1] = |(load & load_port);
    assign port_change = port_boundary & (change_mark | applying);

    always @(posedge clk) begin
        if (rst) begin
            update_pending <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (commit & job_is_port & config_enable[i] & (config_port[i] == job_port)) begin
                    update_pending[i] <= 1'b1;
                end else if (commit & ~job_is_port & (job_stream == i[1:0])) begin
                    update_pending[i] <= 1'b1;
                end else if (take[i] | finish_disable[i]) begin
                    update_pending[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stream_moving <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (commit & ~job_is_port & (job_stream == i[1:0])) begin
                    stream_moving[i] <= active_enable[i] & job_enable & (active_port[i] != job_port);
                end else if (take[i] | finish_disable[i]) begin
                    stream_moving[i] <= 1'b0;
                end
            end
        end
    end

    // A port change holds its shares back until the port stops reading, so that
    // they never take effect at a boundary of the old rate.
    always @(posedge clk) begin
        if (rst) begin
            port_lock <= 2'd0;
            reading_before <= 2'd0;
            change_mark <= 2'd0;
        end else begin
            reading_before <= port_reading;
            for (i = 0; i < 2; i = i + 1) begin
                if (commit & job_is_port & (job_port == i[0])) begin
                    port_lock[i] <= 1'b1;
                end else if (port_reading[i] & ~reading_before[i]) begin
                    port_lock[i] <= 1'b0;
                end
                if (port_boundary[i]) begin
                    change_mark[i] <= 1'b0;
                end else if (applying[i]) begin
                    change_mark[i] <= 1'b1;
                end
            end
        end
    end

endmodule
