// Four-state reset check
`timescale 1ns/1ps
module fourstate_tb;

    reg          clk;
    reg          rst_n;
    reg          ring_clk;
    reg          ring_rst_n;
    wire [38:0]  scan_out;
    wire [7:0]   rast_ready;
    wire         rast_plane_ready;
    wire [7:0]   rop_valid;
    wire [175:0] rop_mask;
    wire         l2_link_up;
    wire         l2_req_valid;
    wire         l2_req_write;
    wire [29:0]  l2_req_addr;
    wire [5:0]   l2_req_len;
    wire [2:0]   l2_req_id;
    wire [255:0] l2_req_data;
    wire         ring_out_valid;
    wire         ring_out_resp;
    wire         ring_out_write;
    wire [3:0]   ring_out_hop;
    wire [11:0]  ring_out_addr;
    wire [31:0]  ring_out_data;
    wire [1:0]   ring_out_status;
    integer      cycle;
    integer      released;
    integer      unknown;

    depth_unit dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(39'd0),
        .scan_out(scan_out),
        .rast_valid(8'd0),
        .rast_ready(rast_ready),
        .rast_quad(320'd0),
        .rast_plane_valid(1'b0),
        .rast_plane_ready(rast_plane_ready),
        .rast_plane_index(2'd0),
        .rast_plane_data(104'd0),
        .rop_valid(rop_valid),
        .rop_ready(8'hFF),
        .rop_mask(rop_mask),
        .l2_link_up(l2_link_up),
        .l2_req_valid(l2_req_valid),
        .l2_req_write(l2_req_write),
        .l2_req_addr(l2_req_addr),
        .l2_req_len(l2_req_len),
        .l2_req_id(l2_req_id),
        .l2_req_data(l2_req_data),
        .l2_req_credit(1'b0),
        .l2_fill_valid(1'b0),
        .l2_fill_id(3'd0),
        .l2_fill_data(256'd0),
        .ring_in_valid(1'b0),
        .ring_in_resp(1'b0),
        .ring_in_write(1'b0),
        .ring_in_hop(4'd0),
        .ring_in_addr(12'd0),
        .ring_in_data(32'd0),
        .ring_in_status(2'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_resp(ring_out_resp),
        .ring_out_write(ring_out_write),
        .ring_out_hop(ring_out_hop),
        .ring_out_addr(ring_out_addr),
        .ring_out_data(ring_out_data),
        .ring_out_status(ring_out_status)
    );

    // Clocks
    initial clk = 1'b0;
    always #0.4545 clk = !clk;
    initial ring_clk = 1'b0;
    always #5 ring_clk = !ring_clk;

    // Control outputs after reset
    always @(negedge clk) begin
        if (released >= 8) begin
            if (^{rast_ready, rast_plane_ready, rop_valid, l2_link_up, l2_req_valid, ring_out_valid, scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) begin
                    $display("FOURSTATE unknown at cycle %0d: rast_ready %b plane_ready %b rop_valid %b link_up %b req_valid %b ring_out_valid %b scan_out %b",
                             cycle, rast_ready, rast_plane_ready, rop_valid, l2_link_up, l2_req_valid, ring_out_valid, scan_out);
                end
            end
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            released = released + 1;
        end
    end

    // Reset both domains, then run
    initial begin
        cycle = 0;
        released = 0;
        unknown = 0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        $display("fourstate: resets asserted");
        #40;
        ring_rst_n = 1'b1;
        #13.7;
        rst_n = 1'b1;
        $display("fourstate: resets released");
        #150;
        $display("fourstate: checked %0d cycles from the eighth after the core reset, %0d with an unknown control output", released - 8, unknown);
        if (unknown == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
