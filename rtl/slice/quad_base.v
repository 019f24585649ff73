// Quad origin and pixel bases
module quad_base (
    input          clk,
    input          scan_en,
    input          load,
    input  [103:0] plane,
    input  [9:0]   qx,
    input  [9:0]   qy,
    input          s2_valid,
    input          s3_valid,
    output [159:0] pixel_base,
    output [255:0] pixel_slopes,
    output [103:0] s4_plane
);

    reg  [39:0] s2_z0;
    reg  [31:0] s2_slope_x;
    reg  [31:0] s2_slope_y;
    reg  [9:0]  s2_qx;
    reg  [9:0]  s2_qy;
    reg  [39:0] s3_z0;
    reg  [31:0] s3_slope_x;
    reg  [31:0] s3_slope_y;
    reg  [39:0] s3_sum;
    reg  [39:0] s3_carry;
    reg  [39:0] s4_z0;
    wire [39:0] x_term [0:5];
    wire [39:0] y_term [0:5];
    wire [5:0]  x_negative;
    wire [5:0]  y_negative;
    wire [39:0] correction;
    wire        s2_clock;
    wire        s3_clock;
    wire        s4_clock;

    function [39:0] csa_sum;
        input [39:0] a;
        input [39:0] b;
        input [39:0] c;
        csa_sum = a ^ b ^ c;
    endfunction

    function [39:0] csa_carry;
        input [39:0] a;
        input [39:0] b;
        input [39:0] c;
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Select 0, 1 or 2 times the multiplicand, inverted for a negative digit
    function [39:0] booth_term;
        input [39:0] multiplicand;
        input [2:0]  digit;
        reg          one;
        reg          two;
        reg          negative;
        begin
            one = digit[1] ^ digit[0];
            two = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
            negative = digit[2] & !(digit[1] & digit[0]);
            booth_term = (({40{one}} & multiplicand) | ({40{two}} & {multiplicand[38:0], 1'b0})) ^ {40{negative}};
        end
    endfunction

    // S2 input register
    clock_gate s2_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (s2_clock)
    );

    always @(posedge s2_clock) begin
        s2_z0 <= plane[39:0];
        s2_slope_x <= plane[71:40];
        s2_slope_y <= plane[103:72];
        s2_qx <= qx;
        s2_qy <= qy;
    end

    // Booth digits of the unsigned quad coordinates
    wire [39:0] s2_wide_x = {{8{s2_slope_x[31]}}, s2_slope_x};
    wire [39:0] s2_wide_y = {{8{s2_slope_y[31]}}, s2_slope_y};
    wire [12:0] x_digits = {2'b00, s2_qx, 1'b0};
    wire [12:0] y_digits = {2'b00, s2_qy, 1'b0};

    // Place each term at 2i+1, because the pixel x of the quad is 2 * qx
    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : digit
            wire [39:0] x_multiple = booth_term(s2_wide_x, x_digits[2 * i + 2:2 * i]);
            wire [39:0] y_multiple = booth_term(s2_wide_y, y_digits[2 * i + 2:2 * i]);

            assign x_term[i] = x_multiple << (2 * i + 1);
            assign y_term[i] = y_multiple << (2 * i + 1);
            assign x_negative[i] = x_digits[2 * i + 2] & !(x_digits[2 * i + 1] & x_digits[2 * i]);
            assign y_negative[i] = y_digits[2 * i + 2] & !(y_digits[2 * i + 1] & y_digits[2 * i]);
            assign correction[2 * i + 1] = x_negative[i] ^ y_negative[i];
            assign correction[2 * i + 2] = x_negative[i] & y_negative[i];
        end
    endgenerate

    assign correction[0] = 1'b0;
    assign correction[39:13] = 27'd0;

    // Reduce the twelve terms and the correction to two
    wire [39:0] a_sum = csa_sum(x_term[0], x_term[1], x_term[2]);
    wire [39:0] a_carry = csa_carry(x_term[0], x_term[1], x_term[2]);
    wire [39:0] b_sum = csa_sum(x_term[3], x_term[4], x_term[5]);
    wire [39:0] b_carry = csa_carry(x_term[3], x_term[4], x_term[5]);
    wire [39:0] c_sum = csa_sum(y_term[0], y_term[1], y_term[2]);
    wire [39:0] c_carry = csa_carry(y_term[0], y_term[1], y_term[2]);
    wire [39:0] d_sum = csa_sum(y_term[3], y_term[4], y_term[5]);
    wire [39:0] d_carry = csa_carry(y_term[3], y_term[4], y_term[5]);

    wire [39:0] e_sum = csa_sum(a_sum, a_carry, b_sum);
    wire [39:0] e_carry = csa_carry(a_sum, a_carry, b_sum);
    wire [39:0] f_sum = csa_sum(b_carry, c_sum, c_carry);
    wire [39:0] f_carry = csa_carry(b_carry, c_sum, c_carry);
    wire [39:0] g_sum = csa_sum(d_sum, d_carry, correction);
    wire [39:0] g_carry = csa_carry(d_sum, d_carry, correction);

    wire [39:0] h_sum = csa_sum(e_sum, e_carry, f_sum);
    wire [39:0] h_carry = csa_carry(e_sum, e_carry, f_sum);
    wire [39:0] k_sum = csa_sum(f_carry, g_sum, g_carry);
    wire [39:0] k_carry = csa_carry(f_carry, g_sum, g_carry);

    wire [39:0] m_sum = csa_sum(h_sum, h_carry, k_sum);
    wire [39:0] m_carry = csa_carry(h_sum, h_carry, k_sum);

    wire [39:0] product_sum = csa_sum(m_sum, m_carry, k_carry);
    wire [39:0] product_carry = csa_carry(m_sum, m_carry, k_carry);

    // S3 register
    clock_gate s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clock)
    );

    always @(posedge s3_clock) begin
        s3_z0 <= s2_z0;
        s3_slope_x <= s2_slope_x;
        s3_slope_y <= s2_slope_y;
        s3_sum <= product_sum;
        s3_carry <= product_carry;
    end

    // Pixel bases: origin, one step in x, one in y, and both
    wire [39:0] s3_wide_x = {{8{s3_slope_x[31]}}, s3_slope_x};
    wire [39:0] s3_wide_y = {{8{s3_slope_y[31]}}, s3_slope_y};
    wire [39:0] origin_sum = csa_sum(s3_z0, s3_sum, s3_carry);
    wire [39:0] origin_carry = csa_carry(s3_z0, s3_sum, s3_carry);
    wire [39:0] right_sum = csa_sum(origin_sum, origin_carry, s3_wide_x);
    wire [39:0] right_carry = csa_carry(origin_sum, origin_carry, s3_wide_x);
    wire [39:0] below_sum = csa_sum(origin_sum, origin_carry, s3_wide_y);
    wire [39:0] below_carry = csa_carry(origin_sum, origin_carry, s3_wide_y);
    wire [39:0] diagonal_sum = csa_sum(right_sum, right_carry, s3_wide_y);
    wire [39:0] diagonal_carry = csa_carry(right_sum, right_carry, s3_wide_y);

    wire [159:0] base_sum;

    assign base_sum[39:0] = origin_sum + origin_carry;
    assign base_sum[79:40] = right_sum + right_carry;
    assign base_sum[119:80] = below_sum + below_carry;
    assign base_sum[159:120] = diagonal_sum + diagonal_carry;

    // S4 registers; each pixel has its own copy of the slopes, placed with
    // its lanes, because one copy would fan out across the slice
    generate
        for (i = 0; i < 4; i = i + 1) begin : pixel
            wire        pixel_clock;
            reg  [39:0] base;
            reg  [63:0] slopes;

            clock_gate pixel_gate (
                .clk         (clk),
                .enable      (s3_valid),
                .test_enable (scan_en),
                .gated_clk   (pixel_clock)
            );

            always @(posedge pixel_clock) begin
                base <= base_sum[40 * i +: 40];
                slopes <= {s3_slope_y, s3_slope_x};
            end

            assign pixel_base[40 * i +: 40] = base;
            assign pixel_slopes[64 * i +: 64] = slopes;
        end
    endgenerate

    // S4 origin depth; the plane record takes its slopes from pixel 0
    clock_gate s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clock)
    );

    always @(posedge s4_clock) begin
        s4_z0 <= s3_z0;
    end

    assign s4_plane = {pixel_slopes[63:0], s4_z0};

endmodule
