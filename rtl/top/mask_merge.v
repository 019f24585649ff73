// Pass mask merge
module mask_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   mask_link_up,
    input  wire [7:0]   mask_valid,
    input  wire [127:0] mask_pass,
    output wire [7:0]   mask_credit,
    output wire [7:0]   rop_valid,
    input  wire [7:0]   rop_ready,
    output wire [175:0] rop_mask
);

    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire         control_clock;
            wire         output_clock;
            reg          out_valid;
            reg  [15:0]  out_pass;
            reg  [5:0]   mask_number;
            reg  [2:0]   count;
            reg  [2:0]   read_pointer;
            reg  [2:0]   write_pointer;
            reg          credit;
            reg  [3:0]   initial_credits;
            wire [111:0] entries;
            wire [15:0]  in_pass = mask_pass[16 * lane +: 16];
            wire [15:0]  head = entries[16 * read_pointer +: 16];
            wire         out_fire = out_valid & rop_ready[lane];
            wire         out_free = !out_valid | rop_ready[lane];
            wire         buffered = count != 3'd0;
            wire         pop = out_free & buffered;
            wire         bypass = out_free & !buffered & mask_valid[lane];
            wire         push = mask_valid[lane] & !bypass;
            wire         grant = mask_link_up[lane] & !initial_credits[3] & !out_fire;
            wire [2:0]   read_next = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
            wire [2:0]   write_next = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;

            // Lane buffer, seven entries behind the output register
            for (entry = 0; entry < 7; entry = entry + 1) begin : buffer
                localparam [2:0] INDEX = entry;
                wire       entry_clock;
                reg [15:0] pass;

                clock_gate entry_gate (
                    .clk(clk),
                    .enable(push & (write_pointer == INDEX)),
                    .test_enable(scan_en),
                    .gated_clk(entry_clock)
                );

                always @(posedge entry_clock) begin
                    pass <= in_pass;
                end

                assign entries[16 * entry +: 16] = pass;
            end

            // Output register
            clock_gate output_gate (
                .clk(clk),
                .enable(pop | bypass),
                .test_enable(scan_en),
                .gated_clk(output_clock)
            );

            always @(posedge output_clock) begin
                out_pass <= buffered ? head : in_pass;
            end

            // Lane control and credits
            clock_gate control_gate (
                .clk(clk),
                .enable(!rst_n | mask_valid[lane] | out_valid | credit | grant),
                .test_enable(scan_en),
                .gated_clk(control_clock)
            );

            always @(posedge control_clock) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                    mask_number <= 6'd0;
                    count <= 3'd0;
                    read_pointer <= 3'd0;
                    write_pointer <= 3'd0;
                    credit <= 1'b0;
                    initial_credits <= 4'd0;
                end else begin
                    out_valid <= !out_free | buffered | mask_valid[lane];
                    count <= count + {2'd0, push} - {2'd0, pop};
                    credit <= out_fire | grant;

                    if (out_fire) begin
                        mask_number <= mask_number + 6'd1;
                    end

                    if (pop) begin
                        read_pointer <= read_next;
                    end

                    if (push) begin
                        write_pointer <= write_next;
                    end

                    if (grant) begin
                        initial_credits <= initial_credits + 4'd1;
                    end
                end
            end

            assign rop_valid[lane] = out_valid;
            assign rop_mask[22 * lane +: 22] = {mask_number, out_pass};
            assign mask_credit[lane] = credit;
        end
    endgenerate

endmodule
