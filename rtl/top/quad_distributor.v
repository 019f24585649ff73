// Quad distributor
module quad_distributor (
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
    output wire          quad_link_up,
    output wire [7:0]    quad_valid,
    output wire [1119:0] quad_data,
    input  wire [7:0]    quad_credit,
    output wire          lanes_idle
);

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

    // Lane input registers
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire         control_clock;
            wire         quad_clock;
            reg          ready;
            reg          held;
            reg  [3:0]   credits;
            reg  [37:0]  quad;
            wire         accept = rast_valid[lane] & ready;
            wire [3:0]   credits_next = credits + {3'd0, quad_credit[lane]} - {3'd0, accept};
            wire         ready_next = accept_enable & (credits_next != 4'd0);
            wire         ready_stale = ready ^ (accept_enable & (credits != 4'd0));
            wire [103:0] plane_low = quad[36] ? plane_table[207:104] : plane_table[103:0];
            wire [103:0] plane_high = quad[36] ? plane_table[415:312] : plane_table[311:208];
            wire [103:0] plane = quad[37] ? plane_high : plane_low;

            clock_gate control_gate (
                .clk(clk),
                .enable(!rst_n | accept | quad_credit[lane] | held | ready_stale),
                .test_enable(scan_en),
                .gated_clk(control_clock)
            );

            always @(posedge control_clock) begin
                if (!rst_n) begin
                    ready <= 1'b0;
                    held <= 1'b0;
                    credits <= 4'd0;
                end else begin
                    ready <= ready_next;
                    held <= accept;
                    credits <= credits_next;
                end
            end

            clock_gate quad_gate (
                .clk(clk),
                .enable(accept),
                .test_enable(scan_en),
                .gated_clk(quad_clock)
            );

            always @(posedge quad_clock) begin
                quad <= rast_quad[40 * lane +: 38];
            end

            // Attach the plane in the cycle after the accept
            assign quad_data[140 * lane +: 140] = {plane, quad[35:0]};
            assign quad_valid[lane] = held;
            assign rast_ready[lane] = ready;
            assign lane_idle[lane] = !ready & !held & (credits == 4'd8);
        end
    endgenerate

    // Plane ready, link and idle
    clock_gate status_gate (
        .clk(clk),
        .enable(!rst_n | (plane_ready ^ accept_enable) | !link_up | (idle ^ all_idle)),
        .test_enable(scan_en),
        .gated_clk(status_clock)
    );

    always @(posedge status_clock) begin
        if (!rst_n) begin
            plane_ready <= 1'b0;
            link_up <= 1'b0;
            idle <= 1'b0;
        end else begin
            plane_ready <= accept_enable;
            link_up <= 1'b1;
            idle <= all_idle;
        end
    end

    assign rast_plane_ready = plane_ready;
    assign quad_link_up = link_up;
    assign lanes_idle = idle;

endmodule
