// ============================================================================
// aeq_error.v   CMA and decision-directed error signs
// ============================================================================

module aeq_error (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        product_en,
    input  wire        sign_en,
    input  wire [10:0] slc_e_r,
    input  wire [10:0] slc_e_i,
    input  wire [11:0] nco_cos,
    input  wire [11:0] nco_sin,
    input  wire [11:0] y_r,
    input  wire [11:0] y_i,
    input  wire [23:0] cfg_cma_r2,
    input  wire [1:0]  cfg_adapt,
    input  wire        adapt_locked,
    output wire        err_sign_r,
    output wire        err_sign_i,
    output wire        err_adapt
);

    // ------------------------------------------------------------------------
    // Back-rotation and CMA products
    // ------------------------------------------------------------------------
    // The decision error fits in 11 bits for every QAM size.
    wire signed [10:0] e_r    = slc_e_r;
    wire signed [10:0] e_i    = slc_e_i;
    wire signed [11:0] cosine = nco_cos;
    wire signed [11:0] sine   = nco_sin;
    wire signed [11:0] yr     = y_r;
    wire signed [11:0] yi     = y_i;
    wire signed [21:0] mul_rc = e_r * cosine;
    wire signed [21:0] mul_is = e_i * sine;
    wire signed [21:0] mul_ic = e_i * cosine;
    wire signed [21:0] mul_rs = e_r * sine;
    wire        [22:0] sq_r   = yr * yr;
    wire        [22:0] sq_i   = yi * yi;

    wire               product_clk;
    reg  signed [21:0] rc_q;
    reg  signed [21:0] is_q;
    reg  signed [21:0] ic_q;
    reg  signed [21:0] rs_q;
    reg         [22:0] sq_r_q;
    reg         [22:0] sq_i_q;
    reg                y_neg_r_q;
    reg                y_neg_i_q;

    aeq_clock_gate u_cg_product (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (product_en),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            rc_q      <= 22'sd0;
            is_q      <= 22'sd0;
            ic_q      <= 22'sd0;
            rs_q      <= 22'sd0;
            sq_r_q    <= 23'd0;
            sq_i_q    <= 23'd0;
            y_neg_r_q <= 1'b0;
            y_neg_i_q <= 1'b0;
        end else begin
            rc_q      <= mul_rc;
            is_q      <= mul_is;
            ic_q      <= mul_ic;
            rs_q      <= mul_rs;
            sq_r_q    <= sq_r;
            sq_i_q    <= sq_i;
            y_neg_r_q <= y_r[11];
            y_neg_i_q <= y_i[11];
        end
    end

    // ------------------------------------------------------------------------
    // Error signs
    // ------------------------------------------------------------------------
    // A sign bit of 1 stands for -1.
    // sgn(e_r cos - e_i sin) and sgn(e_i cos + e_r sin) as comparisons
    wire signed [22:0] rc       = {rc_q[21], rc_q};
    wire signed [22:0] is       = {is_q[21], is_q};
    wire signed [22:0] ic       = {ic_q[21], ic_q};
    wire signed [22:0] rs       = {rs_q[21], rs_q};
    wire               back_r   = (rc < is);
    wire               back_i   = (ic < -rs);
    wire        [23:0] radius   = {1'b0, sq_r_q} + {1'b0, sq_i_q};
    wire               outside  = (radius >= cfg_cma_r2);

    reg dd_r_q;
    reg dd_i_q;
    reg cma_r_q;
    reg cma_i_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dd_r_q  <= 1'b0;
            dd_i_q  <= 1'b0;
            cma_r_q <= 1'b0;
            cma_i_q <= 1'b0;
        end else if (sign_en) begin
            dd_r_q  <= back_r;
            dd_i_q  <= back_i;
            cma_r_q <= y_neg_r_q ^ ~outside;
            cma_i_q <= y_neg_i_q ^ ~outside;
        end
    end

    // ------------------------------------------------------------------------
    // Error selection
    // ------------------------------------------------------------------------
    // Used in cycle S + 13, when the tap bank registers the choice.
    // ADAPT 0 follows the symbol's own lock flag, 1 is CMA, 2 is DD, 3 holds.
    wire decision_directed = (cfg_adapt == 2'd2) | ((cfg_adapt == 2'd0) & adapt_locked);

    assign err_sign_r = decision_directed ? dd_r_q : cma_r_q;
    assign err_sign_i = decision_directed ? dd_i_q : cma_i_q;
    assign err_adapt  = (cfg_adapt != 2'd3);

endmodule
