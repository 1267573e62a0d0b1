// ============================================================================
// aeq_derotator.v   Carrier derotation z = y exp(-j theta)
// ============================================================================

module aeq_derotator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        product_en,
    input  wire        z_en,
    input  wire [11:0] y_r,
    input  wire [11:0] y_i,
    input  wire [11:0] nco_cos,
    input  wire [11:0] nco_sin,
    output wire [11:0] z_r,
    output wire [11:0] z_i
);

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    // The table stops at 2047, so every product fits in 23 bits.
    wire signed [11:0] yr     = y_r;
    wire signed [11:0] yi     = y_i;
    wire signed [11:0] cosine = nco_cos;
    wire signed [11:0] sine   = nco_sin;
    wire signed [22:0] mul_rc = yr * cosine;
    wire signed [22:0] mul_is = yi * sine;
    wire signed [22:0] mul_ic = yi * cosine;
    wire signed [22:0] mul_rs = yr * sine;

    wire               product_clk;
    reg  signed [22:0] rc_q;
    reg  signed [22:0] is_q;
    reg  signed [22:0] ic_q;
    reg  signed [22:0] rs_q;

    aeq_clock_gate u_cg_product (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (product_en),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            rc_q <= 23'sd0;
            is_q <= 23'sd0;
            ic_q <= 23'sd0;
            rs_q <= 23'sd0;
        end else begin
            rc_q <= mul_rc;
            is_q <= mul_is;
            ic_q <= mul_ic;
            rs_q <= mul_rs;
        end
    end

    // ------------------------------------------------------------------------
    // Sum, rounding and saturation
    // ------------------------------------------------------------------------
    // bits 10:0 of each sum only carry into the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [23:0] total_r = rc_q + is_q + 24'sd1024;
    wire signed [23:0] total_i = ic_q - rs_q + 24'sd1024;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               fits_r  = (total_r[23] == total_r[22]);
    wire               fits_i  = (total_i[23] == total_i[22]);
    wire        [11:0] sat_r   = fits_r ? total_r[22:11] : {total_r[23], {11{~total_r[23]}}};
    wire        [11:0] sat_i   = fits_i ? total_i[22:11] : {total_i[23], {11{~total_i[23]}}};

    wire       z_clk;
    reg [11:0] z_r_q;
    reg [11:0] z_i_q;

    aeq_clock_gate u_cg_z (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (z_en),
        .scan_en   (scan_en),
        .gated_clk (z_clk)
    );

    always @(posedge z_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_r_q <= 12'd0;
            z_i_q <= 12'd0;
        end else begin
            z_r_q <= sat_r;
            z_i_q <= sat_i;
        end
    end

    assign z_r = z_r_q;
    assign z_i = z_i_q;

endmodule
