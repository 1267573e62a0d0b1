// ============================================================================
// aeq_carrier.v   Carrier loop filter and lock detector
// ============================================================================

module aeq_carrier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  slot_phase,
    input  wire        detect_en,
    input  wire        update,
    input  wire [12:0] slc_pe,
    input  wire        slc_good,
    input  wire        cfg_carrier_en,
    input  wire [2:0]  cfg_kp,
    input  wire [2:0]  cfg_ki,
    input  wire [7:0]  cfg_lock_on,
    input  wire [7:0]  cfg_lock_off,
    input  wire        loop_wr_req,
    input  wire        loop_wr_phase,
    input  wire [23:0] loop_wr_data,
    output reg         loop_wr_done,
    output wire        advance,
    output wire [23:0] freq_step,
    output wire        freq_clip,
    output wire [23:0] phase_step,
    output wire        st_locked,
    output wire        st_lock_fall,
    output wire [7:0]  st_lock_count,
    output wire [23:0] st_freq,
    output wire        symbol_locked,
    output wire        adapt_locked
);

    wire boundary  = (slot_phase == 2'd0);
    wire slot_last = (slot_phase == 2'd3);

    // ------------------------------------------------------------------------
    // Phase error of the symbol
    // ------------------------------------------------------------------------
    wire               detect_clk;
    reg  signed [12:0] pe_q;
    reg                good_q;

    aeq_clock_gate u_cg_detect (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (detect_en),
        .scan_en   (scan_en),
        .gated_clk (detect_clk)
    );

    always @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            pe_q   <= 13'sd0;
            good_q <= 1'b0;
        end else begin
            pe_q   <= slc_pe;
            good_q <= slc_good;
        end
    end

    // ------------------------------------------------------------------------
    // Proportional-integral filter
    // ------------------------------------------------------------------------
    wire               freq_clk;
    reg  signed [23:0] freq_q;

    wire signed [24:0] pe_wide     = {{12{pe_q[12]}}, pe_q};
    wire signed [24:0] integral    = pe_wide <<< cfg_ki;
    wire signed [24:0] freq_wide   = {freq_q[23], freq_q};
    wire signed [24:0] freq_sum    = freq_wide + integral;
    wire        [23:0] freq_next   = freq_clip ? {freq_sum[24], {23{~freq_sum[24]}}} : freq_sum[23:0];
    wire               freq_enable = loop_wr_req ? (slot_last & ~loop_wr_phase) : advance;

    assign advance    = update & cfg_carrier_en;
    assign freq_step  = integral[23:0];
    assign freq_clip  = freq_sum[24] ^ freq_sum[23];
    assign phase_step = pe_wide[23:0] <<< ({1'b0, cfg_kp} + 4'd3);

    aeq_clock_gate u_cg_freq (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (freq_enable),
        .scan_en   (scan_en),
        .gated_clk (freq_clk)
    );

    always @(posedge freq_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_q <= 24'sd0;
        end else begin
            freq_q <= loop_wr_req ? loop_wr_data : freq_next;
        end
    end

    assign st_freq = freq_q;

    // ------------------------------------------------------------------------
    // Loop write acknowledge
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_wr_done <= 1'b0;
        end else begin
            loop_wr_done <= slot_last & loop_wr_req;
        end
    end

    // ------------------------------------------------------------------------
    // Lock counter and flag
    // ------------------------------------------------------------------------
    wire       lock_clk;
    reg  [7:0] count_q;
    reg        locked_q;

    wire [7:0] count_up   = (count_q == 8'd255) ? 8'd255 : count_q + 8'd1;
    wire [7:0] count_down = (count_q < 8'd2) ? 8'd0 : count_q - 8'd2;
    wire [7:0] count_next = good_q ? count_up : count_down;
    wire       lock_set   = (count_next >= cfg_lock_on);
    wire       lock_clear = (count_next < cfg_lock_off);
    wire       lock_next  = lock_set | (locked_q & ~lock_clear);

    aeq_clock_gate u_cg_lock (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (update),
        .scan_en   (scan_en),
        .gated_clk (lock_clk)
    );

    always @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q  <= 8'd0;
            locked_q <= 1'b0;
        end else begin
            count_q  <= count_next;
            locked_q <= lock_next;
        end
    end

    assign st_locked     = locked_q;
    assign st_lock_count = count_q;

    // The lock flag falls at the next edge (release 1.2, STATUS.LOCK_LOST).
    // A core reset clears the flag without this term.
    assign st_lock_fall  = update & locked_q & ~lock_next;

    // ------------------------------------------------------------------------
    // Lock flag carried with the symbol
    // ------------------------------------------------------------------------
    // Shifted at every boundary, so stage 0 holds the flag of cycle S during
    // S + 1 to S + 4, and each later stage four cycles after it.
    reg [3:0] lock_pipe_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_pipe_q <= 4'd0;
        end else if (boundary) begin
            lock_pipe_q <= {lock_pipe_q[2:0], locked_q};
        end
    end

    assign symbol_locked = lock_pipe_q[2];
    assign adapt_locked  = lock_pipe_q[3];

endmodule
