// Register ring node
module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        ring_in_valid,
    input  wire        ring_in_resp,
    input  wire        ring_in_write,
    input  wire [3:0]  ring_in_hop,
    input  wire [11:0] ring_in_addr,
    input  wire [31:0] ring_in_data,
    input  wire [1:0]  ring_in_status,
    output wire        ring_out_valid,
    output wire        ring_out_resp,
    output wire        ring_out_write,
    output wire [3:0]  ring_out_hop,
    output wire [11:0] ring_out_addr,
    output wire [31:0] ring_out_data,
    output wire [1:0]  ring_out_status,
    output wire        request,
    output wire        request_write,
    output wire [4:0]  request_address,
    output wire [31:0] request_data,
    output wire        reset_seen,
    input  wire        acknowledge,
    input  wire        accepting,
    input  wire [31:0] response_data
);

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_RESET = 2'd1;
    localparam [1:0] STATUS_ERROR = 2'd2;
    localparam [1:0] STATUS_BUSY = 2'd3;

    reg         holding;
    reg         requesting;
    reg         responding;
    reg  [1:0]  status;
    reg         accepting_before;
    reg         reset_toggle;
    reg         held_write;
    reg  [11:0] held_address;
    reg  [31:0] held_data;
    reg         out_valid;
    reg         out_resp;
    reg         out_write;
    reg  [3:0]  out_hop;
    reg  [1:0]  out_status;
    reg  [11:0] out_address;
    reg  [31:0] out_data;
    wire        reset_n;
    wire        acknowledge_sync;
    wire        accepting_sync;
    wire        handshake_clock;
    wire        payload_clock;
    wire        control_clock;
    wire        packet_clock;

    // Ring reset and crossings
    reset_sync ring_reset (
        .clk(ring_clk),
        .reset_in_n(ring_rst_n),
        .test_mode(test_mode),
        .reset_out_n(reset_n)
    );

    sync_cell acknowledge_synchronizer (
        .clk(ring_clk),
        .data_in(acknowledge),
        .data_out(acknowledge_sync)
    );

    sync_cell accepting_synchronizer (
        .clk(ring_clk),
        .data_in(accepting),
        .data_out(accepting_sync)
    );

    // Packet decode
    wire targeted = ring_in_valid & !ring_in_resp & (ring_in_hop == 4'd0);
    wire forward = ring_in_valid & !targeted;
    wire busy_reply = targeted & holding;
    wire take = targeted & !holding;
    wire emit = responding & !ring_in_valid;
    wire waiting = holding & !requesting & !responding;
    wire mapped = (held_address[11:2] == 10'd0) | (held_address[11:4] == 8'd1);
    wire core_down = !accepting_sync & !requesting;
    wire core_up = accepting_sync & accepting_before;

    // Handshake with the core. Toggle reset_seen while the core is seen
    // disarmed and no request is up, which arms the core. Start a request
    // only on two armed samples in a row, so that it never rests on a sample
    // taken before the core's last reset.
    clock_gate handshake_gate (
        .clk(ring_clk),
        .enable(!reset_n | ring_in_valid | holding | !accepting_sync | !accepting_before),
        .test_enable(scan_en),
        .gated_clk(handshake_clock)
    );

    always @(posedge handshake_clock) begin
        if (!reset_n) begin
            holding <= 1'b0;
            requesting <= 1'b0;
            responding <= 1'b0;
            status <= STATUS_OK;
            accepting_before <= 1'b0;
            reset_toggle <= 1'b0;
        end else begin
            accepting_before <= accepting_sync;

            if (core_down) begin
                reset_toggle <= !reset_toggle;
            end

            if (take) begin
                holding <= 1'b1;
            end

            if (emit) begin
                holding <= 1'b0;
                responding <= 1'b0;
            end

            if (waiting) begin
                if (!mapped) begin
                    responding <= 1'b1;
                    status <= STATUS_ERROR;
                end else if (!accepting_sync) begin
                    responding <= 1'b1;
                    status <= STATUS_RESET;
                end else if (core_up & !acknowledge_sync) begin
                    requesting <= 1'b1;
                end
            end

            if (requesting) begin
                if (acknowledge_sync) begin
                    requesting <= 1'b0;
                    responding <= 1'b1;
                    status <= STATUS_OK;
                end else if (!accepting_sync) begin
                    requesting <= 1'b0;
                    responding <= 1'b1;
                    status <= STATUS_RESET;
                end
            end
        end
    end

    // Keep the payload through a ring reset, so that a request the core
    // captures at that moment sees stable address and data.
    clock_gate payload_gate (
        .clk(ring_clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(payload_clock)
    );

    always @(posedge payload_clock) begin
        held_write <= ring_in_write;
        held_address <= ring_in_addr;
        held_data <= ring_in_data;
    end

    // Outgoing packet
    wire        out_valid_next = forward | busy_reply | emit;
    wire        response_read = (status == STATUS_OK) & !held_write;
    wire [31:0] write_echo = held_write ? held_data : 32'd0;
    wire [31:0] response_word = response_read ? response_data : write_echo;
    wire [31:0] busy_word = ring_in_write ? ring_in_data : 32'd0;
    wire [31:0] reply_word = emit ? response_word : busy_word;
    wire [3:0]  forward_hop = ring_in_resp ? ring_in_hop : ring_in_hop - 4'd1;

    clock_gate control_gate (
        .clk(ring_clk),
        .enable(!reset_n | out_valid | out_valid_next),
        .test_enable(scan_en),
        .gated_clk(control_clock)
    );

    always @(posedge control_clock) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_resp <= 1'b0;
            out_write <= 1'b0;
            out_hop <= 4'd0;
            out_status <= STATUS_OK;
        end else begin
            out_valid <= out_valid_next;
            out_resp <= !forward | ring_in_resp;
            out_write <= emit ? held_write : ring_in_write;
            out_hop <= forward ? forward_hop : 4'd0;
            out_status <= forward ? ring_in_status : (emit ? status : STATUS_BUSY);
        end
    end

    clock_gate packet_gate (
        .clk(ring_clk),
        .enable(out_valid_next),
        .test_enable(scan_en),
        .gated_clk(packet_clock)
    );

    always @(posedge packet_clock) begin
        out_address <= emit ? held_address : ring_in_addr;
        out_data <= forward ? ring_in_data : reply_word;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_resp = out_resp;
    assign ring_out_write = out_write;
    assign ring_out_hop = out_hop;
    assign ring_out_addr = out_address;
    assign ring_out_data = out_data;
    assign ring_out_status = out_status;
    assign request = requesting;
    assign reset_seen = reset_toggle;
    assign request_write = held_write;
    assign request_address = held_address[4:0];
    assign request_data = held_data;

endmodule
