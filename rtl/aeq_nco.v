// ============================================================================
// aeq_nco.v   Carrier phase accumulator and sine lookup
// ============================================================================

module aeq_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  slot_phase,
    input  wire        advance,
    input  wire [23:0] freq,
    input  wire [23:0] freq_step,
    input  wire        freq_clip,
    input  wire [23:0] phase_step,
    input  wire        loop_wr_req,
    input  wire        loop_wr_phase,
    input  wire [23:0] loop_wr_data,
    output wire [23:0] st_phase,
    output wire [11:0] nco_cos,
    output wire [11:0] nco_sin
);

    `include "aeq_sine_table.vh"

    wire boundary  = (slot_phase == 2'd0);
    wire slot_last = (slot_phase == 2'd3);

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------
    // A PHASE write lands at the boundary and discards the loop's update,
    // and a FREQ write leaves P as it is at that boundary.
    wire        phase_clk;
    reg  [23:0] phase_q;

    // P takes the new F. Both the open and the saturated F are summed in
    // parallel, so the saturation only selects a finished sum. A clip is
    // always in the direction of the step.
    wire [23:0] freq_limit   = {freq_step[23], {23{~freq_step[23]}}};
    wire [23:0] sum_open     = phase_q + freq + freq_step + phase_step;
    wire [23:0] sum_clipped  = phase_q + freq_limit + phase_step;
    wire [23:0] phase_sum    = freq_clip ? sum_clipped : sum_open;
    wire        phase_enable = loop_wr_req ? (slot_last & loop_wr_phase) : advance;

    aeq_clock_gate u_cg_phase (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (phase_enable),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 24'd0;
        end else begin
            phase_q <= loop_wr_req ? loop_wr_data : phase_sum;
        end
    end

    assign st_phase = phase_q;

    // ------------------------------------------------------------------------
    // Symbol phase
    // ------------------------------------------------------------------------
    // Both stages shift at every slot boundary, so symbol n's theta (P in
    // cycle S) is in theta_q during cycles S + 5 to S + 8.
    wire       theta_clk;
    reg  [9:0] capture_q;
    reg  [9:0] theta_q;

    aeq_clock_gate u_cg_theta (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (boundary),
        .scan_en   (scan_en),
        .gated_clk (theta_clk)
    );

    always @(posedge theta_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= 10'd0;
            theta_q   <= 10'd0;
        end else begin
            capture_q <= phase_q[23:14];
            theta_q   <= capture_q;
        end
    end

    // ------------------------------------------------------------------------
    // Quarter-wave lookup
    // ------------------------------------------------------------------------
    wire [7:0]  index      = theta_q[7:0];
    wire [7:0]  mirror     = ~theta_q[7:0];
    wire [10:0] near       = SINE_TABLE[index*11 +: 11];
    wire [10:0] far        = SINE_TABLE[mirror*11 +: 11];
    wire        odd_half   = theta_q[8];
    wire [11:0] sin_mag    = {1'b0, odd_half ? far : near};
    wire [11:0] cos_mag    = {1'b0, odd_half ? near : far};
    wire        sin_neg    = theta_q[9];
    wire        cos_neg    = theta_q[9] ^ theta_q[8];
    wire [11:0] sin_value  = sin_neg ? -sin_mag : sin_mag;
    wire [11:0] cos_value  = cos_neg ? -cos_mag : cos_mag;

    // loaded at S + 8 and held for the derotation and the back-rotation
    wire       table_clk;
    reg [11:0] cos_q;
    reg [11:0] sin_q;

    aeq_clock_gate u_cg_table (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (slot_last),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            cos_q <= 12'd0;
            sin_q <= 12'd0;
        end else begin
            cos_q <= cos_value;
            sin_q <= sin_value;
        end
    end

    assign nco_cos = cos_q;
    assign nco_sin = sin_q;

endmodule
