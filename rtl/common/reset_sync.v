// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Bypass the synchronizer in test mode, so that the reset pin controls the scan flops
    assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
