// Integrated clock gate
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    reg latched_enable;

    // Pass the enable only while the clock is low
    always @(*) begin
        if (!clk) begin
            latched_enable = enable | test_enable;
        end
    end

    assign gated_clk = clk & latched_enable;

endmodule
