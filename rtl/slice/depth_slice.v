// Depth slice partition
module depth_slice #(
    parameter EVAL_LANES = 16
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          test_mode,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,
    input  [2:0]   slice_id,
    input          quad_link_up,
    input          quad_valid,
    input  [139:0] quad_data,
    output         quad_credit,
    output         mask_link_up,
    output         mask_valid,
    output [15:0]  mask_pass,
    input          mask_credit,
    input  [2:0]   cfg_func,
    input          cfg_write,
    input          cfg_format,
    input  [23:0]  cfg_base,
    input          pattern_valid,
    input  [2:0]   pattern_word,
    input  [15:0]  pattern_data,
    output         pattern_loaded,
    input          cmd_flush,
    input          cmd_invalidate,
    output         idle,
    output         l2_req_valid,
    output         l2_req_write,
    output [29:0]  l2_req_addr,
    output [5:0]   l2_req_len,
    input          l2_grant,
    input          evict_credit,
    output         evict_valid,
    output [127:0] evict_data,
    input          fill_valid,
    input  [2:0]   fill_id,
    input  [255:0] fill_data
);

    localparam SPLIT = EVAL_LANES == 8;

    // Local reset, registered beside the pin. Every gated group's enable takes the reset, and the port's path through
    // its fanout tree to the gates' early clocks missed setup by up to 84 ps after the clock tree (runs record 026).
    // The top releases its own reset a cycle later to match, so that both levels still leave reset in one cycle.
    reg          reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // The flow stitches the scan chains after synthesis
    assign scan_out = 4'd0;

    // Local pattern copy
    wire [127:0] pattern;
    reg          pattern_complete;
    reg          clear_fit;
    wire         pattern_clock;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : pattern_entry
            localparam [2:0] INDEX = w;
            wire       word_clock;
            reg [15:0] offsets;

            clock_gate word_gate (
                .clk         (clk),
                .enable      (pattern_valid & (pattern_word == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                offsets <= pattern_data;
            end

            assign pattern[16 * w +: 16] = offsets;
        end
    endgenerate

    wire first_word = pattern_valid & (pattern_word == 3'd0);

    // Clear the plane-fit state a cycle after word 0, which is still inside
    // the drain, so that the tags see a register instead of the input path
    clock_gate pattern_gate (
        .clk         (clk),
        .enable      (!reset_n | pattern_valid | clear_fit),
        .test_enable (scan_en),
        .gated_clk   (pattern_clock)
    );

    always @(posedge pattern_clock) begin
        if (!reset_n) begin
            pattern_complete <= 1'b0;
        end else if (first_word) begin
            pattern_complete <= 1'b0;
        end else if (pattern_valid & (pattern_word == 3'd7)) begin
            pattern_complete <= 1'b1;
        end

        clear_fit <= reset_n & first_word;
    end

    assign pattern_loaded = pattern_complete;

    // Depth settings, registered beside their pins. They change only while
    // every slice is drained, so the copy follows them while the slice is
    // idle and is one cycle behind the pins.
    wire       settings_clock;
    reg  [2:0] depth_function;
    reg        depth_write;
    reg        depth_format;

    clock_gate settings_gate (
        .clk         (clk),
        .enable      (!reset_n | idle),
        .test_enable (scan_en),
        .gated_clk   (settings_clock)
    );

    always @(posedge settings_clock) begin
        depth_function <= cfg_func;
        depth_write <= cfg_write;
        depth_format <= cfg_format;
    end

    // A pattern is uniform when every pixel has the offsets of pixel 0
    wire pattern_uniform = (pattern[63:32] == pattern[31:0]) & (pattern[95:64] == pattern[31:0]) & (pattern[127:96] == pattern[31:0]);

    // Input and FIFO
    wire         pop;
    wire         head_valid;
    wire [139:0] head_data;
    wire         front_empty;
    wire [15:0]  head_tile;

    slice_input input_stage (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .quad_link_up (quad_link_up),
        .quad_valid   (quad_valid),
        .quad_data    (quad_data),
        .quad_credit  (quad_credit),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_tile    (head_tile),
        .empty        (front_empty)
    );

    wire [9:0]   head_qx = head_data[9:0];
    wire [9:0]   head_qy = head_data[19:10];
    wire [15:0]  head_cover = head_data[35:20];
    wire [103:0] head_plane = head_data[139:36];

    // Stage valid and control registers
    reg         s2_valid;
    reg         s2_internal;
    reg         s2_last;
    reg  [2:0]  s2_slot;
    reg  [3:0]  s2_quad;
    reg  [15:0] s2_cover;
    reg         s3_valid;
    reg         s3_internal;
    reg         s3_last;
    reg  [2:0]  s3_slot;
    reg  [3:0]  s3_quad;
    reg  [15:0] s3_cover;
    reg         s4_valid;
    reg         s4_internal;
    reg         s4_last;
    reg  [2:0]  s4_slot;
    reg  [3:0]  s4_quad;
    reg  [15:0] s4_cover;
    reg         s5_valid;
    reg         s5_internal;
    reg         s5_last;
    reg  [2:0]  s5_slot;
    reg  [3:0]  s5_quad;
    reg  [15:0] s5_cover;
    reg         s5_near;
    reg         s5_far;
    reg         s6_valid;
    reg         s6_internal;
    reg         s6_last;
    reg  [2:0]  s6_slot;
    reg  [3:0]  s6_quad;
    reg  [15:0] s6_cover;
    reg         s7_valid;
    reg         s7_internal;
    reg         s7_last;
    reg  [2:0]  s7_slot;
    reg  [3:0]  s7_quad;
    reg [103:0] s5_plane;
    reg [103:0] s6_plane;
    reg [103:0] s7_plane;

    wire pipeline_empty = !(s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid);

    // Tags
    wire         lookup_hit;
    wire [2:0]   lookup_slot;
    wire [2:0]   victim;
    wire [2:0]   victim_choice;
    wire         selected_valid;
    wire         selected_dirty;
    wire         selected_fit;
    wire [15:0]  selected_tile;
    wire [103:0] selected_plane;
    wire         dirty_found;
    wire [2:0]   dirty_slot;
    wire         fill_done;
    wire [15:0]  miss_tile;
    wire         clean;
    wire         invalidate;
    wire [15:0]  written;

    tile_tags #(
        .EVAL_LANES (EVAL_LANES)
    ) tags (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .lookup_tile     (head_tile),
        .lookup_hit      (lookup_hit),
        .lookup_slot     (lookup_slot),
        .touch_valid     (s2_valid & !s2_internal),
        .touch_slot      (s2_slot),
        .update_valid    (s7_valid & !s7_internal),
        .update_last     (s7_last),
        .update_slot     (s7_slot),
        .update_quad     (s7_quad),
        .update_written  (written),
        .update_plane    (s7_plane),
        .compare_valid   (s6_valid & !s6_internal),
        .compare_slot    (s6_slot),
        .compare_plane   (s6_plane),
        .pattern_uniform (pattern_uniform),
        .clear_fit       (clear_fit),
        .select_slot     (victim),
        .selected_valid  (selected_valid),
        .selected_dirty  (selected_dirty),
        .selected_fit    (selected_fit),
        .selected_tile   (selected_tile),
        .selected_plane  (selected_plane),
        .victim_slot     (victim_choice),
        .dirty_found     (dirty_found),
        .dirty_slot      (dirty_slot),
        .fill_done       (fill_done),
        .fill_tile       (miss_tile),
        .clean           (clean),
        .invalidate      (invalidate)
    );

    // Sequencer
    wire         issue;
    wire         issue_internal;
    wire         issue_last;
    wire         mask_issue;
    wire         mask_room;
    wire [3:0]   rebuild_quad;
    wire         read_window;
    wire [6:0]   read_next;
    wire         bank_read_delay;
    wire         capture_base;
    wire         clear_fits;
    wire         check_group;
    wire         all_fit;
    wire         send_half;
    wire         send_header;
    wire [1:0]   part;
    wire [3:0]   group_high;
    wire [1:0]   encoding;
    wire         credit_available;
    wire         read_outstanding;
    wire         beat_take;
    wire         beat_valid;
    wire [1:0]   beat_encoding;
    wire [103:0] header_plane;
    wire [31:0]  header_offsets;
    wire         fill_capture_base;
    wire         fill_delta;
    wire         fill_write;
    wire [7:0]   fill_banks;
    wire [3:0]   fill_quad;
    wire [511:0] fill_words;

    miss_sequencer #(
        .EVAL_LANES (EVAL_LANES)
    ) sequencer (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .cmd_flush         (cmd_flush),
        .cmd_invalidate    (cmd_invalidate),
        .idle              (idle),
        .front_empty       (front_empty),
        .pipeline_empty    (pipeline_empty),
        .head_valid        (head_valid),
        .head_tile         (head_tile),
        .lookup_hit        (lookup_hit),
        .mask_room         (mask_room),
        .issue             (issue),
        .issue_internal    (issue_internal),
        .issue_last        (issue_last),
        .pop               (pop),
        .mask_issue        (mask_issue),
        .rebuild_quad      (rebuild_quad),
        .miss_tile         (miss_tile),
        .victim            (victim),
        .victim_choice     (victim_choice),
        .selected_valid    (selected_valid),
        .selected_dirty    (selected_dirty),
        .selected_fit      (selected_fit),
        .selected_tile     (selected_tile),
        .dirty_found       (dirty_found),
        .dirty_slot        (dirty_slot),
        .pattern_uniform   (pattern_uniform),
        .fill_done         (fill_done),
        .clean             (clean),
        .invalidate        (invalidate),
        .read_window       (read_window),
        .read_next         (read_next),
        .bank_read_delay   (bank_read_delay),
        .capture_base      (capture_base),
        .clear_fits        (clear_fits),
        .check_group       (check_group),
        .all_fit           (all_fit),
        .send_half         (send_half),
        .send_header       (send_header),
        .part              (part),
        .group_high        (group_high),
        .encoding          (encoding),
        .credit_available  (credit_available),
        .read_outstanding  (read_outstanding),
        .beat_take         (beat_take),
        .beat_valid        (beat_valid),
        .beat_encoding     (beat_encoding),
        .fill_capture_base (fill_capture_base),
        .fill_delta        (fill_delta),
        .fill_write        (fill_write),
        .fill_banks        (fill_banks),
        .fill_quad         (fill_quad),
        .cfg_base          (cfg_base),
        .l2_req_valid      (l2_req_valid),
        .l2_req_write      (l2_req_write),
        .l2_req_addr       (l2_req_addr),
        .l2_req_len        (l2_req_len),
        .l2_grant          (l2_grant)
    );

    // S1 issue: the FIFO head, or an internal quad of the plane rebuild
    wire [9:0]   internal_qx = {miss_tile[7:0], rebuild_quad[1:0]};
    wire [9:0]   internal_qy = {miss_tile[15:8], rebuild_quad[3:2]};
    wire [9:0]   issue_qx = issue_internal ? internal_qx : head_qx;
    wire [9:0]   issue_qy = issue_internal ? internal_qy : head_qy;
    wire [103:0] issue_plane = issue_internal ? header_plane : head_plane;
    wire [15:0]  half_cover = !SPLIT ? 16'hFFFF : (issue_last ? 16'hAAAA : 16'h5555);
    wire [15:0]  issue_cover = (issue_internal ? 16'hFFFF : head_cover) & half_cover;
    wire [2:0]   issue_slot = issue_internal ? victim : lookup_slot;

    // S2 to S7 control
    wire s2_clock;
    wire s3_clock;
    wire s4_clock;
    wire s5_clock;
    wire s6_clock;
    wire s7_clock;
    wire s5_plane_clock;
    wire s6_plane_clock;
    wire s7_plane_clock;

    clock_gate s2_gate (
        .clk         (clk),
        .enable      (!reset_n | issue | s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clock)
    );

    always @(posedge s2_clock) begin
        s2_valid <= reset_n & issue;
        s2_internal <= issue_internal;
        s2_last <= issue_last;
        s2_slot <= issue_slot;
        s2_quad <= {issue_qy[1:0], issue_qx[1:0]};
        s2_cover <= issue_cover;
    end

    clock_gate s3_gate (
        .clk         (clk),
        .enable      (!reset_n | s2_valid | s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clock)
    );

    always @(posedge s3_clock) begin
        s3_valid <= reset_n & s2_valid;
        s3_internal <= s2_internal;
        s3_last <= s2_last;
        s3_slot <= s2_slot;
        s3_quad <= s2_quad;
        s3_cover <= s2_cover;
    end

    clock_gate s4_gate (
        .clk         (clk),
        .enable      (!reset_n | s3_valid | s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clock)
    );

    always @(posedge s4_clock) begin
        s4_valid <= reset_n & s3_valid;
        s4_internal <= s3_internal;
        s4_last <= s3_last;
        s4_slot <= s3_slot;
        s4_quad <= s3_quad;
        s4_cover <= s3_cover;
    end

    // Bypass selects for the read data: writers two and three ahead
    wire [6:0] s4_address = {s4_slot, s4_quad};
    wire [6:0] s5_address = {s5_slot, s5_quad};
    wire [6:0] s6_address = {s6_slot, s6_quad};
    wire [6:0] s7_address = {s7_slot, s7_quad};
    wire       near_match = s4_valid & s6_valid & (s4_address == s6_address);
    wire       far_match = s4_valid & s7_valid & (s4_address == s7_address);
    wire       forward_match = s5_valid & s6_valid & (s5_address == s6_address);

    clock_gate s5_gate (
        .clk         (clk),
        .enable      (!reset_n | s4_valid | s5_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clock)
    );

    always @(posedge s5_clock) begin
        s5_valid <= reset_n & s4_valid;
        s5_internal <= s4_internal;
        s5_last <= s4_last;
        s5_slot <= s4_slot;
        s5_quad <= s4_quad;
        s5_cover <= s4_cover;
        s5_near <= reset_n & near_match;
        s5_far <= reset_n & far_match;
    end

    clock_gate s6_gate (
        .clk         (clk),
        .enable      (!reset_n | s5_valid | s6_valid),
        .test_enable (scan_en),
        .gated_clk   (s6_clock)
    );

    always @(posedge s6_clock) begin
        s6_valid <= reset_n & s5_valid;
        s6_internal <= s5_internal;
        s6_last <= s5_last;
        s6_slot <= s5_slot;
        s6_quad <= s5_quad;
        s6_cover <= s5_cover;
    end

    clock_gate s7_gate (
        .clk         (clk),
        .enable      (!reset_n | s6_valid | s7_valid),
        .test_enable (scan_en),
        .gated_clk   (s7_clock)
    );

    always @(posedge s7_clock) begin
        s7_valid <= reset_n & s6_valid;
        s7_internal <= s6_internal;
        s7_last <= s6_last;
        s7_slot <= s6_slot;
        s7_quad <= s6_quad;
    end

    // Plane of each quad, carried to S7 for the plane-fit state
    wire [159:0] pixel_base;
    wire [255:0] pixel_slopes;
    wire [103:0] s4_plane;

    clock_gate s5_plane_gate (
        .clk         (clk),
        .enable      (s4_valid & !s4_internal),
        .test_enable (scan_en),
        .gated_clk   (s5_plane_clock)
    );

    always @(posedge s5_plane_clock) begin
        s5_plane <= s4_plane;
    end

    clock_gate s6_plane_gate (
        .clk         (clk),
        .enable      (s5_valid & !s5_internal),
        .test_enable (scan_en),
        .gated_clk   (s6_plane_clock)
    );

    always @(posedge s6_plane_clock) begin
        s6_plane <= s5_plane;
    end

    clock_gate s7_plane_gate (
        .clk         (clk),
        .enable      (s6_valid & !s6_internal),
        .test_enable (scan_en),
        .gated_clk   (s7_plane_clock)
    );

    always @(posedge s7_plane_clock) begin
        s7_plane <= s6_plane;
    end

    // S2 to S3: quad origin and pixel bases
    quad_base origin (
        .clk        (clk),
        .scan_en    (scan_en),
        .load       (issue),
        .plane      (issue_plane),
        .qx         (issue_qx),
        .qy         (issue_qy),
        .s2_valid   (s2_valid),
        .s3_valid   (s3_valid),
        .pixel_base   (pixel_base),
        .pixel_slopes (pixel_slopes),
        .s4_plane     (s4_plane)
    );

    // S3 to S6: sample lanes, with the offsets chosen a stage ahead
    wire [31:0] lane_depth [0:EVAL_LANES-1];

    genvar i;
    generate
        for (i = 0; i < EVAL_LANES; i = i + 1) begin : lane
            wire [7:0] pattern_offset;
            wire [7:0] header_offset;
            localparam PIXEL = SPLIT ? i / 2 : i / 4;

            // With eight lanes, lane i takes sample 2i in the first pass and 2i+1 in the last
            if (SPLIT) begin : pair
                assign pattern_offset = s3_last ? pattern[16 * i + 8 +: 8] : pattern[16 * i +: 8];
                assign header_offset = s3_last ? header_offsets[16 * (i % 2) + 8 +: 8] : header_offsets[16 * (i % 2) +: 8];
            end else begin : single
                assign pattern_offset = pattern[8 * i +: 8];
                assign header_offset = header_offsets[8 * (i % 4) +: 8];
            end

            sample_lane evaluator (
                .clk        (clk),
                .scan_en    (scan_en),
                .s3_valid   (s3_valid),
                .s4_valid   (s4_valid),
                .s5_valid   (s5_valid),
                .offset     (s3_internal ? header_offset : pattern_offset),
                .pixel_base (pixel_base[40 * PIXEL +: 40]),
                .slope_x    (pixel_slopes[64 * PIXEL +: 32]),
                .slope_y    (pixel_slopes[64 * PIXEL + 32 +: 32]),
                .format     (depth_format),
                .depth      (lane_depth[i])
            );
        end
    endgenerate

    // S5 to S7: banks; plane rebuild quads test with always and write.
    // The depth state is static while quads are in flight, so the banks
    // register it with each quad.
    wire [2:0]   test_function = s5_internal ? 3'b111 : depth_function;
    wire         write_enable = s5_internal | depth_write;
    wire         read_enable = s4_valid | read_window;
    wire         read_load = s3_valid | read_window;
    wire [6:0]   read_address = s3_valid ? {s3_slot, s3_quad} : read_next;
    wire         read_capture = s5_valid | bank_read_delay;
    wire [15:0]  pass;
    wire [511:0] quad_data_read;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            wire [63:0] new_depth;

            if (SPLIT) begin : pair
                assign new_depth = {lane_depth[b], lane_depth[b]};
            end else begin : single
                assign new_depth = {lane_depth[2 * b + 1], lane_depth[2 * b]};
            end

            depth_bank storage (
                .clk            (clk),
                .scan_en        (scan_en),
                .read_enable    (read_enable),
                .read_load      (read_load),
                .read_next      (read_address),
                .read_capture   (read_capture),
                .near_select    (s5_near),
                .far_select     (s5_far),
                .forward_match  (forward_match),
                .test_function  (test_function),
                .write_enable   (write_enable),
                .compare_valid  (s6_valid),
                .new_depth      (new_depth),
                .coverage       (s6_cover[2 * b +: 2]),
                .write_valid    (s7_valid),
                .write_address  (s7_address),
                .fill_write     (fill_write & fill_banks[b]),
                .fill_address   ({victim, fill_quad}),
                .fill_data      (fill_words[64 * b +: 64]),
                .pass           (pass[2 * b +: 2]),
                .written        (written[2 * b +: 2]),
                .read_data      (quad_data_read[64 * b +: 64])
            );
        end
    endgenerate

    // Mask output
    mask_output #(
        .EVAL_LANES (EVAL_LANES)
    ) masks (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .issue        (mask_issue),
        .room         (mask_room),
        .result_valid (s6_valid & !s6_internal),
        .result_last  (s6_last),
        .pass         (pass),
        .mask_credit  (mask_credit),
        .mask_link_up (mask_link_up),
        .mask_valid   (mask_valid),
        .mask_pass    (mask_pass)
    );

    // Evict encoder
    evict_encoder encoder (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .quad_data        (quad_data_read),
        .capture_base     (capture_base),
        .clear_fits       (clear_fits),
        .check_group      (check_group),
        .part             (part),
        .group_high       (group_high),
        .all_fit          (all_fit),
        .send_half        (send_half),
        .send_header      (send_header),
        .encoding         (encoding),
        .plane            (selected_plane),
        .offsets          (pattern[31:0]),
        .evict_credit     (evict_credit),
        .credit_available (credit_available),
        .evict_valid      (evict_valid),
        .evict_data       (evict_data)
    );

    // Fill decoder
    fill_decoder decoder (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .slice_id         (slice_id),
        .fill_valid       (fill_valid),
        .fill_id          (fill_id),
        .fill_data        (fill_data),
        .read_outstanding (read_outstanding),
        .beat_take        (beat_take),
        .beat_valid       (beat_valid),
        .beat_encoding    (beat_encoding),
        .header_plane     (header_plane),
        .header_offsets   (header_offsets),
        .capture_base     (fill_capture_base),
        .delta            (fill_delta),
        .bank_data        (fill_words)
    );

endmodule
