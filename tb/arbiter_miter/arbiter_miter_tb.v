// L2 arbiter miter
//
// The arbiter (l2_arbiter) and its copy at the RTL freeze (l2_arbiter_frozen)
// each get their own models of the eight slices and of the L2, which follow
// one shared script. The L2 requests, grants, evict credits and fill beats of
// the two sides must agree in order and content. Every transaction of the
// present arbiter must come 0 to LAG_LIMIT cycles after the frozen one's, and
// the lag of a grant may exceed that of the grant before it by GRANT_STEP.
//
// The models keep these input rules:
// - A slice holds one request at a time, with its fields, until the grant and
//   drops it in the cycle after. It has at most one read outstanding (Depth
//   unit interface, section L2 fill and evict port).
// - After a write grant the slice sends 2(len+1) halves, low half first, one
//   for each evict_credit pulse received, from its own output register, and
//   drives evict_data to 0 while evict_valid is 0. A read's beats arrive on
//   fill_* (Depth unit interface, section Slice partition ports).
// - A slice whose miss evicts raises its read only after its last half has
//   left, so the evict reaches the L2 first (Depth unit interface, section
//   Cache and ordering).
// - Slices 0, 1, 5 and 6 (rows 0 and 1) take their beats from fill_low_* and
//   the other slices from fill_*, both with fill_valid and fill_id a cycle
//   ahead of fill_data (Depth unit specification, section Flow control). The
//   frozen arbiter drives one bus for all slices, with all three together.
// - The L2 grants up to 15 credits, one a cycle, once it sees l2_link_up high,
//   and returns one pulse for each request that it takes out of its buffer.
//   It applies requests in order and returns l2_req_len + 1 beats for each
//   read, in request order, never interleaved, with gaps (Depth unit
//   interface, section L2 fill and evict port, and Depth unit specification,
//   section Flow control).
// - rst_n stays low for at least 8 cycles, and the L2 is in reset in the same
//   cycles (Depth unit interface, section L2 fill and evict port).
//
// The order between slices that miss in different cycles is free (Depth unit
// interface, section Cache and ordering). Because the registered choice sends
// a write burst a cycle later, the two arbiters can break such a race
// differently, so the script avoids races. Each slice in a wave raises its
// first request in the wave's first cycle, and a wave starts only when both
// sides are idle. A wave that can run out of L2 credits holds reads only or
// writes only, because a write may pass a read that waits for a credit.
// A reset in mid-wave cuts both sides. The frozen side's transactions past
// the present side's last one are dropped and counted, and a present
// transaction without a frozen one is a mismatch. A frozen transaction that
// the present side has not matched within LAG_LIMIT cycles is a mismatch as
// well, so a reset cannot hide a stall.
`timescale 1ns/1ps
module arbiter_miter_tb;
    localparam FROZEN = 0;
    localparam PRESENT = 1;
    localparam REQUESTS = 0;
    localparam GRANTS = 1;
    localparam CREDITS = 2;
    localparam FILLS = 3;
    localparam LOW_FILLS = 4;
    localparam STREAMS = 5;
    localparam LOG_DEPTH = 1024;
    localparam [7:0] LOW_ROWS = 8'b0110_0011;
    localparam WAVE_LIMIT = 20000;

    // A wave holds at most 16 grants, an evict and a read for each slice. Each
    // grant can hold the later ones back by a cycle (a write's choice cycle, or
    // a read credit that returns a cycle later), and after a reset the present
    // arbiter takes requests a cycle later. The request register adds one
    // cycle and the fill registers of rows 0 and 1 two, so 15 + 1 + 1 + 2.
    localparam LAG_LIMIT = 19;

    // For the same reason a grant's lag exceeds the grant before it by at
    // most a cycle. The first grant of a reset counts from 0.
    localparam GRANT_STEP = 1;

    localparam IDLE = 0;
    localparam WRITE_UP = 1;
    localparam WRITE_SEND = 2;
    localparam READ_RAISE = 3;
    localparam READ_UP = 4;
    localparam READ_FILL = 5;
    localparam DONE = 6;

    localparam NONE = 0;
    localparam READ = 1;
    localparam EVICT_READ = 2;
    localparam EVICT = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;

    // Arbiter inputs, one set per side
    reg [7:0]    request_valid [0:1];
    reg [7:0]    request_write [0:1];
    reg [239:0]  request_address [0:1];
    reg [47:0]   request_length [0:1];
    reg [7:0]    evict_valid [0:1];
    reg [1023:0] evict_data [0:1];
    reg          l2_req_credit [0:1];
    reg          l2_fill_valid [0:1];
    reg [2:0]    l2_fill_id [0:1];
    reg [255:0]  l2_fill_data [0:1];

    wire [7:0]   frozen_grant;
    wire [7:0]   frozen_evict_credit;
    wire         frozen_fill_valid;
    wire [2:0]   frozen_fill_id;
    wire [255:0] frozen_fill_data;
    wire         frozen_idle;
    wire         frozen_link_up;
    wire         frozen_req_valid;
    wire         frozen_req_write;
    wire [29:0]  frozen_req_addr;
    wire [5:0]   frozen_req_len;
    wire [2:0]   frozen_req_id;
    wire [255:0] frozen_req_data;

    wire [7:0]   present_grant;
    wire [7:0]   present_evict_credit;
    wire         present_fill_valid;
    wire [2:0]   present_fill_id;
    wire [255:0] present_fill_data;
    wire         present_fill_low_valid;
    wire [2:0]   present_fill_low_id;
    wire [255:0] present_fill_low_data;
    wire         present_idle;
    wire         present_link_up;
    wire         present_req_valid;
    wire         present_req_write;
    wire [29:0]  present_req_addr;
    wire [5:0]   present_req_len;
    wire [2:0]   present_req_id;
    wire [255:0] present_req_data;

    l2_arbiter_frozen frozen (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .request_valid(request_valid[FROZEN]),
        .request_write(request_write[FROZEN]),
        .request_address(request_address[FROZEN]),
        .request_length(request_length[FROZEN]),
        .grant(frozen_grant),
        .evict_credit(frozen_evict_credit),
        .evict_valid(evict_valid[FROZEN]),
        .evict_data(evict_data[FROZEN]),
        .fill_valid(frozen_fill_valid),
        .fill_id(frozen_fill_id),
        .fill_data(frozen_fill_data),
        .idle(frozen_idle),
        .l2_link_up(frozen_link_up),
        .l2_req_valid(frozen_req_valid),
        .l2_req_write(frozen_req_write),
        .l2_req_addr(frozen_req_addr),
        .l2_req_len(frozen_req_len),
        .l2_req_id(frozen_req_id),
        .l2_req_data(frozen_req_data),
        .l2_req_credit(l2_req_credit[FROZEN]),
        .l2_fill_valid(l2_fill_valid[FROZEN]),
        .l2_fill_id(l2_fill_id[FROZEN]),
        .l2_fill_data(l2_fill_data[FROZEN])
    );

    l2_arbiter present (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .request_valid(request_valid[PRESENT]),
        .request_write(request_write[PRESENT]),
        .request_address(request_address[PRESENT]),
        .request_length(request_length[PRESENT]),
        .grant(present_grant),
        .evict_credit(present_evict_credit),
        .evict_valid(evict_valid[PRESENT]),
        .evict_data(evict_data[PRESENT]),
        .fill_valid(present_fill_valid),
        .fill_id(present_fill_id),
        .fill_data(present_fill_data),
        .fill_low_valid(present_fill_low_valid),
        .fill_low_id(present_fill_low_id),
        .fill_low_data(present_fill_low_data),
        .idle(present_idle),
        .l2_link_up(present_link_up),
        .l2_req_valid(present_req_valid),
        .l2_req_write(present_req_write),
        .l2_req_addr(present_req_addr),
        .l2_req_len(present_req_len),
        .l2_req_id(present_req_id),
        .l2_req_data(present_req_data),
        .l2_req_credit(l2_req_credit[PRESENT]),
        .l2_fill_valid(l2_fill_valid[PRESENT]),
        .l2_fill_id(l2_fill_id[PRESENT]),
        .l2_fill_data(l2_fill_data[PRESENT])
    );

    // Run control and counts
    integer seed, first_seed, cycles, cycle, errors, cut;
    integer waves, resets, mid_resets, sends, writes, reads, beats;
    integer gap_left, reset_left, wave_begin, wave_reset;
    reg     resetting, wave_running, wave_start, wave_tight;
    reg     [31:0] wave_salt, epoch_salt;
    integer epoch_credits;

    // Wave script, shared by both sides
    reg [1:0]  script_kind [0:7];
    reg [29:0] script_write_address [0:7];
    reg [5:0]  script_write_length [0:7];
    reg [29:0] script_read_address [0:7];
    reg [5:0]  script_read_length [0:7];
    reg [2:0]  script_read_gap [0:7];

    // Arbiter outputs of the last cycle, per side
    reg [7:0]   grant_seen [0:1];
    reg [7:0]   credit_seen [0:1];
    reg         link_seen [0:1];
    reg         idle_seen [0:1];
    reg         request_seen [0:1];
    reg         request_write_seen [0:1];
    reg [29:0]  request_address_seen [0:1];
    reg [5:0]   request_length_seen [0:1];
    reg [2:0]   request_id_seen [0:1];
    reg         bus_valid_before [0:3];
    reg [2:0]   bus_id_before [0:3];

    // Slice models, index 8 * side + slice
    reg [2:0]   phase [0:15];
    reg         valid_out [0:15];
    reg         write_out [0:15];
    reg [29:0]  address_out [0:15];
    reg [5:0]   length_out [0:15];
    reg [6:0]   half_total [0:15];
    reg [6:0]   halves_left [0:15];
    reg [6:0]   half_number [0:15];
    reg [6:0]   pulses [0:15];
    reg [6:0]   credits_held [0:15];
    reg [15:0]  tries [0:15];
    reg         sending [0:15];
    reg         sending_last [0:15];
    reg [127:0] sending_data [0:15];
    reg         half_valid [0:15];
    reg         half_last [0:15];
    reg [127:0] half_data [0:15];
    reg         evict_out_valid [0:15];
    reg [127:0] evict_out_data [0:15];
    integer     raise_time [0:15];
    reg [6:0]   beats_left [0:15];

    // L2 models, buffers at index 16 * side + entry
    reg         linked [0:1];
    integer     credits_out [0:1];
    integer     pulses_due [0:1];
    integer     last_activity [0:1];
    integer     request_number [0:1];
    integer     last_takeout [0:1];
    integer     buffer_head [0:1];
    integer     buffer_count [0:1];
    integer     buffer_time [0:31];
    reg         buffer_read [0:31];
    reg [2:0]   buffer_id [0:31];
    reg [29:0]  buffer_address [0:31];
    reg [5:0]   buffer_length [0:31];
    integer     buffer_number [0:31];
    integer     read_head [0:1];
    integer     read_count [0:1];
    integer     read_time [0:31];
    reg [2:0]   read_id [0:31];
    reg [29:0]  read_address [0:31];
    reg [5:0]   read_length [0:31];
    reg         engine_busy [0:1];
    reg [2:0]   engine_id [0:1];
    reg [29:0]  engine_address [0:1];
    reg [6:0]   engine_beats [0:1];
    reg [6:0]   engine_beat [0:1];
    integer     engine_time [0:1];
    integer     beat_number [0:1];

    // Transaction logs, index ((side * STREAMS) + stream) * LOG_DEPTH + entry
    reg [295:0] log_value [0:2 * STREAMS * LOG_DEPTH - 1];
    integer     log_time [0:2 * STREAMS * LOG_DEPTH - 1];
    integer     written [0:2 * STREAMS - 1];
    integer     compared [0:STREAMS - 1];
    integer     lag_low [0:STREAMS - 1];
    integer     lag_high [0:STREAMS - 1];
    integer     grant_lag;
    reg         overdue [0:STREAMS - 1];

    always #1 clk = ~clk;

    function [31:0] mix(input [31:0] value);
        reg [31:0] x;
        begin
            x = value ^ (value >> 16);
            x = x * 32'h85ebca6b;
            x = x ^ (x >> 13);
            x = x * 32'hc2b2ae35;
            mix = x ^ (x >> 16);
        end
    endfunction

    function [127:0] half_value(input integer slice, input integer half);
        integer word;
        begin
            for (word = 0; word < 4; word = word + 1) begin
                half_value[32 * word +: 32] = mix(wave_salt ^ (slice << 24) ^ (half << 8) ^ word);
            end
        end
    endfunction

    function [255:0] beat_value(input [29:0] address);
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                beat_value[32 * word +: 32] = mix(epoch_salt ^ mix({address, 2'b00}) ^ word);
            end
        end
    endfunction

    function [8 * 24:1] stream_name(input integer stream);
        case (stream)
            REQUESTS: stream_name = "L2 request";
            GRANTS: stream_name = "grant";
            CREDITS: stream_name = "evict credit";
            FILLS: stream_name = "fill beat, rows 2 to 4";
            default: stream_name = "fill beat, rows 0 and 1";
        endcase
    endfunction

    function integer draw(input integer range);
        begin
            draw = {$random(seed)} % range;
        end
    endfunction

    task show_entry(input [8 * 8:1] side_name, input integer stream, input [295:0] value);
        begin
            if (stream == REQUESTS) begin
                $display("arbiter_miter:   %0s: write %b address %h length %0d id %0d data %h", side_name, value[295],
                    value[294:265], value[264:259], value[258:256], value[255:0]);
            end else if (stream == GRANTS || stream == CREDITS) begin
                $display("arbiter_miter:   %0s: slices %b", side_name, value[7:0]);
            end else begin
                $display("arbiter_miter:   %0s: id %0d data %h", side_name, value[258:256], value[255:0]);
            end
        end
    endtask

    // Compare the entries that both sides have logged
    task compare_stream(input integer stream);
        integer frozen_slot, present_slot, lag;
        begin
            while (compared[stream] < written[FROZEN * STREAMS + stream] &&
                   compared[stream] < written[PRESENT * STREAMS + stream]) begin
                frozen_slot = (FROZEN * STREAMS + stream) * LOG_DEPTH + compared[stream] % LOG_DEPTH;
                present_slot = (PRESENT * STREAMS + stream) * LOG_DEPTH + compared[stream] % LOG_DEPTH;
                lag = log_time[present_slot] - log_time[frozen_slot];
                if (log_value[present_slot] !== log_value[frozen_slot]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("arbiter_miter: mismatch at cycle %0d: %0s %0d differs (frozen at cycle %0d, present at cycle %0d)",
                            cycle, stream_name(stream), compared[stream], log_time[frozen_slot], log_time[present_slot]);
                        show_entry("frozen", stream, log_value[frozen_slot]);
                        show_entry("present", stream, log_value[present_slot]);
                    end
                end else if (lag < 0 || lag > LAG_LIMIT) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("arbiter_miter: mismatch at cycle %0d: %0s %0d comes %0d cycles after the frozen one",
                            cycle, stream_name(stream), compared[stream], lag);
                    end
                end else if (stream == GRANTS && lag > grant_lag + GRANT_STEP) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("arbiter_miter: mismatch at cycle %0d: grant %0d comes %0d cycles after the frozen one, the grant before it %0d",
                            cycle, compared[stream], lag, grant_lag);
                    end
                end
                if (stream == GRANTS) grant_lag = lag;
                if (lag < lag_low[stream]) lag_low[stream] = lag;
                if (lag > lag_high[stream]) lag_high[stream] = lag;
                compared[stream] = compared[stream] + 1;
            end
        end
    endtask

    task log_entry(input integer side, input integer stream, input [295:0] value);
        integer slot;
        begin
            slot = (side * STREAMS + stream) * LOG_DEPTH + written[side * STREAMS + stream] % LOG_DEPTH;
            log_value[slot] = value;
            log_time[slot] = cycle;
            written[side * STREAMS + stream] = written[side * STREAMS + stream] + 1;
            if (written[side * STREAMS + stream] - compared[stream] > LOG_DEPTH) begin
                errors = errors + 1;
                $display("arbiter_miter: mismatch at cycle %0d: %0s log of side %0d is %0d entries ahead",
                    cycle, stream_name(stream), side, LOG_DEPTH);
                $finish;
            end
            compare_stream(stream);
        end
    endtask

    // Drop what a reset cut off. The frozen side may be ahead, never the present one.
    task cut_streams;
        integer stream, extra;
        begin
            for (stream = 0; stream < STREAMS; stream = stream + 1) begin
                extra = written[PRESENT * STREAMS + stream] - compared[stream];
                if (extra > 0) begin
                    errors = errors + extra;
                    if (errors <= 10) begin
                        $display("arbiter_miter: mismatch at cycle %0d: %0d %0s entries of the present side have no frozen one at a reset",
                            cycle, extra, stream_name(stream));
                    end
                end
                cut = cut + written[FROZEN * STREAMS + stream] - compared[stream];
                written[FROZEN * STREAMS + stream] = 0;
                written[PRESENT * STREAMS + stream] = 0;
                compared[stream] = 0;
                overdue[stream] = 1'b0;
            end
            grant_lag = 0;
        end
    endtask

    // Flag a frozen transaction that the present side has not matched in time
    task check_overdue(input integer stream);
        integer slot;
        begin
            slot = (FROZEN * STREAMS + stream) * LOG_DEPTH + compared[stream] % LOG_DEPTH;
            if (!overdue[stream] && compared[stream] < written[FROZEN * STREAMS + stream] &&
                cycle - log_time[slot] > LAG_LIMIT) begin
                overdue[stream] = 1'b1;
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("arbiter_miter: mismatch at cycle %0d: %0s %0d of the frozen side, at cycle %0d, has no present one",
                        cycle, stream_name(stream), compared[stream], log_time[slot]);
                    show_entry("frozen", stream, log_value[slot]);
                end
            end
        end
    endtask

    task protocol_error(input integer side, input integer slice, input [8 * 40:1] text);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("arbiter_miter: mismatch at cycle %0d: side %0d slice %0d: %0s", cycle, side, slice, text);
            end
        end
    endtask

    // Draw a wave's script
    task start_wave(input tight_only);
        integer slice, pick;
        reg reads_only;
        begin
            wave_salt = $random(seed);
            wave_tight = tight_only || epoch_credits != 15 || draw(4) == 0;
            reads_only = draw(2);
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (draw(8) < 3) begin
                    script_kind[slice] = NONE;
                end else if (wave_tight) begin
                    script_kind[slice] = reads_only ? READ : EVICT;
                end else begin
                    pick = draw(20);
                    script_kind[slice] = pick < 10 ? READ : (pick < 17 ? EVICT_READ : EVICT);
                end

                pick = draw(4);
                script_write_address[slice] = {draw(32'h00ffffff), 6'd0};
                script_write_length[slice] = pick == 0 ? 6'd0 : (pick == 1 ? 6'd16 : (pick == 2 ? 6'd32 : draw(33)));

                pick = draw(4);
                script_read_address[slice] = {draw(32'h00ffffff), 6'd0} + (pick == 0 ? 30'd0 : 30'd1);
                script_read_length[slice] = pick == 0 ? 6'd0 : (pick == 1 ? 6'd15 : (pick == 2 ? 6'd31 : draw(32)));
                script_read_gap[slice] = draw(5);
            end
            wave_start = 1'b1;
            wave_running = 1'b1;
            wave_begin = cycle;
            wave_reset = draw(10) == 0 ? cycle + draw(400) : -1;
        end
    endtask

    task begin_reset;
        begin
            cut_streams;
            resets = resets + 1;
            resetting = 1'b1;
            wave_running = 1'b0;
            rst_n = 1'b0;
            reset_left = 7 + draw(13);
            epoch_credits = draw(4) == 0 ? 1 + draw(14) : 15;
            epoch_salt = $random(seed);
        end
    endtask

    function quiet(input integer side);
        integer slice;
        begin
            quiet = idle_seen[side] && linked[side] && pulses_due[side] == 0 && buffer_count[side] == 0 &&
                    read_count[side] == 0 && !engine_busy[side] && cycle - last_activity[side] > 4;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (phase[8 * side + slice] != IDLE && phase[8 * side + slice] != DONE) quiet = 0;
            end
        end
    endfunction

    // Reset, waves and gaps
    task control;
        integer slice;
        begin
            wave_start = 1'b0;
            if (resetting) begin
                if (reset_left == 0) begin
                    resetting = 1'b0;
                    rst_n = 1'b1;
                    if (draw(2)) begin
                        start_wave(1'b1);
                    end else begin
                        wave_running = 1'b1;
                        wave_begin = cycle;
                        wave_reset = -1;
                        for (slice = 0; slice < 8; slice = slice + 1) script_kind[slice] = NONE;
                    end
                end else begin
                    reset_left = reset_left - 1;
                end
            end else if (wave_running) begin
                if (quiet(FROZEN) && quiet(PRESENT)) begin
                    wave_running = 1'b0;
                    waves = waves + 1;
                    gap_left = draw(4);
                end else if (cycle - wave_begin > WAVE_LIMIT) begin
                    errors = errors + 1;
                    $display("arbiter_miter: mismatch at cycle %0d: the wave from cycle %0d did not finish (frozen %0d, present %0d)",
                        cycle, wave_begin, quiet(FROZEN), quiet(PRESENT));
                    begin_reset;
                end else if (cycle == wave_reset) begin
                    mid_resets = mid_resets + 1;
                    begin_reset;
                end
            end else if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end else if (draw(50) == 0) begin
                begin_reset;
            end else begin
                start_wave(1'b0);
            end
        end
    endtask

    // Slice model, one step a cycle on last cycle's arbiter outputs
    task step_slice(input integer side, input integer slice);
        integer index;
        reg granted, pulse;
        begin
            index = 8 * side + slice;
            granted = grant_seen[side][slice];
            pulse = credit_seen[side][slice];
            if (!rst_n) begin
                phase[index] = IDLE;
                valid_out[index] = 1'b0;
                credits_held[index] = 7'd0;
                sending[index] = 1'b0;
                half_valid[index] = 1'b0;
                evict_out_valid[index] = 1'b0;
                evict_out_data[index] = 128'd0;
            end else begin
                // Drop the request after its grant
                if (granted) begin
                    if (!valid_out[index]) begin
                        protocol_error(side, slice, "grant without a request");
                    end else if (phase[index] == WRITE_UP) begin
                        phase[index] = WRITE_SEND;
                        half_total[index] = 2 * (length_out[index] + 1);
                        halves_left[index] = 2 * (length_out[index] + 1);
                        half_number[index] = 7'd0;
                        pulses[index] = 7'd0;
                        tries[index] = 16'd0;
                    end else if (phase[index] == READ_UP) begin
                        phase[index] = READ_FILL;
                        beats_left[index] = length_out[index] + 1;
                    end
                    valid_out[index] = 1'b0;
                end

                // Count evict credits
                if (pulse) begin
                    if (phase[index] != WRITE_SEND || pulses[index] == half_total[index]) begin
                        protocol_error(side, slice, "evict credit outside a write burst");
                    end else begin
                        pulses[index] = pulses[index] + 1;
                    end
                end

                // Output register, then the half register
                evict_out_valid[index] = half_valid[index];
                evict_out_data[index] = half_valid[index] ? half_data[index] : 128'd0;
                if (half_valid[index] && half_last[index]) begin
                    if (script_kind[slice] == EVICT_READ) begin
                        phase[index] = READ_RAISE;
                        raise_time[index] = cycle + script_read_gap[slice];
                    end else begin
                        phase[index] = DONE;
                    end
                end
                half_valid[index] = sending[index];
                half_last[index] = sending_last[index];
                half_data[index] = sending_data[index];

                // Send a half against a credit held
                credits_held[index] = credits_held[index] + pulse - sending[index];
                sending[index] = 1'b0;
                if (phase[index] == WRITE_SEND && halves_left[index] != 0 && credits_held[index] != 0) begin
                    if (mix(wave_salt ^ 32'h5bd1e995 ^ (slice << 24) ^ tries[index]) % 4 != 0) begin
                        sending[index] = 1'b1;
                        sending_data[index] = half_value(slice, half_number[index]);
                        half_number[index] = half_number[index] + 1;
                        halves_left[index] = halves_left[index] - 1;
                        sending_last[index] = halves_left[index] == 0;
                    end
                    tries[index] = tries[index] + 1;
                end

                // Raise the read after the evict
                if (phase[index] == READ_RAISE && cycle >= raise_time[index]) begin
                    phase[index] = READ_UP;
                    valid_out[index] = 1'b1;
                    write_out[index] = 1'b0;
                    address_out[index] = script_read_address[slice];
                    length_out[index] = script_read_length[slice];
                end

                // Raise the wave's first request
                if (wave_start && script_kind[slice] != NONE) begin
                    phase[index] = script_kind[slice] == READ ? READ_UP : WRITE_UP;
                    valid_out[index] = 1'b1;
                    write_out[index] = script_kind[slice] != READ;
                    address_out[index] = script_kind[slice] == READ ? script_read_address[slice] : script_write_address[slice];
                    length_out[index] = script_kind[slice] == READ ? script_read_length[slice] : script_write_length[slice];
                end
            end
            request_valid[side][slice] = valid_out[index];
            request_write[side][slice] = write_out[index];
            request_address[side][30 * slice +: 30] = address_out[index];
            request_length[side][6 * slice +: 6] = length_out[index];
            evict_valid[side][slice] = evict_out_valid[index];
            evict_data[side][128 * slice +: 128] = evict_out_data[index];
        end
    endtask

    // L2 model, one step a cycle on last cycle's request
    task step_l2(input integer side);
        integer slot, delay, entry;
        reg [31:0] hash;
        begin
            l2_req_credit[side] = 1'b0;
            l2_fill_valid[side] = 1'b0;
            l2_fill_id[side] = 3'd0;
            l2_fill_data[side] = 256'd0;
            if (!rst_n) begin
                linked[side] = 1'b0;
                credits_out[side] = 0;
                pulses_due[side] = 0;
                request_number[side] = 0;
                last_takeout[side] = 0;
                buffer_count[side] = 0;
                read_count[side] = 0;
                engine_busy[side] = 1'b0;
                beat_number[side] = 0;
                last_activity[side] = cycle;
            end else begin
                // Grant the initial credits once the link is seen up
                if (link_seen[side] && !linked[side]) begin
                    linked[side] = 1'b1;
                    pulses_due[side] = epoch_credits;
                end

                // Buffer a request
                if (request_seen[side]) begin
                    if (credits_out[side] == 0) begin
                        protocol_error(side, request_id_seen[side], "L2 request without a credit");
                    end else begin
                        credits_out[side] = credits_out[side] - 1;
                    end
                    hash = mix(epoch_salt ^ 32'h27d4eb2f ^ request_number[side]);
                    delay = wave_tight ? 4 + hash % 17 : hash % 4;
                    if (cycle + delay <= last_takeout[side]) delay = last_takeout[side] + 1 - cycle;
                    slot = 16 * side + (buffer_head[side] + buffer_count[side]) % 16;
                    buffer_time[slot] = cycle + delay;
                    buffer_read[slot] = !request_write_seen[side];
                    buffer_id[slot] = request_id_seen[side];
                    buffer_address[slot] = request_address_seen[side];
                    buffer_length[slot] = request_length_seen[side];
                    buffer_number[slot] = request_number[side];
                    buffer_count[side] = buffer_count[side] + 1;
                    last_takeout[side] = cycle + delay;
                    request_number[side] = request_number[side] + 1;
                end

                // Take one out and return its credit
                slot = 16 * side + buffer_head[side];
                if (buffer_count[side] != 0 && buffer_time[slot] <= cycle) begin
                    pulses_due[side] = pulses_due[side] + 1;
                    if (buffer_read[slot]) begin
                        entry = 16 * side + (read_head[side] + read_count[side]) % 16;
                        hash = mix(epoch_salt ^ 32'h165667b1 ^ buffer_number[slot]);
                        read_time[entry] = cycle + 1 + hash % 6;
                        read_id[entry] = buffer_id[slot];
                        read_address[entry] = buffer_address[slot];
                        read_length[entry] = buffer_length[slot];
                        read_count[side] = read_count[side] + 1;
                    end
                    buffer_head[side] = (buffer_head[side] + 1) % 16;
                    buffer_count[side] = buffer_count[side] - 1;
                end

                if (pulses_due[side] != 0) begin
                    l2_req_credit[side] = 1'b1;
                    pulses_due[side] = pulses_due[side] - 1;
                    credits_out[side] = credits_out[side] + 1;
                    last_activity[side] = cycle;
                end

                // Start the next read's beats
                slot = 16 * side + read_head[side];
                if (!engine_busy[side] && read_count[side] != 0 && read_time[slot] <= cycle) begin
                    engine_busy[side] = 1'b1;
                    engine_id[side] = read_id[slot];
                    engine_address[side] = read_address[slot];
                    engine_beats[side] = read_length[slot] + 1;
                    engine_beat[side] = 7'd0;
                    engine_time[side] = cycle;
                    read_head[side] = (read_head[side] + 1) % 16;
                    read_count[side] = read_count[side] - 1;
                end

                // Send a beat, with a gap now and then
                if (engine_busy[side] && engine_time[side] <= cycle) begin
                    l2_fill_valid[side] = 1'b1;
                    l2_fill_id[side] = engine_id[side];
                    l2_fill_data[side] = beat_value(engine_address[side] + engine_beat[side]);
                    engine_beat[side] = engine_beat[side] + 1;
                    beat_number[side] = beat_number[side] + 1;
                    last_activity[side] = cycle;
                    hash = mix(epoch_salt ^ 32'h9e3779b9 ^ beat_number[side]) % 8;
                    engine_time[side] = cycle + 1 + (hash < 5 ? 0 : hash - 4);
                    if (engine_beat[side] == engine_beats[side]) engine_busy[side] = 1'b0;
                end
            end
        end
    endtask

    // A beat reaches its slice on the bus that the slice reads
    task deliver(input integer side, input integer bus, input [2:0] id);
        integer index;
        begin
            index = 8 * side + id;
            if (side == FROZEN ? bus == 0 : bus == LOW_ROWS[id]) begin
                if (phase[index] != READ_FILL || beats_left[index] == 0) begin
                    protocol_error(side, id, "fill beat without a read");
                end else begin
                    beats_left[index] = beats_left[index] - 1;
                    if (beats_left[index] == 0) phase[index] = DONE;
                end
            end
        end
    endtask

    // Sample a side's outputs and log its transactions
    task observe(input integer side);
        integer bus, data_lag, slot;
        reg [7:0] grant, credit;
        reg link, idle, valid, write;
        reg [29:0] address;
        reg [5:0] length;
        reg [2:0] id;
        reg [255:0] data;
        reg bus_valid [0:1];
        reg [2:0] bus_id [0:1];
        reg [255:0] bus_data [0:1];
        begin
            if (side == FROZEN) begin
                {grant, credit, link, idle} = {frozen_grant, frozen_evict_credit, frozen_link_up, frozen_idle};
                {valid, write, address, length, id, data} = {frozen_req_valid, frozen_req_write, frozen_req_addr,
                    frozen_req_len, frozen_req_id, frozen_req_data};
                bus_valid[0] = frozen_fill_valid;
                bus_id[0] = frozen_fill_id;
                bus_data[0] = frozen_fill_data;
                bus_valid[1] = frozen_fill_valid;
                bus_id[1] = frozen_fill_id;
                bus_data[1] = frozen_fill_data;
                data_lag = 0;
            end else begin
                {grant, credit, link, idle} = {present_grant, present_evict_credit, present_link_up, present_idle};
                {valid, write, address, length, id, data} = {present_req_valid, present_req_write, present_req_addr,
                    present_req_len, present_req_id, present_req_data};
                bus_valid[0] = present_fill_valid;
                bus_id[0] = present_fill_id;
                bus_data[0] = present_fill_data;
                bus_valid[1] = present_fill_low_valid;
                bus_id[1] = present_fill_low_id;
                bus_data[1] = present_fill_low_data;
                data_lag = 1;
            end

            grant_seen[side] = rst_n ? grant : 8'd0;
            credit_seen[side] = rst_n ? credit : 8'd0;
            link_seen[side] = link;
            idle_seen[side] = idle;
            request_seen[side] = rst_n & valid;
            request_write_seen[side] = write;
            request_address_seen[side] = address;
            request_length_seen[side] = length;
            request_id_seen[side] = id;

            if (rst_n) begin
                if (valid) begin
                    log_entry(side, REQUESTS, {write, address, length, id, data});
                    if (side == PRESENT) begin
                        sends = sends + 1;
                        if (write) writes = writes + 1;
                        else reads = reads + 1;
                    end
                end
                if (grant != 8'd0) log_entry(side, GRANTS, grant);
                if (credit != 8'd0) log_entry(side, CREDITS, credit);
            end

            // Take each beat with its data, which trails the id by data_lag cycles
            for (bus = 0; bus < 2; bus = bus + 1) begin
                slot = 2 * side + bus;
                if (rst_n && data_lag == 0 && bus_valid[bus]) begin
                    log_entry(side, FILLS + bus, {bus_id[bus], bus_data[bus]});
                    deliver(side, bus, bus_id[bus]);
                end
                if (rst_n && data_lag == 1 && bus_valid_before[slot]) begin
                    log_entry(side, FILLS + bus, {bus_id_before[slot], bus_data[bus]});
                    deliver(side, bus, bus_id_before[slot]);
                    if (side == PRESENT && bus == 0) beats = beats + 1;
                end
                bus_valid_before[slot] = rst_n & bus_valid[bus];
                bus_id_before[slot] = bus_id[bus];
            end
        end
    endtask

    integer side, slice, stream;

    initial begin
        errors = 0;
        cut = 0;
        waves = 0;
        resets = 0;
        mid_resets = 0;
        sends = 0;
        writes = 0;
        reads = 0;
        beats = 0;
        cycle = 0;
        gap_left = 0;
        wave_running = 1'b0;
        wave_tight = 1'b1;
        wave_salt = 32'd0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;

        // Clear the models and logs
        for (side = 0; side < 2; side = side + 1) begin
            request_valid[side] = 8'd0;
            request_write[side] = 8'd0;
            request_address[side] = 240'd0;
            request_length[side] = 48'd0;
            evict_valid[side] = 8'd0;
            evict_data[side] = 1024'd0;
            l2_req_credit[side] = 1'b0;
            l2_fill_valid[side] = 1'b0;
            l2_fill_id[side] = 3'd0;
            l2_fill_data[side] = 256'd0;
            grant_seen[side] = 8'd0;
            credit_seen[side] = 8'd0;
            link_seen[side] = 1'b0;
            idle_seen[side] = 1'b0;
            request_seen[side] = 1'b0;
            buffer_head[side] = 0;
            read_head[side] = 0;
            bus_valid_before[2 * side] = 1'b0;
            bus_valid_before[2 * side + 1] = 1'b0;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                phase[8 * side + slice] = IDLE;
                valid_out[8 * side + slice] = 1'b0;
                write_out[8 * side + slice] = 1'b0;
                address_out[8 * side + slice] = 30'd0;
                length_out[8 * side + slice] = 6'd0;
                sending_last[8 * side + slice] = 1'b0;
                sending_data[8 * side + slice] = 128'd0;
                half_last[8 * side + slice] = 1'b0;
                half_data[8 * side + slice] = 128'd0;
            end
        end
        for (slice = 0; slice < 8; slice = slice + 1) script_kind[slice] = NONE;
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin
            written[FROZEN * STREAMS + stream] = 0;
            written[PRESENT * STREAMS + stream] = 0;
            compared[stream] = 0;
            lag_low[stream] = 1 << 30;
            lag_high[stream] = -(1 << 30);
        end
        begin_reset;
        resets = 0;

        // One step a cycle: control, then the models, then the outputs
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge clk);
            control;
            for (side = 0; side < 2; side = side + 1) begin
                step_l2(side);
                for (slice = 0; slice < 8; slice = slice + 1) step_slice(side, slice);
            end
            observe(FROZEN);
            observe(PRESENT);
            for (stream = 0; stream < STREAMS; stream = stream + 1) check_overdue(stream);
            if (link_seen[FROZEN] !== link_seen[PRESENT]) begin
                errors = errors + 1;
                if (errors <= 10) $display("arbiter_miter: mismatch at cycle %0d: l2_link_up differs", cycle);
            end
            if (cycle % 50000 == 0) begin
                $display("arbiter_miter: seed %0d at cycle %0d: %0d waves, %0d mismatches so far", first_seed, cycle,
                    waves, errors);
            end
        end

        cut_streams;
        $display("arbiter_miter: seed %0d: %0d mismatches in %0d cycles, %0d requests (%0d writes, %0d reads), %0d fill beats, %0d waves, %0d resets (%0d in mid-wave, %0d frozen transactions cut)",
            first_seed, errors, cycles, sends, writes, reads, beats, waves, resets, mid_resets, cut);
        $display("arbiter_miter: seed %0d lag in cycles: requests %0d to %0d, grants %0d to %0d, evict credits %0d to %0d, fills of rows 2 to 4 %0d to %0d, of rows 0 and 1 %0d to %0d",
            first_seed, lag_low[REQUESTS], lag_high[REQUESTS], lag_low[GRANTS], lag_high[GRANTS], lag_low[CREDITS],
            lag_high[CREDITS], lag_low[FILLS], lag_high[FILLS], lag_low[LOW_FILLS], lag_high[LOW_FILLS]);
        $finish;
    end
endmodule
