// Quad distributor
module quad_distributor #(
    parameter [7:0] REPEATED_LANES = 8'b1110_0000
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          accept_enable,
    input  wire [7:0]    rast_valid,
    output wire [7:0]    rast_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [319:0]  rast_quad,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          rast_plane_valid,
    output wire          rast_plane_ready,
    input  wire [1:0]    rast_plane_index,
    input  wire [103:0]  rast_plane_data,
    output wire [7:0]    quad_link_up,
    output wire [7:0]    quad_valid,
    output wire [1119:0] quad_data,
    input  wire [7:0]    quad_credit,
    output wire          lanes_idle
);

    reg          plane_open;
    reg          plane_ready;
    reg          link_up;
    reg          idle;
    wire         status_clock;
    wire [415:0] plane_table;
    wire [7:0]   lane_idle;
    wire         plane_write = rast_plane_valid & plane_ready;
    wire         all_idle = &lane_idle;

    // Plane table
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : planes
            localparam [1:0] INDEX = entry;
            wire        entry_clock;
            reg [103:0] plane;

            clock_gate entry_gate (
                .clk(clk),
                .enable(plane_write & (rast_plane_index == INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                plane <= rast_plane_data;
            end

            assign plane_table[104 * entry +: 104] = plane;
        end
    endgenerate

    // Lanes
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire         control_clock;
            wire         quad_clock;
            reg          open;
            reg          ready;
            reg          held;
            reg  [3:0]   credits;
            reg  [37:0]  quad;
            wire         returned;
            wire [3:0]   credits_next = credits + {3'd0, returned} - {3'd0, held};
            wire [103:0] plane_low = quad[36] ? plane_table[207:104] : plane_table[103:0];
            wire [103:0] plane_high = quad[36] ? plane_table[415:312] : plane_table[311:208];
            wire [103:0] plane = quad[37] ? plane_high : plane_low;
            wire [139:0] attached = {plane, quad[35:0]};

            // The counter sees an accept a cycle late, from the input register,
            // so a ready lane keeps one credit back for the quad that the
            // raster may hand over at this edge.
            wire         ready_next = open & (credits_next > {3'd0, ready});

            clock_gate control_gate (
                .clk(clk),
                .enable(!rst_n | (open ^ accept_enable) | ready | ready_next | held | returned),
                .test_enable(scan_en),
                .gated_clk(control_clock)
            );

            always @(posedge control_clock) begin
                if (!rst_n) begin
                    open <= 1'b0;
                    ready <= 1'b0;
                    held <= 1'b0;
                    credits <= 4'd0;
                end else begin
                    open <= accept_enable;
                    ready <= ready_next;
                    held <= rast_valid[lane] & ready;
                    credits <= credits_next;
                end
            end

            // Capture the port in every ready cycle, so that no logic sits
            // between the pins and the input register
            clock_gate quad_gate (
                .clk(clk),
                .enable(ready),
                .test_enable(scan_en),
                .gated_clk(quad_clock)
            );

            always @(posedge quad_clock) begin
                quad <= rast_quad[40 * lane +: 38];
            end

            // Repeater stage of a lane whose slice is in the far column
            if (REPEATED_LANES[lane]) begin : repeater
                wire         stage_clock;
                wire         stage_data_clock;
                reg          link;
                reg          valid;
                reg          credit;
                reg  [139:0] data;

                clock_gate stage_gate (
                    .clk(clk),
                    .enable(!rst_n | (link ^ link_up) | held | valid | quad_credit[lane] | credit),
                    .test_enable(scan_en),
                    .gated_clk(stage_clock)
                );

                always @(posedge stage_clock) begin
                    if (!rst_n) begin
                        link <= 1'b0;
                        valid <= 1'b0;
                        credit <= 1'b0;
                    end else begin
                        link <= link_up;
                        valid <= held;
                        credit <= quad_credit[lane];
                    end
                end

                clock_gate stage_data_gate (
                    .clk(clk),
                    .enable(held),
                    .test_enable(scan_en),
                    .gated_clk(stage_data_clock)
                );

                always @(posedge stage_data_clock) begin
                    data <= attached;
                end

                assign quad_link_up[lane] = link;
                assign quad_valid[lane] = valid;
                assign quad_data[140 * lane +: 140] = data;
                assign returned = credit;
            end else begin : direct
                assign quad_link_up[lane] = link_up;
                assign quad_valid[lane] = held;
                assign quad_data[140 * lane +: 140] = attached;
                assign returned = quad_credit[lane];
            end

            assign rast_ready[lane] = ready;
            assign lane_idle[lane] = !ready & !held & (credits == 4'd8);
        end
    endgenerate

    // Plane ready, link and idle. The plane port takes its own copy of the
    // accept enable, so that it closes and opens at the same edge as the lanes.
    clock_gate status_gate (
        .clk(clk),
        .enable(!rst_n | (plane_open ^ accept_enable) | (plane_ready ^ plane_open) | !link_up | (idle ^ all_idle)),
        .test_enable(scan_en),
        .gated_clk(status_clock)
    );

    always @(posedge status_clock) begin
        if (!rst_n) begin
            plane_open <= 1'b0;
            plane_ready <= 1'b0;
            link_up <= 1'b0;
            idle <= 1'b0;
        end else begin
            plane_open <= accept_enable;
            plane_ready <= plane_open;
            link_up <= 1'b1;
            idle <= all_idle;
        end
    end

    assign rast_plane_ready = plane_ready;
    assign lanes_idle = idle;

endmodule
