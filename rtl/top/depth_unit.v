// Depth unit block
module depth_unit (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [38:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [38:0]   scan_out,
    input  wire [7:0]    rast_valid,
    output wire [7:0]    rast_ready,
    input  wire [319:0]  rast_quad,
    input  wire          rast_plane_valid,
    output wire          rast_plane_ready,
    input  wire [1:0]    rast_plane_index,
    input  wire [103:0]  rast_plane_data,
    output wire [7:0]    rop_valid,
    input  wire [7:0]    rop_ready,
    output wire [175:0]  rop_mask,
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
    input  wire [255:0]  l2_fill_data,
    input  wire          ring_in_valid,
    input  wire          ring_in_resp,
    input  wire          ring_in_write,
    input  wire [3:0]    ring_in_hop,
    input  wire [11:0]   ring_in_addr,
    input  wire [31:0]   ring_in_data,
    input  wire [1:0]    ring_in_status,
    output wire          ring_out_valid,
    output wire          ring_out_resp,
    output wire          ring_out_write,
    output wire [3:0]    ring_out_hop,
    output wire [11:0]   ring_out_addr,
    output wire [31:0]   ring_out_data,
    output wire [1:0]    ring_out_status
);

    reg            reset_stage;
    reg            slice_reset_n;
    reg            slice_local_reset_n;
    wire           core_reset_sync_n;
    wire           core_reset_n;
    wire           accept_enable;
    wire           lanes_idle;
    wire [7:0]     quad_link_up;
    wire [7:0]     quad_valid;
    wire [1119:0]  quad_data;
    wire [7:0]     quad_credit;
    wire [7:0]     mask_link_up;
    wire [7:0]     mask_valid;
    wire [127:0]   mask_pass;
    wire [7:0]     mask_credit;
    wire [2:0]     cfg_func;
    wire           cfg_write;
    wire           cfg_format;
    wire [23:0]    cfg_base;
    wire           cmd_flush;
    wire           cmd_invalidate;
    wire [7:0]     slice_idle;
    wire           table_write;
    wire [3:0]     table_entry;
    wire [31:0]    table_data;
    wire [3:0]     table_read_entry;
    wire [31:0]    table_read_data;
    wire           load_pattern;
    wire [1:0]     active_pattern;
    wire           pattern_valid;
    wire [2:0]     pattern_word;
    wire [15:0]    pattern_data;
    wire [7:0]     pattern_loaded;
    wire [5:0]     group_func;
    wire [1:0]     group_write;
    wire [1:0]     group_format;
    wire [47:0]    group_base;
    wire [1:0]     group_flush;
    wire [1:0]     group_invalidate;
    wire [1:0]     group_pattern_valid;
    wire [5:0]     group_pattern_word;
    wire [31:0]    group_pattern_data;
    wire [7:0]     request_valid;
    wire [7:0]     request_write;
    wire [239:0]   request_address;
    wire [47:0]    request_length;
    wire [7:0]     grant;
    wire [7:0]     evict_credit;
    wire [7:0]     evict_valid;
    wire [1023:0]  evict_data;
    wire           fill_valid;
    wire [2:0]     fill_id;
    wire [255:0]   fill_data;
    wire           fill_low_valid;
    wire [2:0]     fill_low_id;
    wire [255:0]   fill_low_data;
    wire           arbiter_idle;
    wire           ring_request;
    wire           ring_request_write;
    wire [4:0]     ring_request_address;
    wire [31:0]    ring_request_data;
    wire           ring_reset_seen;
    wire           ring_acknowledge;
    wire           ring_accepting;
    wire [31:0]    ring_response_data;

    // Core reset
    reset_sync core_reset (
        .clk(clk),
        .reset_in_n(rst_n),
        .test_mode(test_mode),
        .reset_out_n(core_reset_sync_n)
    );

    // Clock the reset pipeline without a gate, because its input falls
    // asynchronously. The top leaves reset in the same cycle as the slices,
    // so that no stale link-up from before a short reset is counted. Each
    // slice registers its reset once more beside its pin, and the third stage
    // here follows that register.
    always @(posedge clk) begin
        reset_stage <= core_reset_sync_n;
        slice_reset_n <= reset_stage;
        slice_local_reset_n <= slice_reset_n;
    end

    assign core_reset_n = core_reset_sync_n & reset_stage & slice_reset_n & slice_local_reset_n;

    // Raster input
    quad_distributor distributor (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .accept_enable(accept_enable),
        .rast_valid(rast_valid),
        .rast_ready(rast_ready),
        .rast_quad(rast_quad),
        .rast_plane_valid(rast_plane_valid),
        .rast_plane_ready(rast_plane_ready),
        .rast_plane_index(rast_plane_index),
        .rast_plane_data(rast_plane_data),
        .quad_link_up(quad_link_up),
        .quad_valid(quad_valid),
        .quad_data(quad_data),
        .quad_credit(quad_credit),
        .lanes_idle(lanes_idle)
    );

    // Registers and state changes
    config_regs registers (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .ring_request(ring_request),
        .ring_write(ring_request_write),
        .ring_address(ring_request_address),
        .ring_data(ring_request_data),
        .reset_seen(ring_reset_seen),
        .acknowledge(ring_acknowledge),
        .accepting(ring_accepting),
        .response_data(ring_response_data),
        .slice_link_up(mask_link_up),
        .slice_idle(slice_idle),
        .slice_pattern_loaded(pattern_loaded),
        .lanes_idle(lanes_idle),
        .arbiter_idle(arbiter_idle),
        .accept_enable(accept_enable),
        .cfg_func(cfg_func),
        .cfg_write(cfg_write),
        .cfg_format(cfg_format),
        .cfg_base(cfg_base),
        .cmd_flush(cmd_flush),
        .cmd_invalidate(cmd_invalidate),
        .table_write(table_write),
        .table_entry(table_entry),
        .table_data(table_data),
        .table_read_entry(table_read_entry),
        .table_read_data(table_read_data),
        .load_pattern(load_pattern),
        .active_pattern(active_pattern)
    );

    sample_table patterns (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .write(table_write),
        .write_entry(table_entry),
        .write_data(table_data),
        .read_entry(table_read_entry),
        .read_data(table_read_data),
        .load(load_pattern),
        .active_pattern(active_pattern),
        .pattern_valid(pattern_valid),
        .pattern_word(pattern_word),
        .pattern_data(pattern_data)
    );

    // Settings, commands and pattern words pass a register stage beside
    // the slice rows, one for rows 0 to 2 and one for rows 3 and 4
    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : broadcast
            wire        control_clock;
            wire        settings_clock;
            wire        pattern_clock;
            reg         closed;
            reg         flush;
            reg         invalidate;
            reg         valid;
            reg  [2:0]  func;
            reg         write_enable;
            reg         format;
            reg  [23:0] base;
            reg  [2:0]  word;
            reg  [15:0] data;

            clock_gate control_gate (
                .clk(clk),
                .enable(!core_reset_n | (closed == accept_enable) | cmd_flush | cmd_invalidate | flush | invalidate | pattern_valid | valid),
                .test_enable(scan_en),
                .gated_clk(control_clock)
            );

            always @(posedge control_clock) begin
                if (!core_reset_n) begin
                    closed <= 1'b1;
                    flush <= 1'b0;
                    invalidate <= 1'b0;
                    valid <= 1'b0;
                end else begin
                    closed <= !accept_enable;
                    flush <= cmd_flush;
                    invalidate <= cmd_invalidate;
                    valid <= pattern_valid;
                end
            end

            // Follow the settings while the raster is held off. They change
            // only then, and the copy takes one more edge after it reopens.
            clock_gate settings_gate (
                .clk(clk),
                .enable(!core_reset_n | closed),
                .test_enable(scan_en),
                .gated_clk(settings_clock)
            );

            always @(posedge settings_clock) begin
                if (!core_reset_n) begin
                    func <= 3'd0;
                    write_enable <= 1'b0;
                    format <= 1'b0;
                    base <= 24'd0;
                end else begin
                    func <= cfg_func;
                    write_enable <= cfg_write;
                    format <= cfg_format;
                    base <= cfg_base;
                end
            end

            clock_gate pattern_gate (
                .clk(clk),
                .enable(pattern_valid),
                .test_enable(scan_en),
                .gated_clk(pattern_clock)
            );

            always @(posedge pattern_clock) begin
                word <= pattern_word;
                data <= pattern_data;
            end

            assign group_func[3 * group +: 3] = func;
            assign group_write[group] = write_enable;
            assign group_format[group] = format;
            assign group_base[24 * group +: 24] = base;
            assign group_flush[group] = flush;
            assign group_invalidate[group] = invalidate;
            assign group_pattern_valid[group] = valid;
            assign group_pattern_word[3 * group +: 3] = word;
            assign group_pattern_data[16 * group +: 16] = data;
        end
    endgenerate

    // Register ring
    ring_node ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .ring_in_valid(ring_in_valid),
        .ring_in_resp(ring_in_resp),
        .ring_in_write(ring_in_write),
        .ring_in_hop(ring_in_hop),
        .ring_in_addr(ring_in_addr),
        .ring_in_data(ring_in_data),
        .ring_in_status(ring_in_status),
        .ring_out_valid(ring_out_valid),
        .ring_out_resp(ring_out_resp),
        .ring_out_write(ring_out_write),
        .ring_out_hop(ring_out_hop),
        .ring_out_addr(ring_out_addr),
        .ring_out_data(ring_out_data),
        .ring_out_status(ring_out_status),
        .request(ring_request),
        .request_write(ring_request_write),
        .request_address(ring_request_address),
        .request_data(ring_request_data),
        .reset_seen(ring_reset_seen),
        .acknowledge(ring_acknowledge),
        .accepting(ring_accepting),
        .response_data(ring_response_data)
    );

    // Pass masks
    mask_merge masks (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .mask_link_up(mask_link_up),
        .mask_valid(mask_valid),
        .mask_pass(mask_pass),
        .mask_credit(mask_credit),
        .rop_valid(rop_valid),
        .rop_ready(rop_ready),
        .rop_mask(rop_mask)
    );

    // L2 port
    l2_arbiter arbiter (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_length(request_length),
        .grant(grant),
        .evict_credit(evict_credit),
        .evict_valid(evict_valid),
        .evict_data(evict_data),
        .fill_valid(fill_valid),
        .fill_id(fill_id),
        .fill_data(fill_data),
        .fill_low_valid(fill_low_valid),
        .fill_low_id(fill_low_id),
        .fill_low_data(fill_low_data),
        .idle(arbiter_idle),
        .l2_link_up(l2_link_up),
        .l2_req_valid(l2_req_valid),
        .l2_req_write(l2_req_write),
        .l2_req_addr(l2_req_addr),
        .l2_req_len(l2_req_len),
        .l2_req_id(l2_req_id),
        .l2_req_data(l2_req_data),
        .l2_req_credit(l2_req_credit),
        .l2_fill_valid(l2_fill_valid),
        .l2_fill_id(l2_fill_id),
        .l2_fill_data(l2_fill_data)
    );

    // Slices
    depth_slice slice_0 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .slice_id(3'd0),
        .quad_link_up(quad_link_up[0]),
        .quad_valid(quad_valid[0]),
        .quad_data(quad_data[139:0]),
        .quad_credit(quad_credit[0]),
        .mask_link_up(mask_link_up[0]),
        .mask_valid(mask_valid[0]),
        .mask_pass(mask_pass[15:0]),
        .mask_credit(mask_credit[0]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[0]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[0]),
        .l2_req_valid(request_valid[0]),
        .l2_req_write(request_write[0]),
        .l2_req_addr(request_address[29:0]),
        .l2_req_len(request_length[5:0]),
        .l2_grant(grant[0]),
        .evict_credit(evict_credit[0]),
        .evict_valid(evict_valid[0]),
        .evict_data(evict_data[127:0]),
        .fill_valid(fill_low_valid),
        .fill_id(fill_low_id),
        .fill_data(fill_low_data)
    );

    depth_slice slice_1 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .slice_id(3'd1),
        .quad_link_up(quad_link_up[1]),
        .quad_valid(quad_valid[1]),
        .quad_data(quad_data[279:140]),
        .quad_credit(quad_credit[1]),
        .mask_link_up(mask_link_up[1]),
        .mask_valid(mask_valid[1]),
        .mask_pass(mask_pass[31:16]),
        .mask_credit(mask_credit[1]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[1]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[1]),
        .l2_req_valid(request_valid[1]),
        .l2_req_write(request_write[1]),
        .l2_req_addr(request_address[59:30]),
        .l2_req_len(request_length[11:6]),
        .l2_grant(grant[1]),
        .evict_credit(evict_credit[1]),
        .evict_valid(evict_valid[1]),
        .evict_data(evict_data[255:128]),
        .fill_valid(fill_low_valid),
        .fill_id(fill_low_id),
        .fill_data(fill_low_data)
    );

    depth_slice slice_2 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .slice_id(3'd2),
        .quad_link_up(quad_link_up[2]),
        .quad_valid(quad_valid[2]),
        .quad_data(quad_data[419:280]),
        .quad_credit(quad_credit[2]),
        .mask_link_up(mask_link_up[2]),
        .mask_valid(mask_valid[2]),
        .mask_pass(mask_pass[47:32]),
        .mask_credit(mask_credit[2]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[2]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[2]),
        .l2_req_valid(request_valid[2]),
        .l2_req_write(request_write[2]),
        .l2_req_addr(request_address[89:60]),
        .l2_req_len(request_length[17:12]),
        .l2_grant(grant[2]),
        .evict_credit(evict_credit[2]),
        .evict_valid(evict_valid[2]),
        .evict_data(evict_data[383:256]),
        .fill_valid(fill_valid),
        .fill_id(fill_id),
        .fill_data(fill_data)
    );

    depth_slice slice_3 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .slice_id(3'd3),
        .quad_link_up(quad_link_up[3]),
        .quad_valid(quad_valid[3]),
        .quad_data(quad_data[559:420]),
        .quad_credit(quad_credit[3]),
        .mask_link_up(mask_link_up[3]),
        .mask_valid(mask_valid[3]),
        .mask_pass(mask_pass[63:48]),
        .mask_credit(mask_credit[3]),
        .cfg_func(group_func[5:3]),
        .cfg_write(group_write[1]),
        .cfg_format(group_format[1]),
        .cfg_base(group_base[47:24]),
        .pattern_valid(group_pattern_valid[1]),
        .pattern_word(group_pattern_word[5:3]),
        .pattern_data(group_pattern_data[31:16]),
        .pattern_loaded(pattern_loaded[3]),
        .cmd_flush(group_flush[1]),
        .cmd_invalidate(group_invalidate[1]),
        .idle(slice_idle[3]),
        .l2_req_valid(request_valid[3]),
        .l2_req_write(request_write[3]),
        .l2_req_addr(request_address[119:90]),
        .l2_req_len(request_length[23:18]),
        .l2_grant(grant[3]),
        .evict_credit(evict_credit[3]),
        .evict_valid(evict_valid[3]),
        .evict_data(evict_data[511:384]),
        .fill_valid(fill_valid),
        .fill_id(fill_id),
        .fill_data(fill_data)
    );

    depth_slice slice_4 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .slice_id(3'd4),
        .quad_link_up(quad_link_up[4]),
        .quad_valid(quad_valid[4]),
        .quad_data(quad_data[699:560]),
        .quad_credit(quad_credit[4]),
        .mask_link_up(mask_link_up[4]),
        .mask_valid(mask_valid[4]),
        .mask_pass(mask_pass[79:64]),
        .mask_credit(mask_credit[4]),
        .cfg_func(group_func[5:3]),
        .cfg_write(group_write[1]),
        .cfg_format(group_format[1]),
        .cfg_base(group_base[47:24]),
        .pattern_valid(group_pattern_valid[1]),
        .pattern_word(group_pattern_word[5:3]),
        .pattern_data(group_pattern_data[31:16]),
        .pattern_loaded(pattern_loaded[4]),
        .cmd_flush(group_flush[1]),
        .cmd_invalidate(group_invalidate[1]),
        .idle(slice_idle[4]),
        .l2_req_valid(request_valid[4]),
        .l2_req_write(request_write[4]),
        .l2_req_addr(request_address[149:120]),
        .l2_req_len(request_length[29:24]),
        .l2_grant(grant[4]),
        .evict_credit(evict_credit[4]),
        .evict_valid(evict_valid[4]),
        .evict_data(evict_data[639:512]),
        .fill_valid(fill_valid),
        .fill_id(fill_id),
        .fill_data(fill_data)
    );

    depth_slice slice_5 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20]),
        .slice_id(3'd5),
        .quad_link_up(quad_link_up[5]),
        .quad_valid(quad_valid[5]),
        .quad_data(quad_data[839:700]),
        .quad_credit(quad_credit[5]),
        .mask_link_up(mask_link_up[5]),
        .mask_valid(mask_valid[5]),
        .mask_pass(mask_pass[95:80]),
        .mask_credit(mask_credit[5]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[5]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[5]),
        .l2_req_valid(request_valid[5]),
        .l2_req_write(request_write[5]),
        .l2_req_addr(request_address[179:150]),
        .l2_req_len(request_length[35:30]),
        .l2_grant(grant[5]),
        .evict_credit(evict_credit[5]),
        .evict_valid(evict_valid[5]),
        .evict_data(evict_data[767:640]),
        .fill_valid(fill_low_valid),
        .fill_id(fill_low_id),
        .fill_data(fill_low_data)
    );

    depth_slice slice_6 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[27:24]),
        .scan_out(scan_out[27:24]),
        .slice_id(3'd6),
        .quad_link_up(quad_link_up[6]),
        .quad_valid(quad_valid[6]),
        .quad_data(quad_data[979:840]),
        .quad_credit(quad_credit[6]),
        .mask_link_up(mask_link_up[6]),
        .mask_valid(mask_valid[6]),
        .mask_pass(mask_pass[111:96]),
        .mask_credit(mask_credit[6]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[6]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[6]),
        .l2_req_valid(request_valid[6]),
        .l2_req_write(request_write[6]),
        .l2_req_addr(request_address[209:180]),
        .l2_req_len(request_length[41:36]),
        .l2_grant(grant[6]),
        .evict_credit(evict_credit[6]),
        .evict_valid(evict_valid[6]),
        .evict_data(evict_data[895:768]),
        .fill_valid(fill_low_valid),
        .fill_id(fill_low_id),
        .fill_data(fill_low_data)
    );

    depth_slice slice_7 (
        .clk(clk),
        .rst_n(slice_reset_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[31:28]),
        .scan_out(scan_out[31:28]),
        .slice_id(3'd7),
        .quad_link_up(quad_link_up[7]),
        .quad_valid(quad_valid[7]),
        .quad_data(quad_data[1119:980]),
        .quad_credit(quad_credit[7]),
        .mask_link_up(mask_link_up[7]),
        .mask_valid(mask_valid[7]),
        .mask_pass(mask_pass[127:112]),
        .mask_credit(mask_credit[7]),
        .cfg_func(group_func[2:0]),
        .cfg_write(group_write[0]),
        .cfg_format(group_format[0]),
        .cfg_base(group_base[23:0]),
        .pattern_valid(group_pattern_valid[0]),
        .pattern_word(group_pattern_word[2:0]),
        .pattern_data(group_pattern_data[15:0]),
        .pattern_loaded(pattern_loaded[7]),
        .cmd_flush(group_flush[0]),
        .cmd_invalidate(group_invalidate[0]),
        .idle(slice_idle[7]),
        .l2_req_valid(request_valid[7]),
        .l2_req_write(request_write[7]),
        .l2_req_addr(request_address[239:210]),
        .l2_req_len(request_length[47:42]),
        .l2_grant(grant[7]),
        .evict_credit(evict_credit[7]),
        .evict_valid(evict_valid[7]),
        .evict_data(evict_data[1023:896]),
        .fill_valid(fill_valid),
        .fill_id(fill_id),
        .fill_data(fill_data)
    );

    // Leave the top's own chains open, the flow stitches them
    assign scan_out[38:32] = 7'd0;

endmodule
