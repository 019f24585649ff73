// Pass mask output
module mask_output #(
    parameter EVAL_LANES = 16
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             issue,
    output            room,
    input             result_valid,
    input             result_last,
    input      [15:0] pass,
    input             mask_credit,
    output reg        mask_link_up,
    output reg        mask_valid,
    output reg [15:0] mask_pass
);

    reg  [3:0]  credits;
    reg  [3:0]  pending;
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg         link_wait;
    wire [15:0] entry_pass [0:7];
    wire [15:0] quad_pass;
    wire        control_clock;
    wire        output_clock;

    // Merge the two halves of a quad when eight lanes evaluate it
    generate
        if (EVAL_LANES == 8) begin : split
            wire       first_clock;
            reg [15:0] first_pass;

            clock_gate first_gate (
                .clk         (clk),
                .enable      (result_valid & !result_last),
                .test_enable (scan_en),
                .gated_clk   (first_clock)
            );

            always @(posedge first_clock) begin
                first_pass <= pass;
            end

            assign quad_pass = pass | first_pass;
        end else begin : whole
            assign quad_pass = pass;
        end
    endgenerate

    // Send from the FIFO first, else straight from the S6 pass bits
    wire quad_valid = result_valid & result_last;
    wire buffered = write_pointer != read_pointer;
    wire have_credit = credits != 4'd0;
    wire send_buffered = have_credit & buffered;
    wire send_direct = have_credit & !buffered & quad_valid;
    wire send = send_buffered | send_direct;
    wire push = quad_valid & !send_direct;

    // FIFO entries
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            localparam [2:0] INDEX = i;
            wire       entry_clock;
            reg [15:0] data;

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (push & (write_pointer[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= quad_pass;
            end

            assign entry_pass[i] = data;
        end
    endgenerate

    // Credits, FIFO pointers and the count of masks owed
    clock_gate control_gate (
        .clk         (clk),
        .enable      (!rst_n | !mask_link_up | issue | quad_valid | buffered | mask_credit | mask_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clock)
    );

    always @(posedge control_clock) begin
        if (!rst_n) begin
            link_wait <= 1'b0;
            mask_link_up <= 1'b0;
            credits <= 4'd0;
            pending <= 4'd0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            mask_valid <= 1'b0;
        end else begin
            link_wait <= 1'b1;
            mask_link_up <= link_wait;
            credits <= credits + {3'd0, mask_credit} - {3'd0, send};
            pending <= pending + {3'd0, issue} - {3'd0, send};
            mask_valid <= send;

            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end

            if (send_buffered) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Issue only while every quad in flight has a FIFO entry
    assign room = !pending[3];

    // Output register
    clock_gate output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        mask_pass <= send_buffered ? entry_pass[read_pointer[2:0]] : quad_pass;
    end

endmodule
