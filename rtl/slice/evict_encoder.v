// Tile evict encoder
module evict_encoder (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [511:0] quad_data,
    input          capture_base,
    input          clear_fits,
    input          check_group,
    input  [1:0]   part,
    input  [3:0]   group_high,
    output         all_fit,
    input          send_half,
    input          send_header,
    input  [1:0]   encoding,
    input  [103:0] plane,
    input  [31:0]  offsets,
    input          evict_credit,
    output         credit_available,
    output reg     evict_valid,
    output reg [127:0] evict_data
);

    localparam ENCODING_DELTA = 2'd1;
    localparam ENCODING_PLANE = 2'd2;

    reg  [31:0]  base;
    reg          fits;
    reg  [6:0]   credits;
    reg  [127:0] evict_half;
    reg          half_valid;
    wire [7:0]   sample_fits;
    wire [127:0] delta_half;
    wire         base_clock;
    wire         fit_clock;
    wire         credit_clock;
    wire         half_clock;
    wire         output_clock;

    // Base sample
    clock_gate base_gate (
        .clk         (clk),
        .enable      (capture_base),
        .test_enable (scan_en),
        .gated_clk   (base_clock)
    );

    always @(posedge base_clock) begin
        base <= quad_data[31:0];
    end

    // A sample fits when it lies within -32768 to 32767 of the base, that is
    // when its upper 17 bits equal the base's, or the base's minus one
    // (plus one) if the lower 15 bits do not borrow (do borrow).
    wire [17:0] base_high = {1'b0, base[31:15]};
    wire [17:0] base_below = base_high - 18'd1;
    wire [17:0] base_above = base_high + 18'd1;

    // Deltas of eight samples, 0 to 7 or 8 to 15. Each bank column has its
    // own copy of the select.
    wire [255:0] group;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : column
            assign group[64 * k +: 64] = group_high[k] ? quad_data[256 + 64 * k +: 64] : quad_data[64 * k +: 64];
        end

        for (k = 0; k < 8; k = k + 1) begin : sample
            wire [31:0] value = group[32 * k +: 32];
            wire [17:0] value_high = {1'b0, value[31:15]};
            wire        borrow = value[14:0] < base[14:0];
            wire        near = borrow ? (value_high == base_above) : (value_high == base_below);

            assign sample_fits[k] = (value_high == base_high) | near;
            assign delta_half[16 * k +: 16] = value[15:0] - base[15:0];
        end
    endgenerate

    wire group_fits = sample_fits == 8'hFF;

    assign all_fit = fits & (!check_group | group_fits);

    // Fit flag over the first pass
    clock_gate fit_gate (
        .clk         (clk),
        .enable      (clear_fits | check_group),
        .test_enable (scan_en),
        .gated_clk   (fit_clock)
    );

    always @(posedge fit_clock) begin
        fits <= clear_fits | all_fit;
    end

    // Header beat
    wire [255:0] plane_header = {80'd0, offsets, plane[103:72], plane[71:40], plane[39:0], 38'd0, ENCODING_PLANE};
    wire [255:0] delta_header = {192'd0, base, 30'd0, ENCODING_DELTA};
    wire [255:0] header = (encoding == ENCODING_PLANE) ? plane_header : ((encoding == ENCODING_DELTA) ? delta_header : 256'd0);
    wire [127:0] header_half = part[0] ? header[255:128] : header[127:0];

    // Raw halves hold samples 4p to 4p+3
    wire [127:0] raw_half = quad_data[128 * part +: 128];
    wire [127:0] data_half = (encoding == ENCODING_DELTA) ? delta_half : raw_half;

    // Credits from the arbiter; the credit input comes last, because it
    // arrives late
    wire [6:0] credits_kept = credits - {6'd0, send_half};

    clock_gate credit_gate (
        .clk         (clk),
        .enable      (!rst_n | evict_credit | send_half | half_valid),
        .test_enable (scan_en),
        .gated_clk   (credit_clock)
    );

    always @(posedge credit_clock) begin
        if (!rst_n) begin
            credits <= 7'd0;
            half_valid <= 1'b0;
        end else begin
            credits <= evict_credit ? credits_kept + 7'd1 : credits_kept;
            half_valid <= send_half;
        end
    end

    assign credit_available = credits != 7'd0;

    // Evict half register
    clock_gate half_gate (
        .clk         (clk),
        .enable      (send_half),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
    );

    always @(posedge half_clock) begin
        evict_half <= send_header ? header_half : data_half;
    end

    // Output register at the pins. It drives zeros when idle, because the
    // chain ORs every slice. It is a stage of its own, so that the wire to
    // the pin edge has a cycle without the packing logic.
    clock_gate output_gate (
        .clk         (clk),
        .enable      (!rst_n | half_valid | evict_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        if (!rst_n) begin
            evict_valid <= 1'b0;
            evict_data <= 128'd0;
        end else begin
            evict_valid <= half_valid;
            evict_data <= half_valid ? evict_half : 128'd0;
        end
    end

endmodule
