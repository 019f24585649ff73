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
    output wire          fill_low_valid,
    output wire [2:0]    fill_low_id,
    output wire [255:0]  fill_low_data,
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
    reg  [7:0]   granted_before;
    reg  [2:0]   last;
    reg  [3:0]   credits;
    reg          link_up;
    reg  [7:0]   half_credit;
    reg  [7:0]   pending;
    reg  [7:0]   pending_write;
    reg          credit_in;
    reg          burst;
    reg  [2:0]   owner;
    reg  [1:0]   chain_open;
    reg          choice_read;
    reg          choice_write;
    reg  [2:0]   choice_slice;
    reg  [29:0]  choice_address;
    reg  [5:0]   choice_length;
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
    reg  [255:0] fill_bus_beat;
    reg          fill_low_held;
    reg  [2:0]   fill_low_slice;
    reg  [255:0] fill_low_beat;
    reg  [2:0]   chosen;
    reg  [2:0]   candidate;
    integer      offset;
    wire [239:0] pending_address;
    wire [47:0]  pending_length;
    wire [1:0]   chain_valid;
    wire [255:0] chain_data;
    wire         pending_clock;
    wire         arbiter_clock;
    wire         choice_clock;
    wire         burst_clock;
    wire         low_clock;
    wire         control_clock;
    wire         address_clock;
    wire         data_clock;
    wire         input_clock;
    wire         fill_data_clock;
    wire         fill_bus_clock;
    wire         fill_low_clock;
    wire         fill_low_data_clock;

    // Slice requests, captured beside the arbiter. A slice holds its request
    // until the grant, so the captured copy is stale for two cycles after it.
    // The valid and write lines are captured in every cycle once the link is
    // up, because an enable taken from the slices' pins would reach the gate
    // after its early clock.
    clock_gate pending_gate (
        .clk(clk),
        .enable(!rst_n | link_up),
        .test_enable(scan_en),
        .gated_clk(pending_clock)
    );

    always @(posedge pending_clock) begin
        if (!rst_n) begin
            pending <= 8'd0;
            pending_write <= 8'd0;
        end else begin
            pending <= request_valid;
            pending_write <= request_write;
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : requests
            wire        request_clock;
            reg  [29:0] address;
            reg  [5:0]  length;

            clock_gate request_gate (
                .clk(clk),
                .enable(request_valid[slice]),
                .test_enable(scan_en),
                .gated_clk(request_clock)
            );

            always @(posedge request_clock) begin
                address <= request_address[30 * slice +: 30];
                length <= request_length[6 * slice +: 6];
            end

            assign pending_address[30 * slice +: 30] = address;
            assign pending_length[6 * slice +: 6] = length;
        end
    endgenerate

    // Round-robin choice, nearest after the last grant first
    wire       have_credit = credits != 4'd0;
    wire [7:0] eligible = pending & ~granted & ~granted_before & ({8{have_credit}} | pending_write);

    always @(*) begin
        chosen = last;
        for (offset = 7; offset >= 0; offset = offset - 1) begin
            candidate = last + 3'd1 + offset[2:0];
            if (eligible[candidate]) begin
                chosen = candidate;
            end
        end
    end

    // Choose nothing between a write's choice and the end of its burst
    wire        grant_now = !burst & !choice_write & (eligible != 8'd0);
    wire        chosen_write = pending_write[chosen];
    wire        read_grant = grant_now & !chosen_write;
    wire        write_grant = grant_now & chosen_write;
    wire [29:0] chosen_address = pending_address[30 * chosen +: 30];
    wire [5:0]  chosen_length = pending_length[6 * chosen +: 6];

    // Choice register. The granted request's fields are taken a cycle ahead
    // of the send, so that the send and the gates of the port registers
    // start from flops near the port.
    clock_gate choice_gate (
        .clk(clk),
        .enable(pending != 8'd0),
        .test_enable(scan_en),
        .gated_clk(choice_clock)
    );

    always @(posedge choice_clock) begin
        choice_slice <= chosen;
        choice_address <= chosen_address;
        choice_length <= chosen_length;
    end

    // Evict chain, registered once beside rows 0 and 1 and once beside rows
    // 2 to 4. Every slice but the burst owner drives zeros, so each stage
    // ORs its slices and the packing takes the stage that holds a half.
    localparam [15:0] CHAIN_GROUPS = {8'b1001_1100, 8'b0110_0011};

    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : chain
            localparam [7:0] MEMBERS = CHAIN_GROUPS[8 * group +: 8];
            wire        valid_clock;
            wire        half_clock;
            reg         valid;
            reg [127:0] half;
            reg [127:0] joined;
            integer     member;

            wire arriving = (evict_valid & MEMBERS) != 8'd0;

            always @(*) begin
                joined = 128'd0;
                for (member = 0; member < 8; member = member + 1) begin
                    if (MEMBERS[member]) begin
                        joined = joined | evict_data[128 * member +: 128];
                    end
                end
            end

            // Open the stage on the registered burst flag of its group, and
            // not on the slices' valid lines, which arrive after the gate's
            // early clock
            clock_gate valid_gate (
                .clk(clk),
                .enable(!rst_n | chain_open[group]),
                .test_enable(scan_en),
                .gated_clk(valid_clock)
            );

            always @(posedge valid_clock) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= arriving;
                end
            end

            clock_gate half_gate (
                .clk(clk),
                .enable(chain_open[group]),
                .test_enable(scan_en),
                .gated_clk(half_clock)
            );

            always @(posedge half_clock) begin
                half <= joined;
            end

            assign chain_valid[group] = valid;
            assign chain_data[128 * group +: 128] = half;
        end
    endgenerate

    wire         evict_present = chain_valid != 2'd0;
    wire [127:0] evict_half = chain_valid[1] ? chain_data[255:128] : chain_data[127:0];
    wire [7:0]   owner_select = {7'd0, burst} << owner;

    // Reserve one L2 credit with the low half of each beat
    wire credit_low = burst & !credit_high & (beats_to_credit != 7'd0) & have_credit;
    wire credit_pulse = credit_low | credit_high;
    wire receive_low = evict_present & !receive_high;
    wire send_write = evict_present & receive_high;
    wire last_beat = beats_to_send == 7'd1;
    wire send = choice_read | send_write;
    wire reserve = read_grant | credit_low;

    // Grants and credits
    clock_gate arbiter_gate (
        .clk(clk),
        .enable(!rst_n | !link_up | (pending != 8'd0) | (granted != 8'd0) | (granted_before != 8'd0) | credit_in | burst | choice_read | choice_write),
        .test_enable(scan_en),
        .gated_clk(arbiter_clock)
    );

    always @(posedge arbiter_clock) begin
        if (!rst_n) begin
            granted <= 8'd0;
            granted_before <= 8'd0;
            last <= 3'd0;
            credits <= 4'd0;
            link_up <= 1'b0;
            half_credit <= 8'd0;
            choice_read <= 1'b0;
            choice_write <= 1'b0;
        end else begin
            granted <= {7'd0, grant_now} << chosen;
            granted_before <= granted;
            credits <= credits + {3'd0, credit_in} - {3'd0, reserve};
            link_up <= 1'b1;
            half_credit <= owner_select & {8{credit_pulse}};
            choice_read <= read_grant;
            choice_write <= write_grant;

            if (grant_now) begin
                last <= chosen;
            end
        end
    end

    // Write burst
    wire [7:0] choice_select = 8'd1 << choice_slice;

    clock_gate burst_gate (
        .clk(clk),
        .enable(!rst_n | choice_write | burst),
        .test_enable(scan_en),
        .gated_clk(burst_clock)
    );

    always @(posedge burst_clock) begin
        if (!rst_n) begin
            burst <= 1'b0;
            owner <= 3'd0;
            chain_open <= 2'b00;
        end else if (choice_write) begin
            burst <= 1'b1;
            owner <= choice_slice;
            chain_open[0] <= (choice_select & CHAIN_GROUPS[7:0]) != 8'd0;
            chain_open[1] <= (choice_select & CHAIN_GROUPS[15:8]) != 8'd0;
        end else if (send_write & last_beat) begin
            burst <= 1'b0;
            chain_open <= 2'b00;
        end
    end

    // Beat counters and address
    always @(posedge burst_clock) begin
        if (choice_write) begin
            beats_to_credit <= {1'b0, choice_length} + 7'd1;
            beats_to_send <= {1'b0, choice_length} + 7'd1;
            credit_high <= 1'b0;
            receive_high <= 1'b0;
            beat_address <= choice_address;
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
            out_length <= choice_read ? choice_length : 6'd0;
            out_id <= choice_read ? choice_slice : owner;
        end
    end

    clock_gate address_gate (
        .clk(clk),
        .enable(send),
        .test_enable(scan_en),
        .gated_clk(address_clock)
    );

    always @(posedge address_clock) begin
        out_address <= choice_read ? choice_address : beat_address;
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

    // Drop a beat for a slice whose read is granted but not yet on
    // l2_req_*. The slice opens its read at the grant, a cycle before the
    // request leaves, and rows 0 and 1 see a beat a cycle after rows 2 to 4,
    // so the port drops a beat one cycle ahead of the request and the row
    // stage one two cycles ahead.
    wire fill_early = choice_read & (l2_fill_id == choice_slice);
    wire fill_low_early = choice_read & (fill_slice == choice_slice);

    // L2 inputs, captured at the port. The L2 sends nothing before it sees
    // the link up, so the group runs from then on.
    clock_gate input_gate (
        .clk(clk),
        .enable(!rst_n | link_up),
        .test_enable(scan_en),
        .gated_clk(input_clock)
    );

    always @(posedge input_clock) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            fill_held <= 1'b0;
            fill_slice <= 3'd0;
        end else begin
            credit_in <= l2_req_credit;
            fill_held <= l2_fill_valid & !fill_early;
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

    // Send each fill beat a cycle behind its valid and id, so that a slice
    // registers its take before its beat gate opens
    clock_gate fill_bus_gate (
        .clk(clk),
        .enable(fill_held),
        .test_enable(scan_en),
        .gated_clk(fill_bus_clock)
    );

    always @(posedge fill_bus_clock) begin
        fill_bus_beat <= fill_beat;
    end

    // Fill broadcast, registered once more beside rows 0 and 1, whose slices
    // lie too far from the port for one cycle
    clock_gate fill_low_gate (
        .clk(clk),
        .enable(!rst_n | link_up),
        .test_enable(scan_en),
        .gated_clk(fill_low_clock)
    );

    always @(posedge fill_low_clock) begin
        if (!rst_n) begin
            fill_low_held <= 1'b0;
            fill_low_slice <= 3'd0;
        end else begin
            fill_low_held <= fill_held & !fill_low_early;
            fill_low_slice <= fill_slice;
        end
    end

    clock_gate fill_low_data_gate (
        .clk(clk),
        .enable(fill_low_held),
        .test_enable(scan_en),
        .gated_clk(fill_low_data_clock)
    );

    always @(posedge fill_low_data_clock) begin
        fill_low_beat <= fill_bus_beat;
    end

    assign grant = granted;
    assign evict_credit = half_credit;
    assign fill_valid = fill_held;
    assign fill_id = fill_slice;
    assign fill_data = fill_bus_beat;
    assign fill_low_valid = fill_low_held;
    assign fill_low_id = fill_low_slice;
    assign fill_low_data = fill_low_beat;
    assign idle = !burst & !out_valid & !choice_read & !choice_write;
    assign l2_link_up = link_up;
    assign l2_req_valid = out_valid;
    assign l2_req_write = out_write;
    assign l2_req_addr = out_address;
    assign l2_req_len = out_length;
    assign l2_req_id = out_id;
    assign l2_req_data = out_data;

endmodule
