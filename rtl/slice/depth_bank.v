// Depth bank with compare and forward
module depth_bank (
    input         clk,
    input         scan_en,
    input         read_enable,
    input  [6:0]  read_address,
    input         read_capture,
    input         near_select,
    input         far_select,
    input         forward_select,
    input         compare_valid,
    input  [63:0] new_depth,
    input  [1:0]  coverage,
    input  [2:0]  test_function,
    input         write_enable,
    input         write_valid,
    input  [6:0]  write_address,
    input         fill_write,
    input  [6:0]  fill_address,
    input  [63:0] fill_data,
    output [1:0]  pass,
    output [1:0]  written,
    output [63:0] read_data
);

    reg  [63:0] stored;
    reg  [63:0] result;
    reg  [1:0]  result_written;
    reg  [63:0] delayed;
    wire [63:0] memory_data;
    wire [63:0] next_result;
    wire [1:0]  write_sample;
    wire        read_clock;
    wire        result_clock;
    wire        delayed_clock;

    // Read data, with the writes of distance 2 and 3 applied youngest first
    clock_gate read_gate (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        stored <= near_select ? result : (far_select ? delayed : memory_data);
    end

    // Compare and select; distance 1 comes from the result register
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : sample
            wire [31:0] new_value = new_depth[32 * s +: 32];
            wire [31:0] old_value = forward_select ? result[32 * s +: 32] : stored[32 * s +: 32];
            wire        less = new_value < old_value;
            wire        equal = new_value == old_value;
            wire        greater = !less & !equal;
            wire        test = (less & test_function[0]) | (equal & test_function[1]) | (greater & test_function[2]);

            assign pass[s] = coverage[s] & test;
            assign write_sample[s] = pass[s] & write_enable;
            assign next_result[32 * s +: 32] = write_sample[s] ? new_value : old_value;
        end
    endgenerate

    // Result register
    clock_gate result_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock) begin
        result <= next_result;
        result_written <= write_sample;
    end

    // Delayed copy for distance 3
    clock_gate delayed_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (delayed_clock)
    );

    always @(posedge delayed_clock) begin
        delayed <= result;
    end

    // Write port: fill words, else the S7 result
    wire        memory_write = fill_write | (write_valid & (result_written != 2'b00));
    wire [6:0]  memory_address = fill_write ? fill_address : write_address;
    wire [63:0] memory_word = fill_write ? fill_data : result;
    wire [63:0] memory_mask = fill_write ? {64{1'b1}} : {{32{result_written[1]}}, {32{result_written[0]}}};

    bank_ram memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (memory_data),
        .write_enable  (memory_write),
        .write_address (memory_address),
        .write_data    (memory_word),
        .write_mask    (memory_mask)
    );

    assign written = result_written;
    assign read_data = stored;

endmodule
