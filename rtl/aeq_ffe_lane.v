// ============================================================================
// aeq_ffe_lane.v   Complex MAC lane of four FFE taps
// ============================================================================

module aeq_ffe_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        operand_en,
    input  wire        product_en,
    input  wire        accum_en,
    input  wire        accum_first,
    input  wire [1:0]  slot_phase,
    input  wire [19:0] sample,
    input  wire [95:0] taps,
    output wire [23:0] sum_r,
    output wire [23:0] sum_i
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------
    // Tap 4j + c is taken in cycle S + c, and S is a slot boundary.
    wire        operand_clk;
    reg  [9:0]  x_r_q;
    reg  [9:0]  x_i_q;
    reg  [11:0] c_r_q;
    reg  [11:0] c_i_q;

    wire [23:0] tap = taps[slot_phase*24 +: 24];

    aeq_clock_gate u_cg_operand (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (operand_en),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_r_q <= 10'd0;
            x_i_q <= 10'd0;
            c_r_q <= 12'd0;
            c_i_q <= 12'd0;
        end else begin
            x_r_q <= sample[9:0];
            x_i_q <= sample[19:10];
            c_r_q <= tap[11:0];
            c_i_q <= tap[23:12];
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    wire               product_clk;
    wire signed [9:0]  x_r = x_r_q;
    wire signed [9:0]  x_i = x_i_q;
    wire signed [11:0] c_r = c_r_q;
    wire signed [11:0] c_i = c_i_q;
    wire signed [21:0] mul_rr = x_r * c_r;
    wire signed [21:0] mul_ii = x_i * c_i;
    wire signed [21:0] mul_ri = x_r * c_i;
    wire signed [21:0] mul_ir = x_i * c_r;
    reg  signed [21:0] p_rr_q;
    reg  signed [21:0] p_ii_q;
    reg  signed [21:0] p_ri_q;
    reg  signed [21:0] p_ir_q;

    aeq_clock_gate u_cg_product (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (product_en),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_rr_q <= 22'sd0;
            p_ii_q <= 22'sd0;
            p_ri_q <= 22'sd0;
            p_ir_q <= 22'sd0;
        end else begin
            p_rr_q <= mul_rr;
            p_ii_q <= mul_ii;
            p_ri_q <= mul_ri;
            p_ir_q <= mul_ir;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------
    wire               accum_clk;
    reg  signed [23:0] acc_r_q;
    reg  signed [23:0] acc_i_q;

    wire signed [23:0] base_r = accum_first ? 24'sd0 : acc_r_q;
    wire signed [23:0] base_i = accum_first ? 24'sd0 : acc_i_q;
    wire signed [23:0] rr     = {{2{p_rr_q[21]}}, p_rr_q};
    wire signed [23:0] ii     = {{2{p_ii_q[21]}}, p_ii_q};
    wire signed [23:0] ri     = {{2{p_ri_q[21]}}, p_ri_q};
    wire signed [23:0] ir     = {{2{p_ir_q[21]}}, p_ir_q};

    aeq_clock_gate u_cg_accum (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (accum_en),
        .scan_en   (scan_en),
        .gated_clk (accum_clk)
    );

    always @(posedge accum_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_r_q <= 24'sd0;
            acc_i_q <= 24'sd0;
        end else begin
            acc_r_q <= base_r + rr - ii;
            acc_i_q <= base_i + ri + ir;
        end
    end

    assign sum_r = acc_r_q;
    assign sum_i = acc_i_q;

endmodule
