// Slice quad input
module slice_input (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          quad_link_up,
    input          quad_valid,
    input  [139:0] quad_data,
    output reg     quad_credit,
    input          pop,
    output         head_valid,
    output [139:0] head_data,
    output reg [15:0] head_tile,
    output         empty
);

    reg          input_valid;
    reg  [139:0] input_data;
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [3:0]   credits_owed;
    wire [139:0] entry_data [0:7];
    wire [15:0]  entry_tile [0:7];
    wire         input_clock;
    wire         pointer_clock;
    wire         credit_clock;

    // Input register
    clock_gate input_gate (
        .clk         (clk),
        .enable      (!rst_n | quad_valid | input_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always @(posedge input_clock) begin
        input_valid <= rst_n & quad_valid;
        input_data <= quad_data;
    end

    // FIFO entries
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            localparam [2:0] INDEX = i;
            wire        entry_clock;
            reg [139:0] data;

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (input_valid & (write_pointer[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= input_data;
            end

            assign entry_data[i] = data;
            assign entry_tile[i] = {data[19:12], data[9:2]};
        end
    endgenerate

    // Keep the tile of the head in a register of its own, so that the tag
    // lookup at issue starts from a flop
    wire [2:0]  next_read = read_pointer[2:0] + 3'd1;
    wire [15:0] input_tile = {input_data[19:12], input_data[9:2]};
    wire        write_head = input_valid & (write_pointer[2:0] == read_pointer[2:0]);
    wire        write_next = input_valid & (write_pointer[2:0] == next_read);
    wire [15:0] tile_kept = write_head ? input_tile : entry_tile[read_pointer[2:0]];
    wire [15:0] tile_next = write_next ? input_tile : entry_tile[next_read];

    // FIFO pointers and head tile
    clock_gate pointer_gate (
        .clk         (clk),
        .enable      (!rst_n | input_valid | pop),
        .test_enable (scan_en),
        .gated_clk   (pointer_clock)
    );

    always @(posedge pointer_clock) begin
        head_tile <= pop ? tile_next : tile_kept;

        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (input_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    assign head_valid = write_pointer != read_pointer;
    assign head_data = entry_data[read_pointer[2:0]];
    assign empty = !quad_valid & !input_valid & !head_valid;

    // Return the initial credits, then one for each freed entry
    wire credit_send = quad_link_up & (pop | (credits_owed != 4'd0));

    clock_gate credit_gate (
        .clk         (clk),
        .enable      (!rst_n | pop | quad_credit | (credits_owed != 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (credit_clock)
    );

    always @(posedge credit_clock) begin
        if (!rst_n) begin
            credits_owed <= 4'd8;
            quad_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {3'd0, pop} - {3'd0, credit_send};
            quad_credit <= credit_send;
        end
    end

endmodule
