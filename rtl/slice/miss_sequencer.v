// Miss and command sequencer
module miss_sequencer #(
    parameter EVAL_LANES = 16
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             cmd_flush,
    input             cmd_invalidate,
    output reg        idle,
    input             front_empty,
    input             pipeline_empty,
    input             head_valid,
    input      [15:0] head_tile,
    input             lookup_hit,
    input             mask_room,
    output            issue,
    output            issue_internal,
    output            issue_last,
    output            pop,
    output            mask_issue,
    output     [3:0]  rebuild_quad,
    output reg [15:0] miss_tile,
    output reg [2:0]  victim,
    input      [2:0]  victim_choice,
    input             selected_valid,
    input             selected_dirty,
    input             selected_fit,
    input      [15:0] selected_tile,
    input             dirty_found,
    input      [2:0]  dirty_slot,
    input             pattern_uniform,
    output            fill_done,
    output            clean,
    output            invalidate,
    output            read_window,
    output     [6:0]  read_next,
    output reg        bank_read_delay,
    output            capture_base,
    output            clear_fits,
    output            check_group,
    input             all_fit,
    output            send_half,
    output            send_header,
    output     [1:0]  part,
    output     [3:0]  group_high,
    output reg [1:0]  encoding,
    input             credit_available,
    output            read_outstanding,
    input             beat_take,
    input             beat_valid,
    input      [1:0]  beat_encoding,
    output            fill_capture_base,
    output            fill_delta,
    output            fill_write,
    output     [7:0]  fill_banks,
    output     [3:0]  fill_quad,
    input      [23:0] cfg_base,
    output reg        l2_req_valid,
    output reg        l2_req_write,
    output reg [29:0] l2_req_addr,
    output reg [5:0]  l2_req_len,
    input             l2_grant
);

    localparam SPLIT = EVAL_LANES == 8;

    localparam RUN            = 4'd0;
    localparam DRAIN          = 4'd1;
    localparam SCAN           = 4'd2;
    localparam EVICT_START    = 4'd3;
    localparam EVICT_CHECK    = 4'd4;
    localparam EVICT_REQUEST  = 4'd5;
    localparam EVICT_HEADER   = 4'd6;
    localparam EVICT_DATA     = 4'd7;
    localparam HEADER_REQUEST = 4'd8;
    localparam HEADER_WAIT    = 4'd9;
    localparam DATA_REQUEST   = 4'd10;
    localparam DATA_WAIT      = 4'd11;
    localparam REBUILD        = 4'd12;
    localparam REBUILD_DRAIN  = 4'd13;
    localparam FILL_DONE      = 4'd14;

    localparam ENCODING_RAW   = 2'd0;
    localparam ENCODING_DELTA = 2'd1;
    localparam ENCODING_PLANE = 2'd2;

    reg  [3:0] state;
    reg  [3:0] next_state;
    reg        flush_pending;
    reg        invalidate_pending;
    reg        flushing;
    reg        second_half;
    reg  [4:0] read_count;
    reg        word_ready;
    reg  [1:0] step;
    reg        base_done;
    reg  [4:0] data_index;
    reg  [5:0] beats_left;
    reg  [3:0] rebuild_count;
    reg [23:0] buffer_base;
    wire       state_clock;
    wire       register_clock;
    wire       request_clock;

    wire run = state == RUN;
    wire command_pending = flush_pending | invalidate_pending;
    wire granted = l2_req_valid & l2_grant;

    // Issue from the FIFO head, or internal quads of a plane rebuild
    wire head_go = run & head_valid & lookup_hit & (second_half | (mask_room & !command_pending));
    wire miss_go = run & head_valid & !lookup_hit & !second_half & !command_pending;
    wire command_go = run & command_pending & !second_half;

    assign issue_internal = state == REBUILD;
    assign issue = head_go | issue_internal;
    assign issue_last = !SPLIT | second_half;
    assign pop = head_go & issue_last;
    assign mask_issue = head_go & !second_half;
    assign rebuild_quad = rebuild_count;

    // Victim or flush candidate
    wire victim_dirty = selected_valid & selected_dirty;
    wire plane_fit = selected_fit & pattern_uniform;
    wire evict_start = state == EVICT_START;
    wire start_check = evict_start & victim_dirty & !plane_fit;
    wire scan_evict = (state == SCAN) & flush_pending & dirty_found;
    wire scan_finish = (state == SCAN) & !(flush_pending & dirty_found);

    assign invalidate = scan_finish & invalidate_pending;

    // Both passes read one word at a time and finish it in 2 or 4 steps
    wire check_state = state == EVICT_CHECK;
    wire header_state = state == EVICT_HEADER;
    wire data_state = state == EVICT_DATA;
    wire words_done = read_count[4];
    wire raw = encoding == ENCODING_RAW;
    wire last_part = raw ? (step == 2'd3) : step[0];

    assign capture_base = check_state & word_ready & !base_done;
    assign check_group = check_state & word_ready & base_done;
    assign clear_fits = start_check;
    assign send_header = header_state & credit_available;

    wire send_data = data_state & word_ready & credit_available;
    wire check_finish = check_group & step[0];
    wire data_finish = send_data & last_part;
    wire word_finish = check_finish | data_finish;
    wire header_finish = send_header & step[0];
    wire evict_done = (header_finish & (encoding == ENCODING_PLANE)) | (data_finish & words_done);
    wire stream_start = (state == EVICT_REQUEST) & granted & (encoding != ENCODING_PLANE);

    assign send_half = send_header | send_data;
    assign part = step;

    wire       step_clear = start_check | granted | word_finish | header_finish;
    wire       step_advance = check_group | send_half;
    wire [1:0] next_step = step_clear ? 2'd0 : (step_advance ? step + 2'd1 : step);
    assign clean = evict_done;

    wire bank_read = start_check | stream_start | (word_finish & !words_done);

    // Victim or flush candidate for the next evict
    wire choose_victim = (state == DRAIN) & pipeline_empty & !command_pending;
    wire start_evict = choose_victim | scan_evict;
    wire [2:0] next_victim = choose_victim ? victim_choice : (scan_evict ? dirty_slot : victim);

    // The banks register the read address a cycle ahead, because the grant
    // that starts a data pass arrives in the cycle of the read. Reads are
    // three or more cycles apart and the count only wraps to zero between
    // the passes, so its present value serves, except when an evict starts.
    assign read_next = {next_victim, start_evict ? 4'd0 : read_count[3:0]};
    assign read_window = (state == DRAIN) | (state == SCAN) | (state == EVICT_START) | (state == EVICT_CHECK) |
                         (state == EVICT_REQUEST) | (state == EVICT_HEADER) | (state == EVICT_DATA);

    // Fill beats
    wire header_arrived = (state == HEADER_WAIT) & beat_valid;
    wire header_plane = beat_encoding == ENCODING_PLANE;
    wire header_delta = beat_encoding == ENCODING_DELTA;
    wire data_arrived = (state == DATA_WAIT) & beat_valid;
    wire data_last = fill_delta ? (data_index == 5'd15) : (data_index == 5'd31);

    assign fill_capture_base = header_arrived & header_delta;
    assign fill_delta = encoding == ENCODING_DELTA;
    assign fill_write = data_arrived;
    assign fill_quad = fill_delta ? data_index[3:0] : data_index[4:1];
    assign fill_banks = fill_delta ? 8'hFF : (data_index[0] ? 8'hF0 : 8'h0F);

    // Count each beat at the decoder's registered take, which keeps the fill
    // inputs off the counter. A beat taken but not yet counted is left out,
    // or a beat right behind a read's last would be taken as well.
    assign read_outstanding = (beats_left != 6'd0) & !(beat_take & (beats_left == 6'd1));
    assign fill_done = state == FILL_DONE;

    // Requests
    wire request_plane = evict_start & victim_dirty & plane_fit;
    wire request_checked = check_finish & words_done;
    wire request_evict = request_plane | request_checked;
    wire request_header = (evict_start & !victim_dirty) | (evict_done & !flushing);
    wire request_data = header_arrived & !header_plane;
    wire request_load = request_evict | request_header | request_data;

    // A request loaded in EVICT_START or EVICT_CHECK is a write exactly when
    // the victim is dirty, so the address need not wait for the plane fit
    wire        request_write = evict_start ? victim_dirty : check_state;
    wire [15:0] request_tile = request_write ? selected_tile : miss_tile;
    wire [23:0] slot_address = buffer_base + {8'd0, request_tile};
    wire [5:0]  evict_length = request_plane ? 6'd0 : (all_fit ? 6'd16 : 6'd32);
    wire [5:0]  read_length = request_data ? (header_delta ? 6'd15 : 6'd31) : 6'd0;

    // Next state
    always @(*) begin
        next_state = state;
        case (state)
            RUN: begin
                if (command_go | miss_go) begin
                    next_state = DRAIN;
                end
            end
            DRAIN: begin
                if (pipeline_empty) begin
                    next_state = command_pending ? SCAN : EVICT_START;
                end
            end
            SCAN: begin
                next_state = scan_evict ? EVICT_START : RUN;
            end
            EVICT_START: begin
                if (!victim_dirty) begin
                    next_state = HEADER_REQUEST;
                end else if (plane_fit) begin
                    next_state = EVICT_REQUEST;
                end else begin
                    next_state = EVICT_CHECK;
                end
            end
            EVICT_CHECK: begin
                if (request_checked) begin
                    next_state = EVICT_REQUEST;
                end
            end
            EVICT_REQUEST: begin
                if (granted) begin
                    next_state = EVICT_HEADER;
                end
            end
            EVICT_HEADER: begin
                if (header_finish) begin
                    if (encoding != ENCODING_PLANE) begin
                        next_state = EVICT_DATA;
                    end else begin
                        next_state = flushing ? SCAN : HEADER_REQUEST;
                    end
                end
            end
            EVICT_DATA: begin
                if (evict_done) begin
                    next_state = flushing ? SCAN : HEADER_REQUEST;
                end
            end
            HEADER_REQUEST: begin
                if (granted) begin
                    next_state = HEADER_WAIT;
                end
            end
            HEADER_WAIT: begin
                if (beat_valid) begin
                    next_state = header_plane ? REBUILD : DATA_REQUEST;
                end
            end
            DATA_REQUEST: begin
                if (granted) begin
                    next_state = DATA_WAIT;
                end
            end
            DATA_WAIT: begin
                if (data_arrived & data_last) begin
                    next_state = FILL_DONE;
                end
            end
            REBUILD: begin
                if (issue_last & (rebuild_count == 4'd15)) begin
                    next_state = REBUILD_DRAIN;
                end
            end
            REBUILD_DRAIN: begin
                if (pipeline_empty) begin
                    next_state = FILL_DONE;
                end
            end
            default: begin
                next_state = RUN;
            end
        endcase
    end

    // Idle once nothing is queued, in flight or pending
    wire idle_next = run & !command_pending & !cmd_flush & !cmd_invalidate & front_empty & pipeline_empty & !second_half;

    // State and counters; the gate closes only while idle stays set
    clock_gate state_gate (
        .clk         (clk),
        .enable      (!rst_n | !(idle & idle_next)),
        .test_enable (scan_en),
        .gated_clk   (state_clock)
    );

    always @(posedge state_clock) begin
        if (!rst_n) begin
            state <= RUN;
            flush_pending <= 1'b0;
            invalidate_pending <= 1'b0;
            second_half <= 1'b0;
            word_ready <= 1'b0;
            bank_read_delay <= 1'b0;
            beats_left <= 6'd0;
            idle <= 1'b0;
        end else begin
            state <= next_state;
            flush_pending <= cmd_flush | (flush_pending & !scan_finish);
            invalidate_pending <= cmd_invalidate | (invalidate_pending & !scan_finish);
            second_half <= SPLIT & (second_half ^ issue);
            word_ready <= (word_ready & !word_finish) | bank_read_delay;
            bank_read_delay <= bank_read;
            idle <= idle_next;

            if (granted & !l2_req_write) begin
                beats_left <= l2_req_len + 6'd1;
            end else if (beat_take) begin
                beats_left <= beats_left - 6'd1;
            end
        end
    end

    // Registers that every sequence sets before it reads them. The base is
    // static until the sequence ends, so a copy taken at its start spares
    // the request address the input path.
    clock_gate register_gate (
        .clk         (clk),
        .enable      (!run | miss_go | command_go),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    always @(posedge register_clock) begin
        if (miss_go) begin
            miss_tile <= head_tile;
        end

        if (run) begin
            buffer_base <= cfg_base;
        end

        victim <= next_victim;

        if (choose_victim) begin
            flushing <= 1'b0;
        end else if (scan_evict) begin
            flushing <= 1'b1;
        end

        if (start_evict | request_evict) begin
            read_count <= 5'd0;
        end else if (bank_read) begin
            read_count <= read_count + 5'd1;
        end

        step <= next_step;

        if (start_check) begin
            base_done <= 1'b0;
        end else if (capture_base) begin
            base_done <= 1'b1;
        end

        if (request_plane) begin
            encoding <= ENCODING_PLANE;
        end else if (request_checked) begin
            encoding <= all_fit ? ENCODING_DELTA : ENCODING_RAW;
        end else if (header_arrived) begin
            encoding <= header_delta ? ENCODING_DELTA : ENCODING_RAW;
        end

        if (request_data) begin
            data_index <= 5'd0;
        end else if (data_arrived) begin
            data_index <= data_index + 5'd1;
        end

        if (header_arrived) begin
            rebuild_count <= 4'd0;
        end else if (issue_internal & issue_last) begin
            rebuild_count <= rebuild_count + 4'd1;
        end
    end

    // Copies of the step's low bit select the encoder's group, one for each
    // bank column, so that the fit check does not wait for a fan-out of 256.
    // Each copy has its own clock gate, or synthesis would merge them.
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : group_copy
            wire copy_clock;
            reg  high;

            clock_gate copy_gate (
                .clk         (clk),
                .enable      (!run | miss_go | command_go),
                .test_enable (scan_en),
                .gated_clk   (copy_clock)
            );

            always @(posedge copy_clock) begin
                high <= next_step[0];
            end

            assign group_high[column] = high;
        end
    endgenerate

    // L2 request, held until granted
    clock_gate request_gate (
        .clk         (clk),
        .enable      (!rst_n | request_load | granted),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        if (!rst_n) begin
            l2_req_valid <= 1'b0;
        end else if (request_load) begin
            l2_req_valid <= 1'b1;
        end else if (granted) begin
            l2_req_valid <= 1'b0;
        end

        if (request_load) begin
            l2_req_write <= request_write;
            l2_req_addr <= {slot_address, 5'd0, request_data};
            l2_req_len <= request_write ? evict_length : read_length;
        end
    end

endmodule
