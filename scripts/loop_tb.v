// ============================================================================
// loop_tb.v   Tap-update loop latency measured on the RTL
// ============================================================================

`timescale 1ns/1ps

module loop_tb;

    localparam real    CORE_PERIOD = 7.518;
    localparam integer WINDOW      = 64;

    // ------------------------------------------------------------------------
    // Clocks, resets and settings
    // ------------------------------------------------------------------------
    reg clk_core = 1'b0;
    reg clk_reg  = 1'b0;

    always #3.759 clk_core = ~clk_core;

    initial begin
        #4.3;
        forever #10 clk_reg = ~clk_reg;
    end

    reg rst_n = 1'b0;

    integer limit;
    integer target;
    integer seed;

    initial begin
        if (!$value$plusargs("limit=%d", limit) || !$value$plusargs("symbol=%d", target) ||
            !$value$plusargs("seed=%d", seed)) begin
            $display("LOOP ERROR plusargs +limit, +symbol and +seed are needed");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Two identical blocks
    // ------------------------------------------------------------------------
    // Both take the same inputs. Only the probe's y register is disturbed, so
    // the first edge at which the tap banks differ is the edge that takes the
    // disturbed symbol's update.
    reg        smp_valid = 1'b0;
    reg [9:0]  smp_i     = 10'd0;
    reg [9:0]  smp_q     = 10'd0;
    reg        reg_req   = 1'b0;
    reg        reg_we    = 1'b0;
    reg [15:0] reg_addr  = 16'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire       reg_ack;

    quail_aeq reference (
        .clk_core (clk_core), .rst_core_n (rst_n), .clk_reg (clk_reg), .rst_reg_n (rst_n),
        .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q),
        .sym_valid (), .sym_i (), .sym_q (), .sym_dec_i (), .sym_dec_q (), .sym_locked (),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out ()
    );

    quail_aeq probe (
        .clk_core (clk_core), .rst_core_n (rst_n), .clk_reg (clk_reg), .rst_reg_n (rst_n),
        .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q),
        .sym_valid (), .sym_i (), .sym_q (), .sym_dec_i (), .sym_dec_q (), .sym_locked (),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (), .reg_rdata (),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out ()
    );

    // ------------------------------------------------------------------------
    // Core edge numbers
    // ------------------------------------------------------------------------
    // Edge e is the rising clk_core edge at e periods, numbered from time zero
    // so that events in one time step agree on it whatever their order.
    function integer edge_at;
        input real when;
        begin
            edge_at = $rtoi(when / CORE_PERIOD + 0.5);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------
    task write_register;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge clk_reg);
            reg_req   <= 1'b1;
            reg_we    <= 1'b1;
            reg_addr  <= address;
            reg_wdata <= data;
            @(posedge clk_reg);
            while (!reg_ack) @(posedge clk_reg);
            reg_req <= 1'b0;
            reg_we  <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------
    // Random values at most every other cycle, with random gaps that move the
    // pair's arrival against the slot boundary.
    reg sending = 1'b0;
    reg spacer  = 1'b0;

    always @(posedge clk_core) begin
        if (sending && !spacer && ($random(seed) & 3) != 0) begin
            smp_valid <= 1'b1;
            smp_i     <= ($random(seed) % 400);
            smp_q     <= ($random(seed) % 400);
            spacer    <= 1'b1;
        end else begin
            smp_valid <= 1'b0;
            spacer    <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // y loads, disturbance and tap comparison
    // ------------------------------------------------------------------------
    integer     loads       = 0;
    integer     y_edge      = -1;
    integer     tap_edge    = -1;
    integer     updates     = 0;
    integer     starts      = 0;
    integer     late_starts = 0;
    reg [799:0] last_taps;
    reg         primed      = 1'b0;

    // the y register takes a symbol at each rising edge of its gated clock
    always @(posedge probe.u_ffe_sum.y_clk) begin
        if (sending) begin
            loads = loads + 1;
            if (loads == target) begin
                y_edge = edge_at($realtime);
                #1;
                if (probe.u_ffe_sum.y_r_q !== reference.u_ffe_sum.y_r_q ||
                    probe.u_taps.parts !== reference.u_taps.parts) begin
                    $display("LOOP ERROR the two blocks differ before the disturbance");
                    $finish;
                end
                probe.u_ffe_sum.y_r_q = ~probe.u_ffe_sum.y_r_q;
            end
        end
    end

    // start strobe in the cycle that this edge ends
    integer recent_start [0:15];
    integer shift;

    always @(posedge clk_core) begin
        if (sending && reference.u_input.start) begin
            starts = starts + 1;
            for (shift = 15; shift > 0; shift = shift - 1) begin
                recent_start[shift] = recent_start[shift-1];
            end
            recent_start[0] = edge_at($realtime) - 1;
        end
        #1;
        if (sending) begin
            if (reference.u_input.slot_q == 2'd0) begin
                if (primed && reference.u_taps.parts !== last_taps) begin
                    updates = updates + 1;
                end
                last_taps = reference.u_taps.parts;
                primed    = 1'b1;
            end
            if (y_edge >= 0 && tap_edge < 0 && probe.u_taps.parts !== reference.u_taps.parts) begin
                tap_edge = edge_at($realtime);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and verdict
    // ------------------------------------------------------------------------
    integer latency;
    integer start_cycle;
    integer k;

    initial begin
        for (k = 0; k < 16; k = k + 1) begin
            recent_start[k] = -100;
        end
        #100.3;
        rst_n = 1'b1;

        // CMA always, TAP_GAIN 4, carrier loop and histogram on
        write_register(16'h0002, 32'h0000_0004);
        write_register(16'h0001, 32'h0000_001D);
        @(posedge clk_core);
        sending = 1'b1;

        while (!(tap_edge >= 0 || (y_edge >= 0 && edge_at($realtime) > y_edge + WINDOW) ||
                 loads > target + WINDOW)) begin
            @(posedge clk_core);
        end
        #2;

        // Symbols of the last 32 cycles may still be in flight. Every older
        // one must have changed the taps, or a disturbance could go unseen.
        for (k = 0; k < 16; k = k + 1) begin
            if (recent_start[k] + 32 > edge_at($realtime)) begin
                late_starts = late_starts + 1;
            end
        end
        $display("LOOP taps changed at %0d slot boundaries, %0d symbols started more than 32 cycles ago",
                 updates, starts - late_starts);
        if (y_edge < 0) begin
            $display("LOOP ERROR symbol %0d never reached the y register", target);
        end else if (tap_edge < 0) begin
            $display("LOOP ERROR no tap changed within %0d cycles of the disturbed y at edge %0d", WINDOW, y_edge);
        end else if (updates < starts - late_starts) begin
            $display("LOOP ERROR the taps changed at %0d boundaries, fewer than the %0d symbols",
                     updates, starts - late_starts);
        end else begin
            latency     = tap_edge - y_edge;
            start_cycle = -1;
            for (k = 0; k < 16; k = k + 1) begin
                if (recent_start[k] == y_edge - 8) begin
                    start_cycle = recent_start[k];
                end
            end
            if (start_cycle >= 0) begin
                $display("LOOP symbol %0d: start strobe in cycle S = %0d, y at edge S+8, taps at edge S+%0d",
                         target, start_cycle, tap_edge - start_cycle);
            end else begin
                $display("LOOP symbol %0d: no start strobe 8 cycles before its y", target);
            end
            $display("LOOP loop latency %0d cycles (y at edge %0d, taps at edge %0d, limit %0d)",
                     latency, y_edge, tap_edge, limit);
            if (latency > limit) begin
                $display("LOOP FAIL loop latency %0d cycles exceeds the limit of %0d", latency, limit);
            end else begin
                $display("LOOP PASS loop latency %0d cycles within the limit of %0d", latency, limit);
            end
        end
        $finish;
    end

endmodule
