// Sample depth lane
module sample_lane (
    input             clk,
    input             scan_en,
    input             s4_valid,
    input             s5_valid,
    input      [39:0] pixel_base,
    input      [31:0] slope_x,
    input      [31:0] slope_y,
    input      [7:0]  offset,
    input             format,
    output reg [31:0] depth
);

    reg  [31:0] z_low;
    reg         below_zero;
    reg         above_one;
    wire        s5_clock;
    wire        s6_clock;

    function [43:0] csa_sum;
        input [43:0] a;
        input [43:0] b;
        input [43:0] c;
        csa_sum = a ^ b ^ c;
    endfunction

    function [43:0] csa_carry;
        input [43:0] a;
        input [43:0] b;
        input [43:0] c;
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Select 0, 1 or 2 times the multiplicand, inverted for a negative digit
    function [43:0] booth_term;
        input [43:0] multiplicand;
        input [2:0]  digit;
        reg          one;
        reg          two;
        reg          negative;
        begin
            one = digit[1] ^ digit[0];
            two = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
            negative = digit[2] & !(digit[1] & digit[0]);
            booth_term = (({44{one}} & multiplicand) | ({44{two}} & {multiplicand[42:0], 1'b0})) ^ {44{negative}};
        end
    endfunction

    // Booth digits of the signed offsets
    wire [3:0]  offset_x = offset[3:0];
    wire [3:0]  offset_y = offset[7:4];
    wire [2:0]  x_low_digit = {offset_x[1:0], 1'b0};
    wire [2:0]  x_high_digit = offset_x[3:1];
    wire [2:0]  y_low_digit = {offset_y[1:0], 1'b0};
    wire [2:0]  y_high_digit = offset_y[3:1];
    wire        x_low_negative = x_low_digit[2] & !(x_low_digit[1] & x_low_digit[0]);
    wire        x_high_negative = x_high_digit[2] & !(x_high_digit[1] & x_high_digit[0]);
    wire        y_low_negative = y_low_digit[2] & !(y_low_digit[1] & y_low_digit[0]);
    wire        y_high_negative = y_high_digit[2] & !(y_high_digit[1] & y_high_digit[0]);

    // Offset terms in 1/16 pixel
    wire [43:0] wide_x = {{12{slope_x[31]}}, slope_x};
    wire [43:0] wide_y = {{12{slope_y[31]}}, slope_y};
    wire [43:0] x_low_term = booth_term(wide_x, x_low_digit);
    wire [43:0] x_high_term = booth_term(wide_x, x_high_digit) << 2;
    wire [43:0] y_low_term = booth_term(wide_y, y_low_digit);
    wire [43:0] y_high_term = booth_term(wide_y, y_high_digit) << 2;

    // The negation carries fill the four fraction bits of the scaled base
    wire [3:0]  negation = {x_high_negative & y_high_negative, x_high_negative ^ y_high_negative, x_low_negative & y_low_negative, x_low_negative ^ y_low_negative};
    wire [43:0] scaled_base = {pixel_base, negation};

    // Sum 16 * base + terms, so that dropping four bits floors the offset term
    wire [43:0] a_sum = csa_sum(scaled_base, x_low_term, x_high_term);
    wire [43:0] a_carry = csa_carry(scaled_base, x_low_term, x_high_term);
    wire [43:0] b_sum = csa_sum(a_sum, y_low_term, y_high_term);
    wire [43:0] b_carry = csa_carry(a_sum, y_low_term, y_high_term);
    wire [43:0] c_sum = csa_sum(a_carry, b_sum, b_carry);
    wire [43:0] c_carry = csa_carry(a_carry, b_sum, b_carry);
    wire [43:0] total = c_sum + c_carry;

    // S5 register
    clock_gate s5_gate (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clock)
    );

    always @(posedge s5_clock) begin
        z_low <= total[35:4];
        below_zero <= total[43];
        above_one <= !total[43] & (total[42:36] != 7'd0);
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
        depth <= format ? float : {8'd0, unorm};
    end

endmodule
