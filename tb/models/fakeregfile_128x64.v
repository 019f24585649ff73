// Register file macro model
module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input             wen_in,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] words [0:127];

    // Registered read
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= words[raddr_in];
        end
    end

    // Bit-masked write, seen by reads from the next edge on
    always @(posedge wclk) begin
        if (wen_in) begin
            words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
