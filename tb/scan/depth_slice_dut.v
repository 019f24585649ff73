// Slice partition in scan shift
module scan_dut #(
    parameter CHAINS = 4
) (
    input  wire              clk,
    input  wire              scan_en,
    input  wire              test_mode,
    input  wire [CHAINS-1:0] scan_in,
    output wire [CHAINS-1:0] scan_out
);

    // Leave the functional inputs open, because shift ignores them
    depth_slice slice (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
