// Two-flop synchronizer
module sync_cell (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
