// Random-stimulus miter of the L2 arbiter against its copy at the RTL freeze
// (l2_arbiter_frozen, made by scripts/arbiter_miter.sh). Every output is
// compared each cycle; l2_req_data only while l2_req_valid is high, since the
// interface defines it for a request only (write data, 0 on reads). Resets
// come at random, some of them one cycle long. The stimulus ignores the
// slices' protocol on purpose, so that both copies see states the bench
// doesn't reach.
`timescale 1ns/1ps
module arbiter_miter_tb;
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [7:0] request_valid, request_write, evict_valid;
    reg [239:0] request_address;
    reg [47:0] request_length;
    reg [1023:0] evict_data;
    reg l2_req_credit, l2_fill_valid;
    reg [2:0] l2_fill_id;
    reg [255:0] l2_fill_data;
    wire [7:0] g0, g1, e0, e1;
    wire fv0, fv1, i0, i1, lu0, lu1, rv0, rv1, rw0, rw1;
    wire [2:0] fi0, fi1, ri0, ri1;
    wire [255:0] fd0, fd1, rd0, rd1;
    wire [29:0] ra0, ra1;
    wire [5:0] rl0, rl1;

    l2_arbiter now (clk, rst_n, scan_en, request_valid, request_write, request_address, request_length, g0, e0,
        evict_valid, evict_data, fv0, fi0, fd0, i0, lu0, rv0, rw0, ra0, rl0, ri0, rd0, l2_req_credit, l2_fill_valid,
        l2_fill_id, l2_fill_data);
    l2_arbiter_frozen frozen (clk, rst_n, scan_en, request_valid, request_write, request_address, request_length, g1,
        e1, evict_valid, evict_data, fv1, fi1, fd1, i1, lu1, rv1, rw1, ra1, rl1, ri1, rd1, l2_req_credit,
        l2_fill_valid, l2_fill_id, l2_fill_data);

    wire [600:0] a = {g0, e0, fv0, fi0, fd0, i0, lu0, rv0, rw0, ra0, rl0, ri0, rv0 ? rd0 : 256'd0};
    wire [600:0] b = {g1, e1, fv1, fi1, fd1, i1, lu1, rv1, rw1, ra1, rl1, ri1, rv1 ? rd1 : 256'd0};
    integer cycle, errors, k, sends, writes, reads, seed, first_seed, cycles;

    always #1 clk = ~clk;

    initial begin
        errors = 0;
        sends = 0;
        writes = 0;
        reads = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        first_seed = seed;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 100 && a !== b) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("arbiter_miter: mismatch at cycle %0d: valid %b %b write %b %b addr %h %h data %h %h",
                        cycle, rv0, rv1, rw0, rw1, ra0, ra1, rd0[31:0], rd1[31:0]);
            end
            if (rv0) sends = sends + 1;
            if (rv0 & rw0) writes = writes + 1;
            if (rv0 & !rw0) reads = reads + 1;
            rst_n = (cycle < 3) ? 1'b0 : (($random(seed) % 5000) != 0);
            request_valid = $random(seed) & $random(seed) & $random(seed);
            request_write = $random(seed);
            for (k = 0; k < 8; k = k + 1) begin
                request_address[30 * k +: 30] = $random(seed);
                request_length[6 * k +: 6] = $random(seed) % 4;
            end
            evict_valid = (($random(seed) % 3) == 0) ? (8'd1 << ($random(seed) & 7)) : 8'd0;
            for (k = 0; k < 32; k = k + 1) evict_data[32 * k +: 32] = $random(seed);
            l2_req_credit = $random(seed);
            l2_fill_valid = $random(seed);
            l2_fill_id = $random(seed);
            for (k = 0; k < 8; k = k + 1) l2_fill_data[32 * k +: 32] = $random(seed);
        end
        $display("arbiter_miter: seed %0d: %0d mismatches in %0d cycles, %0d requests (%0d writes, %0d reads)",
            first_seed, errors, cycles, sends, writes, reads);
        $finish;
    end
endmodule
