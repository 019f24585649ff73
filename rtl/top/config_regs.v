// Configuration registers and state changes
module config_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [4:0]  ring_address,
    input  wire [31:0] ring_data,
    input  wire        reset_seen,
    output wire        acknowledge,
    output wire        accepting,
    output wire [31:0] response_data,
    input  wire [7:0]  slice_link_up,
    input  wire [7:0]  slice_idle,
    input  wire [7:0]  slice_pattern_loaded,
    input  wire        lanes_idle,
    input  wire        arbiter_idle,
    output wire        accept_enable,
    output wire [2:0]  cfg_func,
    output wire        cfg_write,
    output wire        cfg_format,
    output wire [23:0] cfg_base,
    output wire        cmd_flush,
    output wire        cmd_invalidate,
    output wire        table_write,
    output wire [3:0]  table_entry,
    output wire [31:0] table_data,
    output wire [3:0]  table_read_entry,
    input  wire [31:0] table_read_data,
    output wire        load_pattern,
    output wire [1:0]  active_pattern
);

    localparam [2:0] RESTART = 3'd0;
    localparam [2:0] OPEN = 3'd1;
    localparam [2:0] DRAIN = 3'd2;
    localparam [2:0] FLUSH = 3'd3;
    localparam [2:0] INVALIDATE = 3'd4;
    localparam [2:0] FINISH = 3'd5;
    localparam [2:0] LOAD = 3'd6;

    // Each wait also covers the quiet and loaded registers below, and the
    // register stage between here and the lanes or the slices. A drain waits
    // for the ready flops to fall, a command for the two cycles before idle
    // is valid, and a load for the two cycles after pattern word 7.
    localparam [3:0] DRAIN_WAIT = 4'd4;
    localparam [3:0] COMMAND_WAIT = 4'd5;
    localparam [3:0] LOAD_WAIT = 4'd12;

    reg  [2:0]  state;
    reg  [3:0]  wait_count;
    reg         open;
    reg         flush_pulse;
    reg         invalidate_pulse;
    reg         load_pulse;
    reg         flush_done;
    reg         invalidate_done;
    reg         quiet;
    reg         loaded;
    reg         links_up;
    reg         acknowledged;
    reg         armed;
    reg         reset_seen_level;
    reg         hold_valid;
    reg  [4:0]  hold_address;
    reg  [31:0] hold_data;
    reg  [31:0] response;
    reg  [2:0]  func;
    reg         write_enable;
    reg         format;
    reg  [1:0]  pattern;
    reg  [23:0] base;
    wire        request_sync;
    wire        reset_seen_sync;
    wire        handshake_clock;
    wire        hold_clock;
    wire        response_clock;
    wire        sequencer_clock;
    wire        register_clock;

    // Ring request capture
    wire capture = request_sync & armed & !acknowledged & !hold_valid;
    wire reset_answered = reset_seen_sync != reset_seen_level;
    wire state_change = ring_write & (ring_address[4] | (ring_address[1:0] != 2'd3));
    wire finish = state == FINISH;
    wire busy = state != OPEN;

    sync_cell request_synchronizer (
        .clk(clk),
        .data_in(ring_request),
        .data_out(request_sync)
    );

    sync_cell reset_seen_synchronizer (
        .clk(clk),
        .data_in(reset_seen),
        .data_out(reset_seen_sync)
    );

    // Arm after a reset only at a change of reset_seen from its level in the
    // reset's last cycle. The ring changes it only while no request is up, so
    // a request that the ring may still answer RESET is never captured.
    clock_gate handshake_gate (
        .clk(clk),
        .enable(!rst_n | (request_sync ^ acknowledged) | !armed | finish),
        .test_enable(scan_en),
        .gated_clk(handshake_clock)
    );

    always @(posedge handshake_clock) begin
        if (!rst_n) begin
            acknowledged <= 1'b0;
            armed <= 1'b0;
            reset_seen_level <= reset_seen_sync;
            hold_valid <= 1'b0;
        end else begin
            acknowledged <= capture | (acknowledged & request_sync);
            armed <= armed | (reset_answered & !request_sync);
            hold_valid <= (hold_valid & !finish) | (capture & state_change);
        end
    end

    clock_gate hold_gate (
        .clk(clk),
        .enable(capture & state_change),
        .test_enable(scan_en),
        .gated_clk(hold_clock)
    );

    always @(posedge hold_clock) begin
        hold_address <= ring_address;
        hold_data <= ring_data;
    end

    // Read data
    wire [31:0] control_word = {22'd0, pattern, 3'd0, format, write_enable, func};
    wire [31:0] base_word = {8'd0, base};
    wire [31:0] status_word = {29'd0, invalidate_done, flush_done, busy};
    wire [31:0] low_word = ring_address[0] ? base_word : control_word;
    wire [31:0] high_word = ring_address[0] ? status_word : 32'd0;
    wire [31:0] register_word = ring_address[1] ? high_word : low_word;
    wire [31:0] read_word = ring_address[4] ? table_read_data : register_word;

    clock_gate response_gate (
        .clk(clk),
        .enable(capture & !ring_write),
        .test_enable(scan_en),
        .gated_clk(response_clock)
    );

    always @(posedge response_clock) begin
        response <= read_word;
    end

    // Held write decode
    wire hold_pattern = hold_address[4];
    wire hold_control = !hold_address[4] & (hold_address[1:0] == 2'd0);
    wire hold_base = !hold_address[4] & (hold_address[1:0] == 2'd1);
    wire hold_command = !hold_address[4] & (hold_address[1:0] == 2'd2);
    wire format_change = hold_control & (hold_data[4] != format);
    wire pattern_change = hold_control & (hold_data[9:8] != pattern);
    wire active_entry = hold_pattern & (hold_address[3:2] == pattern);
    wire buffer_change = hold_base | format_change;
    wire flush_needed = hold_command ? hold_data[0] : buffer_change;
    wire invalidate_needed = hold_command ? hold_data[1] : buffer_change;
    wire reload = pattern_change | active_entry;
    wire settled = wait_count == 4'd0;

    // State change sequencer
    clock_gate sequencer_gate (
        .clk(clk),
        .enable(!rst_n | busy | hold_valid),
        .test_enable(scan_en),
        .gated_clk(sequencer_clock)
    );

    always @(posedge sequencer_clock) begin
        if (!rst_n) begin
            state <= RESTART;
            wait_count <= 4'd0;
            open <= 1'b0;
            flush_pulse <= 1'b0;
            invalidate_pulse <= 1'b0;
            load_pulse <= 1'b0;
            flush_done <= 1'b0;
            invalidate_done <= 1'b0;
            quiet <= 1'b0;
            loaded <= 1'b0;
            links_up <= 1'b0;
        end else begin
            quiet <= lanes_idle & arbiter_idle & (&slice_idle);
            loaded <= &slice_pattern_loaded;
            links_up <= &slice_link_up;
            flush_pulse <= 1'b0;
            invalidate_pulse <= 1'b0;
            load_pulse <= 1'b0;

            if (!settled) begin
                wait_count <= wait_count - 4'd1;
            end

            case (state)
                RESTART: begin
                    if (links_up) begin
                        state <= LOAD;
                        load_pulse <= 1'b1;
                        wait_count <= LOAD_WAIT;
                    end
                end

                OPEN: begin
                    if (hold_valid) begin
                        state <= DRAIN;
                        open <= 1'b0;
                        wait_count <= DRAIN_WAIT;
                    end
                end

                DRAIN: begin
                    if (settled & quiet) begin
                        if (flush_needed) begin
                            state <= FLUSH;
                            flush_pulse <= 1'b1;
                            wait_count <= COMMAND_WAIT;
                            flush_done <= 1'b0;
                            invalidate_done <= 1'b0;
                        end else if (invalidate_needed) begin
                            state <= INVALIDATE;
                            invalidate_pulse <= 1'b1;
                            wait_count <= COMMAND_WAIT;
                            flush_done <= 1'b0;
                            invalidate_done <= 1'b0;
                        end else begin
                            state <= FINISH;
                        end
                    end
                end

                FLUSH: begin
                    if (settled & quiet) begin
                        flush_done <= 1'b1;

                        if (invalidate_needed) begin
                            state <= INVALIDATE;
                            invalidate_pulse <= 1'b1;
                            wait_count <= COMMAND_WAIT;
                        end else begin
                            state <= FINISH;
                        end
                    end
                end

                INVALIDATE: begin
                    if (settled & quiet) begin
                        invalidate_done <= 1'b1;
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (reload) begin
                        state <= LOAD;
                        load_pulse <= 1'b1;
                        wait_count <= LOAD_WAIT;
                    end else begin
                        state <= OPEN;
                        open <= 1'b1;
                    end
                end

                LOAD: begin
                    if (settled & loaded) begin
                        state <= OPEN;
                        open <= 1'b1;
                    end
                end

                default: begin
                    state <= RESTART;
                end
            endcase
        end
    end

    // Depth state, applied at the end of a state change
    clock_gate register_gate (
        .clk(clk),
        .enable(!rst_n | finish),
        .test_enable(scan_en),
        .gated_clk(register_clock)
    );

    always @(posedge register_clock) begin
        if (!rst_n) begin
            func <= 3'd0;
            write_enable <= 1'b0;
            format <= 1'b0;
            pattern <= 2'd0;
            base <= 24'd0;
        end else begin
            if (hold_control) begin
                func <= hold_data[2:0];
                write_enable <= hold_data[3];
                format <= hold_data[4];
                pattern <= hold_data[9:8];
            end

            if (hold_base) begin
                base <= hold_data[23:0];
            end
        end
    end

    assign acknowledge = acknowledged;
    assign accepting = armed;
    assign response_data = response;
    assign accept_enable = open;
    assign cfg_func = func;
    assign cfg_write = write_enable;
    assign cfg_format = format;
    assign cfg_base = base;
    assign cmd_flush = flush_pulse;
    assign cmd_invalidate = invalidate_pulse;
    assign table_write = finish & hold_pattern;
    assign table_entry = hold_address[3:0];
    assign table_data = hold_data;
    assign table_read_entry = ring_address[3:0];
    assign load_pattern = load_pulse;
    assign active_pattern = pattern;

endmodule
