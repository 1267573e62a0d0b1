// ============================================================================
// xreset_tb.v   Four-state reset check of the top outputs
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

    localparam CORE_CYCLES = 500;
    localparam RESET_NS    = 80;

    // ------------------------------------------------------------------------
    // Clocks and stimulus
    // ------------------------------------------------------------------------
    reg clk_core = 1'b0;
    reg clk_reg  = 1'b0;

    always #3.759 clk_core = ~clk_core;

    initial begin
        #4.3;
        forever #10 clk_reg = ~clk_reg;
    end

    // Resets start unknown, like the rest of the state, and are asserted for
    // the specification's minimum length while both clocks run.
    reg rst_core_n = 1'bx;
    reg rst_reg_n  = 1'bx;
    reg released   = 1'b0;

    wire        sym_valid;
    wire [11:0] sym_i;
    wire [11:0] sym_q;
    wire [4:0]  sym_dec_i;
    wire [4:0]  sym_dec_q;
    wire        sym_locked;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    quail_aeq dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .smp_valid  (1'b0),
        .smp_i      (10'd0),
        .smp_q      (10'd0),
        .sym_valid  (sym_valid),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .sym_dec_i  (sym_dec_i),
        .sym_dec_q  (sym_dec_q),
        .sym_locked (sym_locked),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown outputs after release
    // ------------------------------------------------------------------------
    localparam OUTPUTS = 9;

    reg [8*12-1:0] name [0:OUTPUTS-1];
    integer        unknown_cycles [0:OUTPUTS-1];
    integer        nonzero_cycles [0:OUTPUTS-1];
    real           first_ns [0:OUTPUTS-1];
    integer        checked [0:OUTPUTS-1];
    integer        k;

    initial begin
        name[0] = "sym_valid";
        name[1] = "sym_i";
        name[2] = "sym_q";
        name[3] = "sym_dec_i";
        name[4] = "sym_dec_q";
        name[5] = "sym_locked";
        name[6] = "reg_ack";
        name[7] = "reg_rdata";
        name[8] = "scan_out";
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            unknown_cycles[k] = 0;
            nonzero_cycles[k] = 0;
            checked[k]        = 0;
            first_ns[k]       = -1.0;
        end
    end

    // A reduction XOR is unknown when any bit is X or Z. With no sample and
    // no request, every output stays at its reset value of zero.
    task sample;
        input integer      index;
        input [31:0]       value;
        begin
            checked[index] = checked[index] + 1;
            if (^value === 1'bx) begin
                if (unknown_cycles[index] == 0) begin
                    first_ns[index] = $realtime;
                end
                unknown_cycles[index] = unknown_cycles[index] + 1;
            end else if (value != 32'd0) begin
                nonzero_cycles[index] = nonzero_cycles[index] + 1;
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (released) begin
            sample(0, {31'd0, sym_valid});
            sample(1, {20'd0, sym_i});
            sample(2, {20'd0, sym_q});
            sample(3, {27'd0, sym_dec_i});
            sample(4, {27'd0, sym_dec_q});
            sample(5, {31'd0, sym_locked});
            sample(8, {24'd0, scan_out});
        end
    end

    always @(negedge clk_reg) begin
        if (released) begin
            sample(6, {31'd0, reg_ack});
            sample(7, reg_rdata);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and verdict
    // ------------------------------------------------------------------------
    integer failures;

    initial begin
        #15.1;
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        released   = 1'b1;

        repeat (CORE_CYCLES) @(posedge clk_core);
        #1;

        failures = 0;
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            if (checked[k] == 0) begin
                $display("XRESET FAIL %0s never sampled", name[k]);
                failures = failures + 1;
            end else if (unknown_cycles[k] != 0) begin
                $display("XRESET FAIL %0s unknown in %0d of %0d cycles after release, first at %0.3f ns",
                         name[k], unknown_cycles[k], checked[k], first_ns[k]);
                failures = failures + 1;
            end else if (nonzero_cycles[k] != 0) begin
                $display("XRESET FAIL %0s not zero in %0d of %0d cycles after release", name[k], nonzero_cycles[k], checked[k]);
                failures = failures + 1;
            end else begin
                $display("XRESET %0s known and zero in all %0d cycles after release", name[k], checked[k]);
            end
        end
        $display("XRESET DONE %0d outputs, %0d failing", OUTPUTS, failures);
        $finish;
    end

endmodule
