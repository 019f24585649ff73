// Depth bank with compare and forward
module depth_bank (
    input         clk,
    input         scan_en,
    input         read_enable,
    input         read_load,
    input  [6:0]  read_next,
    input         read_capture,
    input         near_select,
    input         far_select,
    input         forward_match,
    input  [2:0]  test_function,
    input         write_enable,
    input         compare_valid,
    input  [63:0] new_depth,
    input  [1:0]  coverage,
    input         write_valid,
    input  [6:0]  write_address,
    input         fill_write,
    input  [6:0]  fill_address,
    input  [63:0] fill_data,
    output [1:0]  pass,
    output [1:0]  written,
    output [63:0] read_data
);

    reg  [6:0]  read_address;
    reg  [63:0] stored;
    reg         forward;
    reg         pass_less;
    reg         pass_equal;
    reg         pass_greater;
    reg         store_passed;
    reg  [63:0] result;
    reg  [1:0]  result_written;
    reg  [63:0] delayed;
    wire [63:0] memory_data;
    wire [63:0] next_result;
    wire [1:0]  write_sample;
    wire        address_clock;
    wire        read_clock;
    wire        result_clock;
    wire        delayed_clock;

    // Read address, registered a cycle ahead beside the bank
    clock_gate address_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    always @(posedge address_clock) begin
        read_address <= read_next;
    end

    // Read data, with the writes of distance 2 and 3 applied youngest first.
    // The forward select and the test of the quad are registered here too,
    // so that the compare starts from flops beside the bank.
    clock_gate read_gate (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        stored <= near_select ? result : (far_select ? delayed : memory_data);
        forward <= forward_match;
        pass_less <= test_function[0];
        pass_equal <= test_function[1];
        pass_greater <= test_function[2];
        store_passed <= write_enable;
    end

    // Compare and select; distance 1 comes from the result register
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : sample
            wire [31:0] new_value = new_depth[32 * s +: 32];
            wire [31:0] old_value = forward ? result[32 * s +: 32] : stored[32 * s +: 32];
            wire        less = new_value < old_value;
            wire        equal = new_value == old_value;
            wire        test = (less & pass_less) | (equal & pass_equal) | (!less & !equal & pass_greater);

            assign pass[s] = coverage[s] & test;
            assign write_sample[s] = pass[s] & store_passed;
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
