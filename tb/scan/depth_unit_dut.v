// Depth unit in scan shift
module scan_dut #(
    parameter CHAINS = 39
) (
    input  wire              clk,
    input  wire              scan_en,
    input  wire              test_mode,
    input  wire [CHAINS-1:0] scan_in,
    output wire [CHAINS-1:0] scan_out
);

    // Run the ring clock with the core clock, as in shift, and leave the functional inputs open
    depth_unit unit (
        .clk(clk),
        .ring_clk(clk),
        .rst_n(1'b1),
        .ring_rst_n(1'b1),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
