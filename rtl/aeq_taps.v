// ============================================================================
// aeq_taps.v   FFE tap registers with sign-error update
// ============================================================================

module aeq_taps #(
    parameter NTAPS = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [1:0]           slot_phase,
    input  wire                 sign_load,
    input  wire                 load,
    input  wire                 update,
    input  wire                 err_sign_r,
    input  wire                 err_sign_i,
    input  wire                 err_adapt,
    input  wire [2:0]           cfg_tap_gain,
    input  wire [NTAPS*20-1:0]  tap_x,
    input  wire [5:0]           tap_rd_sel,
    output wire [19:0]          tap_rd_data,
    input  wire                 tap_wr_req,
    input  wire [5:0]           tap_wr_sel,
    input  wire [19:0]          tap_wr_data,
    output reg                  tap_wr_done,
    output wire [NTAPS*24-1:0]  tap_mac
);

    wire slot_last = (slot_phase == 2'd3);

    // ------------------------------------------------------------------------
    // Write acknowledge
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_wr_done <= 1'b0;
        end else begin
            tap_wr_done <= slot_last & tap_wr_req;
        end
    end

    // ------------------------------------------------------------------------
    // Error signs
    // ------------------------------------------------------------------------
    // Registered at S + 14 in the form that the steps use. With a sign bit of
    // 1 for -1, c_r adds (sign_r ? pick_r : -pick_r) << G and c_i adds
    // (sign_i ? pick_i : -pick_i) << G, where the pick is x_r + x_i or
    // x_r - x_i as the two signs agree or differ.
    reg       same_sign_q;
    reg [1:0] negate_q;
    reg       adapt_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            same_sign_q <= 1'b0;
            negate_q    <= 2'd0;
            adapt_q     <= 1'b0;
        end else if (sign_load) begin
            same_sign_q <= (err_sign_r == err_sign_i);
            negate_q    <= {~err_sign_i, ~err_sign_r};
            adapt_q     <= err_adapt;
        end
    end

    wire adapt_now = update & adapt_q;

    // ------------------------------------------------------------------------
    // Signed steps
    // ------------------------------------------------------------------------
    // The step of each part before its shift, (sign ? pick : -pick), is
    // formed in cycle S + 14 from the samples and the signs above, and
    // registered, so that the update in cycle S + 15 starts from flip-flops
    // beside each part and only shifts, adds and saturates.
    wire                   load_clk;
    reg  [NTAPS*24-1:0]    steps_q;
    wire [NTAPS*24-1:0]    steps;

    genvar k;
    genvar p;

    generate
        for (k = 0; k < NTAPS; k = k + 1) begin : g_step
            wire signed [10:0] x_r     = {tap_x[k*20+9], tap_x[k*20 +: 10]};
            wire signed [10:0] x_i     = {tap_x[k*20+19], tap_x[k*20+10 +: 10]};
            wire signed [10:0] sum_ri  = x_r + x_i;
            wire signed [10:0] diff_ri = x_r - x_i;
            wire signed [11:0] pick_r  = same_sign_q ? sum_ri : diff_ri;
            wire signed [11:0] pick_i  = same_sign_q ? diff_ri : sum_ri;

            assign steps[k*24 +: 12]    = negate_q[0] ? -pick_r : pick_r;
            assign steps[k*24+12 +: 12] = negate_q[1] ? -pick_i : pick_i;
        end
    endgenerate

    aeq_clock_gate u_cg_load (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_q <= {NTAPS*24{1'b0}};
        end else begin
            steps_q <= steps;
        end
    end

    // ------------------------------------------------------------------------
    // Tap bank
    // ------------------------------------------------------------------------
    // Part p = 2k + imag holds the real (p even) or imaginary part of tap k.
    // A part has 24 bits with 1.0 at 2^22: the 20 bits of its register
    // (1.0 at 2^18) and four fraction bits below them, so that the step
    // u << G of the update is u * 2^(G-4) on the register's scale.
    wire [2*NTAPS*20-1:0] parts;

    generate
        for (k = 0; k < NTAPS; k = k + 1) begin : g_tap
            for (p = 0; p < 2; p = p + 1) begin : g_part
                localparam [5:0]  PART        = 2*k + p;
                localparam [23:0] RESET_VALUE = (k == NTAPS/2 && p == 0) ? 24'h400000 : 24'h000000;

                wire               part_clk;
                reg  signed [23:0] coef_q;

                wire signed [11:0] step     = steps_q[k*24+p*12 +: 12];
                wire signed [18:0] shifted  = {{7{step[11]}}, step} <<< cfg_tap_gain;
                wire signed [24:0] total    = {coef_q[23], coef_q} + {{6{shifted[18]}}, shifted};
                wire               overflow = total[24] ^ total[23];
                wire        [23:0] adapted  = overflow ? {total[24], {23{~total[24]}}} : total[23:0];

                wire write_hit = (tap_wr_sel == PART);
                wire enable    = tap_wr_req ? (slot_last & write_hit) : adapt_now;

                aeq_clock_gate u_cg_part (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .enable    (enable),
                    .scan_en   (scan_en),
                    .gated_clk (part_clk)
                );

                // a register write discards the update of every part and
                // clears the fraction bits
                always @(posedge part_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        coef_q <= RESET_VALUE;
                    end else begin
                        coef_q <= tap_wr_req ? {tap_wr_data, 4'd0} : adapted;
                    end
                end

                assign parts[(2*k+p)*20 +: 20]  = coef_q[23:4];
                assign tap_mac[k*24+p*12 +: 12] = coef_q[23:12];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    // Selections beyond the last tap read as zero.
    wire [64*20-1:0] read_vector = {{(64-2*NTAPS)*20{1'b0}}, parts};

    assign tap_rd_data = read_vector[tap_rd_sel*20 +: 20];

endmodule
