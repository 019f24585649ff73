// Tile tag store
module tile_tags #(
    parameter EVAL_LANES = 16
) (
    input            clk,
    input            rst_n,
    input            scan_en,
    input  [15:0]    lookup_tile,
    output           lookup_hit,
    output [2:0]     lookup_slot,
    input            touch_valid,
    input  [2:0]     touch_slot,
    input            update_valid,
    input            update_last,
    input  [2:0]     update_slot,
    input  [3:0]     update_quad,
    input  [15:0]    update_written,
    input  [103:0]   update_plane,
    input            compare_valid,
    input  [2:0]     compare_slot,
    input  [103:0]   compare_plane,
    input            pattern_uniform,
    input            clear_fit,
    input  [2:0]     select_slot,
    output           selected_valid,
    output           selected_dirty,
    output           selected_fit,
    output [15:0]    selected_tile,
    output [103:0]   selected_plane,
    output reg [2:0] victim_slot,
    output           dirty_found,
    output reg [2:0] dirty_slot,
    input            fill_done,
    input  [15:0]    fill_tile,
    input            clean,
    input            invalidate
);

    wire [7:0]   slot_valid;
    wire [7:0]   slot_dirty;
    wire [7:0]   slot_nonuniform;
    wire [7:0]   slot_full;
    wire [7:0]   slot_recording;
    wire [15:0]  slot_tile [0:7];
    wire [103:0] slot_plane [0:7];
    wire [2:0]   slot_age [0:7];
    wire [7:0]   hits;
    wire [7:0]   oldest;
    wire [15:0]  all_written;
    wire         age_clock;
    wire         compare_clock;
    reg          plane_equal;
    integer      victim_index;
    integer      dirty_index;

    // Write-back state of the quad in S7
    wire        any_written = update_written != 16'd0;
    wire        complete = update_last & (all_written == 16'hFFFF);
    wire [15:0] quad_bit = 16'd1 << update_quad;

    // Recency update
    wire       touching = touch_valid | fill_done;
    wire [2:0] touched = fill_done ? select_slot : touch_slot;
    wire [2:0] touched_age = slot_age[touched];

    genvar i;
    generate
        if (EVAL_LANES == 8) begin : split
            wire       first_clock;
            reg [15:0] first_written;

            // Keep the first half's writes for the full-quad test
            clock_gate first_gate (
                .clk         (clk),
                .enable      (update_valid & !update_last),
                .test_enable (scan_en),
                .gated_clk   (first_clock)
            );

            always @(posedge first_clock) begin
                first_written <= update_written;
            end

            assign all_written = update_written | first_written;
        end else begin : whole
            assign all_written = update_written;
        end

        for (i = 0; i < 8; i = i + 1) begin : slot
            localparam [2:0] INDEX = i;
            wire        entry_clock;
            wire        plane_clock;
            reg         valid;
            reg         dirty;
            reg         nonuniform;
            reg         recorded;
            reg         broken;
            reg [15:0]  tile;
            reg [15:0]  fit_mask;
            reg [103:0] plane;
            reg [2:0]   age;
            wire        updating = update_valid & any_written & (update_slot == INDEX);
            wire        filling = fill_done & (select_slot == INDEX);
            wire        cleaning = clean & (select_slot == INDEX);
            wire        keeps_fit = !recorded | plane_equal;
            wire        recording = updating & !recorded & !broken;

            // Tag entry
            clock_gate entry_gate (
                .clk         (clk),
                .enable      (!rst_n | updating | filling | cleaning | invalidate | clear_fit),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    dirty <= 1'b0;
                end else if (filling) begin
                    valid <= 1'b1;
                    dirty <= 1'b0;
                end else begin
                    if (invalidate) begin
                        valid <= 1'b0;
                    end

                    if (updating) begin
                        dirty <= 1'b1;
                    end else if (cleaning) begin
                        dirty <= 1'b0;
                    end
                end

                if (filling) begin
                    tile <= fill_tile;
                    nonuniform <= 1'b0;
                    recorded <= 1'b0;
                    broken <= 1'b0;
                    fit_mask <= 16'd0;
                end else if (clear_fit) begin
                    recorded <= 1'b0;
                    fit_mask <= 16'd0;
                end else if (updating) begin
                    if (!pattern_uniform) begin
                        nonuniform <= 1'b1;
                    end

                    if (!broken & keeps_fit) begin
                        recorded <= 1'b1;
                        if (complete) begin
                            fit_mask <= fit_mask | quad_bit;
                        end
                    end else if (!broken) begin
                        broken <= 1'b1;
                        fit_mask <= 16'd0;
                    end
                end
            end

            // Recorded plane
            clock_gate plane_gate (
                .clk         (clk),
                .enable      (recording),
                .test_enable (scan_en),
                .gated_clk   (plane_clock)
            );

            always @(posedge plane_clock) begin
                plane <= update_plane;
            end

            assign slot_valid[i] = valid;
            assign slot_dirty[i] = dirty;
            assign slot_nonuniform[i] = nonuniform;
            assign slot_full[i] = fit_mask == 16'hFFFF;
            assign slot_tile[i] = tile;
            assign slot_plane[i] = plane;
            assign slot_recording[i] = recording;
            assign hits[i] = valid & (tile == lookup_tile);
            assign slot_age[i] = age;
            assign oldest[i] = age == 3'd7;

            // Recency order, most recent at age 0
            always @(posedge age_clock) begin
                if (!rst_n) begin
                    age <= INDEX;
                end else if (touched == INDEX) begin
                    age <= 3'd0;
                end else if (age < touched_age) begin
                    age <= age + 3'd1;
                end
            end
        end
    endgenerate

    // Compare the plane of the quad in S6 with the plane that its slot will
    // hold a cycle later, which is the S7 quad's plane if that one records it
    wire [2:0]   plane_select = compare_valid ? compare_slot : select_slot;
    wire         ahead_records = slot_recording[compare_slot];
    wire [103:0] held_plane = ahead_records ? update_plane : slot_plane[plane_select];

    clock_gate compare_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clock)
    );

    always @(posedge compare_clock) begin
        plane_equal <= held_plane == compare_plane;
    end

    // Lookup
    assign lookup_hit = hits != 8'd0;
    assign lookup_slot[0] = (hits & 8'b10101010) != 8'd0;
    assign lookup_slot[1] = (hits & 8'b11001100) != 8'd0;
    assign lookup_slot[2] = (hits & 8'b11110000) != 8'd0;

    // A hit or a fill makes its slot the most recent
    clock_gate age_gate (
        .clk         (clk),
        .enable      (!rst_n | touching),
        .test_enable (scan_en),
        .gated_clk   (age_clock)
    );

    // Victim: lowest free slot, else the least recently used
    always @(*) begin
        victim_slot = 3'd0;
        for (victim_index = 7; victim_index >= 0; victim_index = victim_index - 1) begin
            if (oldest[victim_index]) begin
                victim_slot = victim_index[2:0];
            end
        end

        for (victim_index = 7; victim_index >= 0; victim_index = victim_index - 1) begin
            if (!slot_valid[victim_index]) begin
                victim_slot = victim_index[2:0];
            end
        end
    end

    // Lowest dirty slot for flush
    wire [7:0] dirty_slots = slot_valid & slot_dirty;

    assign dirty_found = dirty_slots != 8'd0;

    always @(*) begin
        dirty_slot = 3'd0;
        for (dirty_index = 7; dirty_index >= 0; dirty_index = dirty_index - 1) begin
            if (dirty_slots[dirty_index]) begin
                dirty_slot = dirty_index[2:0];
            end
        end
    end

    // Selected slot for the sequencer
    assign selected_valid = slot_valid[select_slot];
    assign selected_dirty = slot_dirty[select_slot];
    assign selected_fit = slot_full[select_slot] & !slot_nonuniform[select_slot];
    assign selected_tile = slot_tile[select_slot];
    assign selected_plane = slot_plane[plane_select];

endmodule
