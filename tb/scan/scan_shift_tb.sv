// Scan shift testbench
module scan_shift_tb;

    parameter CHAINS = 4;
    localparam PATTERN = 128;
    localparam MAXIMUM_CYCLES = 1 << 16;
    localparam [33:0] WALK = {8'hff, 1'b0, 8'hff, 8'h00, 1'b1, 8'h00};

    reg clk = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    scan_dut #(.CHAINS(CHAINS)) dut (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    reg [31:0] chain_info [0:CHAINS-1];
    reg [CHAINS-1:0] history [0:MAXIMUM_CYCLES-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    string chains_file;
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer failures;
    reg expected;

    // Next input bit: a walking one and a walking zero, then a sequence of the chain's own
    function automatic reg next_bit(input integer index, input integer step);
        reg bit_value;
        if (step < 34) begin
            bit_value = WALK[step];
        end else begin
            bit_value = lfsr[index][0];
            lfsr[index] = (lfsr[index] >> 1) ^ (lfsr[index][0] ? 32'h80200003 : 32'h0);
        end
        return bit_value;
    endfunction

    initial begin
        // Read the traced chains: bit 31 inverting, bits 30:0 length
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN SHIFT FAIL: no +chains= file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_info[chain] = 32'h0;
        end
        $readmemh(chains_file, chain_info);
        longest = 0;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_info[chain][30:0];
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_miss[chain] = -1;
            lfsr[chain] = 32'h1 + chain * 32'h9e3779b9;
            if (length[chain] == 0) begin
                $display("SCAN SHIFT FAIL: chain %0d has no length in %s", chain, chains_file);
                failures = failures + 1;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + PATTERN;
        if (cycles > MAXIMUM_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the history of %0d", cycles, MAXIMUM_CYCLES);
            $finish;
        end
        $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

        // Let the clock gates' latches take the test enable
        #5;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            // Apply every chain's next bit, then clock
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                history[cycle][chain] = next_bit(chain, cycle);
            end
            scan_in = history[cycle];
            #5 clk = 1'b1;
            #1;

            // Compare each chain's output with its input one chain length earlier
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle + 1 >= length[chain] && length[chain] > 0) begin
                    expected = history[cycle + 1 - length[chain]][chain] ^ chain_info[chain][31];
                    checked[chain] = checked[chain] + 1;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain] = unknown[chain] + 1;
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                    if (scan_out[chain] !== expected && first_miss[chain] < 0) begin
                        first_miss[chain] = cycle;
                    end
                end
            end
            if ((cycle + 1) % 500 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
            end
            #4 clk = 1'b0;
        end

        // Report every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] > PATTERN) begin
                $display("scan_shift: chain %0d length %0d %s, %0d bits checked, pass", chain, length[chain],
                         chain_info[chain][31] ? "inverting" : "non-inverting", checked[chain]);
            end else begin
                $display("scan_shift: chain %0d length %0d %s, %0d bits checked, %0d mismatches, %0d unknown from cycle %0d, FAIL",
                         chain, length[chain], chain_info[chain][31] ? "inverting" : "non-inverting", checked[chain],
                         mismatches[chain], unknown[chain], first_miss[chain]);
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
