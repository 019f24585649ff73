// L2 arbiter
module l2_arbiter (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [7:0]    request_valid,
    input  wire [7:0]    request_write,
    input  wire [239:0]  request_address,
    input  wire [47:0]   request_length,
    output wire [7:0]    grant,
    output wire [7:0]    evict_credit,
    input  wire [7:0]    evict_valid,
    input  wire [1023:0] evict_data,
    output wire          fill_valid,
    output wire [2:0]    fill_id,
    output wire [255:0]  fill_data,
    output wire          idle,
    output wire          l2_link_up,
    output wire          l2_req_valid,
    output wire          l2_req_write,
    output wire [29:0]   l2_req_addr,
    output wire [5:0]    l2_req_len,
    output wire [2:0]    l2_req_id,
    output wire [255:0]  l2_req_data,
    input  wire          l2_req_credit,
    input  wire          l2_fill_valid,
    input  wire [2:0]    l2_fill_id,
    input  wire [255:0]  l2_fill_data
);

    reg  [7:0]   granted;
    reg  [2:0]   last;
    reg  [3:0]   credits;
    reg          link_up;
    reg  [7:0]   half_credit;
    reg          burst;
    reg  [2:0]   owner;
    reg  [6:0]   beats_to_credit;
    reg  [6:0]   beats_to_send;
    reg          credit_high;
    reg          receive_high;
    reg  [29:0]  beat_address;
    reg  [127:0] low_half;
    reg          out_valid;
    reg          out_write;
    reg  [5:0]   out_length;
    reg  [2:0]   out_id;
    reg  [29:0]  out_address;
    reg  [255:0] out_data;
    reg          fill_held;
    reg  [2:0]   fill_slice;
    reg  [255:0] fill_beat;
    reg  [2:0]   chosen;
    reg  [2:0]   candidate;
    reg  [127:0] evict_half;
    reg          evict_present;
    integer      offset;
    integer      slice;
    wire         arbiter_clock;
    wire         burst_clock;
    wire         low_clock;
    wire         control_clock;
    wire         address_clock;
    wire         data_clock;
    wire         fill_control_clock;
    wire         fill_data_clock;

    // Round-robin choice, nearest after the last grant first
    wire       have_credit = credits != 4'd0;
    wire [7:0] eligible = request_valid & ~granted & ({8{have_credit}} | request_write);

    always @(*) begin
        chosen = last;
        for (offset = 7; offset >= 0; offset = offset - 1) begin
            candidate = last + 3'd1 + offset[2:0];
            if (eligible[candidate]) begin
                chosen = candidate;
            end
        end
    end

    wire        grant_now = !burst & (eligible != 8'd0);
    wire        chosen_write = request_write[chosen];
    wire        read_grant = grant_now & !chosen_write;
    wire        write_grant = grant_now & chosen_write;
    wire [29:0] chosen_address = request_address[30 * chosen +: 30];
    wire [5:0]  chosen_length = request_length[6 * chosen +: 6];

    // Evict chain, driven only by the burst owner
    wire [7:0] owner_select = {7'd0, burst} << owner;

    always @(*) begin
        evict_half = 128'd0;
        evict_present = 1'b0;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            evict_half = evict_half | (evict_data[128 * slice +: 128] & {128{owner_select[slice]}});
            evict_present = evict_present | (evict_valid[slice] & owner_select[slice]);
        end
    end

    // Reserve one L2 credit with the low half of each beat
    wire credit_low = burst & !credit_high & (beats_to_credit != 7'd0) & have_credit;
    wire credit_pulse = credit_low | credit_high;
    wire receive_low = evict_present & !receive_high;
    wire send_write = evict_present & receive_high;
    wire last_beat = beats_to_send == 7'd1;
    wire send = read_grant | send_write;
    wire reserve = read_grant | credit_low;

    // Grants and credits
    clock_gate arbiter_gate (
        .clk(clk),
        .enable(!rst_n | !link_up | (request_valid != 8'd0) | (granted != 8'd0) | l2_req_credit | burst),
        .test_enable(scan_en),
        .gated_clk(arbiter_clock)
    );

    always @(posedge arbiter_clock) begin
        if (!rst_n) begin
            granted <= 8'd0;
            last <= 3'd0;
            credits <= 4'd0;
            link_up <= 1'b0;
            half_credit <= 8'd0;
        end else begin
            granted <= {7'd0, grant_now} << chosen;
            credits <= credits + {3'd0, l2_req_credit} - {3'd0, reserve};
            link_up <= 1'b1;
            half_credit <= owner_select & {8{credit_pulse}};

            if (grant_now) begin
                last <= chosen;
            end
        end
    end

    // Write burst
    clock_gate burst_gate (
        .clk(clk),
        .enable(!rst_n | write_grant | burst),
        .test_enable(scan_en),
        .gated_clk(burst_clock)
    );

    always @(posedge burst_clock) begin
        if (!rst_n) begin
            burst <= 1'b0;
            owner <= 3'd0;
        end else if (write_grant) begin
            burst <= 1'b1;
            owner <= chosen;
        end else if (send_write & last_beat) begin
            burst <= 1'b0;
        end
    end

    // Beat counters and address
    always @(posedge burst_clock) begin
        if (write_grant) begin
            beats_to_credit <= {1'b0, chosen_length} + 7'd1;
            beats_to_send <= {1'b0, chosen_length} + 7'd1;
            credit_high <= 1'b0;
            receive_high <= 1'b0;
            beat_address <= chosen_address;
        end else begin
            credit_high <= credit_low;
            receive_high <= receive_high ^ evict_present;

            if (credit_low) begin
                beats_to_credit <= beats_to_credit - 7'd1;
            end

            if (send_write) begin
                beats_to_send <= beats_to_send - 7'd1;
                beat_address <= beat_address + 30'd1;
            end
        end
    end

    clock_gate low_gate (
        .clk(clk),
        .enable(receive_low),
        .test_enable(scan_en),
        .gated_clk(low_clock)
    );

    always @(posedge low_clock) begin
        low_half <= evict_half;
    end

    // L2 request register
    clock_gate control_gate (
        .clk(clk),
        .enable(!rst_n | send | out_valid),
        .test_enable(scan_en),
        .gated_clk(control_clock)
    );

    always @(posedge control_clock) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_write <= 1'b0;
            out_length <= 6'd0;
            out_id <= 3'd0;
        end else begin
            out_valid <= send;
            out_write <= send_write;
            out_length <= read_grant ? chosen_length : 6'd0;
            out_id <= read_grant ? chosen : owner;
        end
    end

    clock_gate address_gate (
        .clk(clk),
        .enable(send),
        .test_enable(scan_en),
        .gated_clk(address_clock)
    );

    always @(posedge address_clock) begin
        out_address <= read_grant ? chosen_address : beat_address;
    end

    clock_gate data_gate (
        .clk(clk),
        .enable(send),
        .test_enable(scan_en),
        .gated_clk(data_clock)
    );

    always @(posedge data_clock) begin
        out_data <= send_write ? {evict_half, low_half} : 256'd0;
    end

    // Fill broadcast
    clock_gate fill_control_gate (
        .clk(clk),
        .enable(!rst_n | l2_fill_valid | fill_held),
        .test_enable(scan_en),
        .gated_clk(fill_control_clock)
    );

    always @(posedge fill_control_clock) begin
        if (!rst_n) begin
            fill_held <= 1'b0;
            fill_slice <= 3'd0;
        end else begin
            fill_held <= l2_fill_valid;
            fill_slice <= l2_fill_id;
        end
    end

    clock_gate fill_data_gate (
        .clk(clk),
        .enable(l2_fill_valid),
        .test_enable(scan_en),
        .gated_clk(fill_data_clock)
    );

    always @(posedge fill_data_clock) begin
        fill_beat <= l2_fill_data;
    end

    assign grant = granted;
    assign evict_credit = half_credit;
    assign fill_valid = fill_held;
    assign fill_id = fill_slice;
    assign fill_data = fill_beat;
    assign idle = !burst & !out_valid;
    assign l2_link_up = link_up;
    assign l2_req_valid = out_valid;
    assign l2_req_write = out_write;
    assign l2_req_addr = out_address;
    assign l2_req_len = out_length;
    assign l2_req_id = out_id;
    assign l2_req_data = out_data;

endmodule
