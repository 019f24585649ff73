// Sample depth lane
module sample_lane (
    input             clk,
    input             scan_en,
    input             s3_valid,
    input             s4_valid,
    input             s5_valid,
    input      [7:0]  offset,
    input      [39:0] pixel_base,
    input      [31:0] slope_x,
    input      [31:0] slope_y,
    input             format,
    output reg [31:0] depth
);

    reg  [2:0]  x_low;
    reg  [2:0]  x_high;
    reg  [2:0]  y_low;
    reg  [2:0]  y_high;
    reg  [31:0] z_low;
    reg         below_zero;
    reg         above_one;
    reg         float_format;
    wire        s4_clock;
    wire        s5_clock;
    wire        s6_clock;

    function [38:0] csa_sum;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        csa_sum = a ^ b ^ c;
    endfunction

    function [38:0] csa_carry;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Recode a Booth digit as {negative, two, one}
    function [2:0] booth_digit;
        input [2:0] digit;
        begin
            booth_digit[0] = digit[1] ^ digit[0];
            booth_digit[1] = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
            booth_digit[2] = digit[2] & !(digit[1] & digit[0]);
        end
    endfunction

    // Select 0, 1 or 2 times the multiplicand, inverted for a negative digit
    function [38:0] booth_term;
        input [38:0] multiplicand;
        input [2:0]  select;
        begin
            booth_term = (({39{select[0]}} & multiplicand) | ({39{select[1]}} & {multiplicand[37:0], 1'b0})) ^ {39{select[2]}};
        end
    endfunction

    // S4 register: Booth digits of the signed offsets
    clock_gate s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clock)
    );

    always @(posedge s4_clock) begin
        x_low <= booth_digit({offset[1:0], 1'b0});
        x_high <= booth_digit(offset[3:1]);
        y_low <= booth_digit({offset[5:4], 1'b0});
        y_high <= booth_digit(offset[7:5]);
    end

    // Offset terms in 1/16 pixel
    wire [38:0] wide_x = {{7{slope_x[31]}}, slope_x};
    wire [38:0] wide_y = {{7{slope_y[31]}}, slope_y};
    wire [38:0] x_low_term = booth_term(wide_x, x_low);
    wire [38:0] x_high_term = booth_term(wide_x, x_high) << 2;
    wire [38:0] y_low_term = booth_term(wide_y, y_low);
    wire [38:0] y_high_term = booth_term(wide_y, y_high) << 2;

    // The negation carries fill the four fraction bits of the scaled base
    wire [3:0]  negation = {x_high[2] & y_high[2], x_high[2] ^ y_high[2], x_low[2] & y_low[2], x_low[2] ^ y_low[2]};

    // The offset term needs 36 bits in 1/16 pixel, so only the lower 33 bits
    // of the base join the sum. Its two upper bits give the carry into the
    // base's upper seven bits, which is -1, 0 or +1.
    wire [38:0] scaled_base = {2'b00, pixel_base[32:0], negation};
    wire [38:0] a_sum = csa_sum(scaled_base, x_low_term, x_high_term);
    wire [38:0] a_carry = csa_carry(scaled_base, x_low_term, x_high_term);
    wire [38:0] b_sum = csa_sum(a_sum, y_low_term, y_high_term);
    wire [38:0] b_carry = csa_carry(a_sum, y_low_term, y_high_term);
    wire [38:0] c_sum = csa_sum(a_carry, b_sum, b_carry);
    wire [38:0] c_carry = csa_carry(a_carry, b_sum, b_carry);
    wire [38:0] total = c_sum + c_carry;

    // Sign and nonzero flags of the upper bits for each carry
    wire [6:0]  upper = pixel_base[39:33];
    wire [6:0]  upper_down = upper - 7'd1;
    wire [6:0]  upper_up = upper + 7'd1;
    wire [1:0]  flags_same = {upper[6], upper[5:0] != 6'd0};
    wire [1:0]  flags_down = {upper_down[6], upper_down[5:0] != 6'd0};
    wire [1:0]  flags_up = {upper_up[6], upper_up[5:0] != 6'd0};
    wire [1:0]  upper_flags = total[38] ? flags_down : (total[37] ? flags_up : flags_same);

    // S5 register; the format is static while quads are in flight
    clock_gate s5_gate (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clock)
    );

    always @(posedge s5_clock) begin
        z_low <= total[35:4];
        below_zero <= upper_flags[1];
        above_one <= !upper_flags[1] & (upper_flags[0] | total[36]);
        float_format <= format;
    end

    // D24 unorm
    wire [23:0] unorm = below_zero ? 24'd0 : (above_one ? 24'hFFFFFF : z_low[31:8]);

    // Normalize for D32F
    wire        shift_16 = z_low[31:16] == 16'd0;
    wire [31:0] step_16 = shift_16 ? {z_low[15:0], 16'd0} : z_low;
    wire        shift_8 = step_16[31:24] == 8'd0;
    wire [31:1] step_8 = shift_8 ? {step_16[23:0], 7'd0} : step_16[31:1];
    wire        shift_4 = step_8[31:28] == 4'd0;
    wire [31:5] step_4 = shift_4 ? step_8[27:1] : step_8[31:5];
    wire        shift_2 = step_4[31:30] == 2'd0;
    wire [31:7] step_2 = shift_2 ? step_4[29:5] : step_4[31:7];
    wire        shift_1 = !step_2[31];
    wire [31:8] step_1 = shift_1 ? step_2[30:7] : step_2[31:8];
    wire [4:0]  leading_zeros = {shift_16, shift_8, shift_4, shift_2, shift_1};
    wire [7:0]  exponent = 8'd126 - {3'd0, leading_zeros};
    wire        zero = !step_1[31];

    wire [31:0] fraction = zero ? 32'd0 : {1'b0, exponent, step_1[30:8]};
    wire [31:0] float = below_zero ? 32'd0 : (above_one ? 32'h3F800000 : fraction);

    // S6 register
    clock_gate s6_gate (
        .clk         (clk),
        .enable      (s5_valid),
        .test_enable (scan_en),
        .gated_clk   (s6_clock)
    );

    always @(posedge s6_clock) begin
        depth <= float_format ? float : {8'd0, unorm};
    end

endmodule
