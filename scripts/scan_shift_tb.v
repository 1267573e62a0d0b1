// ============================================================================
// scan_shift_tb.v   Shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MARGIN = 32;
    localparam MAX_LENGTH = 4096;

    // ------------------------------------------------------------------------
    // Chain lengths and pattern sizes
    // ------------------------------------------------------------------------
    integer length [0:CHAINS-1];
    integer longest;
    integer flush_cycles;
    integer random_cycles;
    integer total_cycles;
    integer c;
    integer value;

    initial begin
        longest = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            length[c] = -1;
        end
        if ($value$plusargs("length0=%d", value)) length[0] = value;
        if ($value$plusargs("length1=%d", value)) length[1] = value;
        if ($value$plusargs("length2=%d", value)) length[2] = value;
        if ($value$plusargs("length3=%d", value)) length[3] = value;
        if ($value$plusargs("length4=%d", value)) length[4] = value;
        if ($value$plusargs("length5=%d", value)) length[5] = value;
        if ($value$plusargs("length6=%d", value)) length[6] = value;
        if ($value$plusargs("length7=%d", value)) length[7] = value;
        for (c = 0; c < CHAINS; c = c + 1) begin
            if (length[c] < 1 || length[c] > MAX_LENGTH) begin
                $display("SCAN ERROR chain %0d length %0d missing or out of range", c, length[c]);
                $finish;
            end
            if (length[c] > longest) begin
                longest = length[c];
            end
        end
        flush_cycles  = longest + MARGIN;
        random_cycles = longest + MARGIN;
        total_cycles  = flush_cycles + random_cycles + longest;
    end

    // ------------------------------------------------------------------------
    // Tester clock and shift mode
    // ------------------------------------------------------------------------
    reg tester_clk = 1'b0;

    always #20 tester_clk = ~tester_clk;

    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    quail_aeq dut (
        .clk_core   (tester_clk),
        .rst_core_n (1'b1),
        .clk_reg    (tester_clk),
        .rst_reg_n  (1'b1),
        .smp_valid  (1'b0),
        .smp_i      (10'd0),
        .smp_q      (10'd0),
        .sym_valid  (),
        .sym_i      (),
        .sym_q      (),
        .sym_dec_i  (),
        .sym_dec_q  (),
        .sym_locked (),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (),
        .reg_rdata  (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    // 0011 flush first, then a 31-bit LFSR with its own seed per chain
    reg [7:0]  sent [0:3*MAX_LENGTH+3*MARGIN];
    reg [30:0] lfsr [0:CHAINS-1];

    function next_bit;
        input integer chain;
        input integer cycle;
        begin
            if (cycle < flush_cycles) begin
                next_bit = cycle[1];
            end else begin
                next_bit = lfsr[chain][30];
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // scan_out is sampled and scan_in driven at the falling edge, so the bit
    // driven in cycle t leaves the chain in cycle t + length.
    integer cycle;
    integer errors;
    integer compared [0:CHAINS-1];
    integer first_bad [0:CHAINS-1];
    reg     expected;

    initial begin
        errors = 0;
        #1;
        for (c = 0; c < CHAINS; c = c + 1) begin
            lfsr[c]      = 31'h2545_F491 ^ (31'h0101_0101 * (c + 1));
            compared[c]  = 0;
            first_bad[c] = -1;
        end

        for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
            @(negedge tester_clk);
            for (c = 0; c < CHAINS; c = c + 1) begin
                if (cycle >= length[c] && cycle - length[c] < flush_cycles + random_cycles) begin
                    expected = sent[cycle - length[c]][c];
                    compared[c] = compared[c] + 1;
                    if (scan_out[c] !== expected && first_bad[c] < 0) begin
                        first_bad[c] = cycle;
                        errors = errors + 1;
                        if (cycle - length[c] < flush_cycles) begin
                            $display("SCAN FAIL chain %0d first wrong cycle %0d: scan_out %b, expected %b (flush bit %0d)",
                                     c, cycle, scan_out[c], expected, cycle - length[c]);
                        end else begin
                            $display("SCAN FAIL chain %0d first wrong cycle %0d: scan_out %b, expected %b (random bit %0d)",
                                     c, cycle, scan_out[c], expected, cycle - length[c] - flush_cycles);
                        end
                    end
                end
            end
            for (c = 0; c < CHAINS; c = c + 1) begin
                sent[cycle][c] = (cycle < flush_cycles + random_cycles) ? next_bit(c, cycle) : 1'b0;
            end
            scan_in = sent[cycle];
        end

        for (c = 0; c < CHAINS; c = c + 1) begin
            if (first_bad[c] < 0) begin
                $display("SCAN chain %0d length %0d: %0d bits returned intact", c, length[c], compared[c]);
            end
        end
        if (errors == 0) begin
            $display("SCAN DONE %0d chains, %0d cycles, no error", CHAINS, total_cycles);
        end else begin
            $display("SCAN DONE %0d chains, %0d cycles, %0d broken", CHAINS, total_cycles, errors);
        end
        $finish;
    end

endmodule
