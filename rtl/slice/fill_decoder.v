// Tile fill decoder
module fill_decoder (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [2:0]   slice_id,
    input          fill_valid,
    input  [2:0]   fill_id,
    input  [255:0] fill_data,
    input          read_outstanding,
    output reg     beat_take,
    output reg     beat_valid,
    output [1:0]   beat_encoding,
    output [103:0] header_plane,
    output [31:0]  header_offsets,
    input          capture_base,
    input          delta,
    output [511:0] bank_data
);

    reg  [255:0] beat;
    reg  [31:0]  base;
    wire         valid_clock;
    wire         beat_clock;
    wire         base_clock;

    // Judge each beat by its id, which comes a cycle ahead of its data
    wire beat_accept = fill_valid & (fill_id == slice_id) & read_outstanding;

    // Open on fill_valid alone, so that the id compare stays off the enable
    clock_gate valid_gate (
        .clk         (clk),
        .enable      (!rst_n | fill_valid | beat_take | beat_valid),
        .test_enable (scan_en),
        .gated_clk   (valid_clock)
    );

    always @(posedge valid_clock) begin
        beat_take <= rst_n & beat_accept;
        beat_valid <= rst_n & beat_take;
    end

    // Load the beat in the cycle after its take. The gate's copies clock
    // ahead of the beat registers, so a flop drives the enable.
    clock_gate beat_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat <= fill_data;
    end

    // Header fields; a plane header stays in the beat register during the rebuild
    assign beat_encoding = beat[1:0];
    assign header_plane = beat[143:40];
    assign header_offsets = beat[175:144];

    // Base of a base-delta tile
    clock_gate base_gate (
        .clk         (clk),
        .enable      (capture_base),
        .test_enable (scan_en),
        .gated_clk   (base_clock)
    );

    always @(posedge base_clock) begin
        base <= beat[63:32];
    end

    // A 16-bit delta moves the upper half of the base by at most one
    wire [15:0] base_high_up = base[31:16] + 16'd1;
    wire [15:0] base_high_down = base[31:16] - 16'd1;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : sample
            wire [15:0] sample_delta = beat[16 * k +: 16];
            wire [16:0] low = {1'b0, base[15:0]} + {1'b0, sample_delta};
            wire        carry = low[16];
            wire        negative = sample_delta[15];
            wire [15:0] high = (carry == negative) ? base[31:16] : (carry ? base_high_up : base_high_down);
            wire [31:0] delta_sample = {high, low[15:0]};
            wire [31:0] raw_sample = beat[32 * (k % 8) +: 32];

            assign bank_data[32 * k +: 32] = delta ? delta_sample : raw_sample;
        end
    endgenerate

endmodule
