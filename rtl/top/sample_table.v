// Sample pattern table
module sample_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [3:0]  write_entry,
    input  wire [31:0] write_data,
    input  wire [3:0]  read_entry,
    output wire [31:0] read_data,
    input  wire        load,
    input  wire [1:0]  active_pattern,
    output wire        pattern_valid,
    output wire [2:0]  pattern_word,
    output wire [15:0] pattern_data
);

    reg          valid;
    reg  [2:0]   word;
    reg  [15:0]  data;
    wire         control_clock;
    wire         data_clock;
    wire [511:0] entries;
    wire [2:0]   next_word = load ? 3'd0 : word + 3'd1;
    wire [4:0]   next_half = {active_pattern, next_word};

    // Pattern entries
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : table_entries
            localparam [3:0] INDEX = entry;
            wire       entry_clock;
            reg [31:0] offsets;

            clock_gate entry_gate (
                .clk(clk),
                .enable(!rst_n | (write & (write_entry == INDEX))),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                if (!rst_n) begin
                    offsets <= 32'd0;
                end else begin
                    offsets <= write_data;
                end
            end

            assign entries[32 * entry +: 32] = offsets;
        end
    endgenerate

    assign read_data = entries[32 * read_entry +: 32];

    // Send the active pattern to the slices, one word a cycle
    clock_gate control_gate (
        .clk(clk),
        .enable(!rst_n | load | valid),
        .test_enable(scan_en),
        .gated_clk(control_clock)
    );

    always @(posedge control_clock) begin
        if (!rst_n) begin
            valid <= 1'b0;
            word <= 3'd0;
        end else begin
            valid <= load | (valid & (word != 3'd7));
            word <= next_word;
        end
    end

    clock_gate data_gate (
        .clk(clk),
        .enable(load | valid),
        .test_enable(scan_en),
        .gated_clk(data_clock)
    );

    always @(posedge data_clock) begin
        data <= entries[16 * next_half +: 16];
    end

    assign pattern_valid = valid;
    assign pattern_word = word;
    assign pattern_data = data;

endmodule
