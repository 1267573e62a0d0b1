// ============================================================================
// aeq_ffe_sum.v   FFE lane sum, rounding and saturation
// ============================================================================

module aeq_ffe_sum #(
    parameter NTAPS = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    sum_en,
    input  wire                    y_en,
    input  wire [NTAPS/4*24-1:0]   lane_sum_r,
    input  wire [NTAPS/4*24-1:0]   lane_sum_i,
    output wire [11:0]             y_r,
    output wire [11:0]             y_i
);

    localparam LANES = NTAPS / 4;

    // exact sum width: 26 bits up to four lanes, 27 bits for five
    localparam WIDTH = (LANES > 4) ? 27 : 26;

    // ------------------------------------------------------------------------
    // Lane sum with rounding constant
    // ------------------------------------------------------------------------
    integer j;
    reg [WIDTH-1:0] total_r;
    reg [WIDTH-1:0] total_i;

    always @* begin
        total_r = 128;
        total_i = 128;
        for (j = 0; j < LANES; j = j + 1) begin
            total_r = total_r + {{(WIDTH-24){lane_sum_r[j*24+23]}}, lane_sum_r[j*24 +: 24]};
            total_i = total_i + {{(WIDTH-24){lane_sum_i[j*24+23]}}, lane_sum_i[j*24 +: 24]};
        end
    end

    // only the bits above the rounding point are kept
    wire            sum_clk;
    reg [WIDTH-9:0] sum_r_q;
    reg [WIDTH-9:0] sum_i_q;

    aeq_clock_gate u_cg_sum (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (sum_en),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_r_q <= {(WIDTH-8){1'b0}};
            sum_i_q <= {(WIDTH-8){1'b0}};
        end else begin
            sum_r_q <= total_r[WIDTH-1:8];
            sum_i_q <= total_i[WIDTH-1:8];
        end
    end

    // ------------------------------------------------------------------------
    // Saturation to 12 bits
    // ------------------------------------------------------------------------
    wire        fits_r = (sum_r_q[WIDTH-9:11] == {(WIDTH-19){sum_r_q[11]}});
    wire        fits_i = (sum_i_q[WIDTH-9:11] == {(WIDTH-19){sum_i_q[11]}});
    wire        neg_r  = sum_r_q[WIDTH-9];
    wire        neg_i  = sum_i_q[WIDTH-9];
    wire [11:0] sat_r  = fits_r ? sum_r_q[11:0] : {neg_r, {11{~neg_r}}};
    wire [11:0] sat_i  = fits_i ? sum_i_q[11:0] : {neg_i, {11{~neg_i}}};

    wire       y_clk;
    reg [11:0] y_r_q;
    reg [11:0] y_i_q;

    aeq_clock_gate u_cg_y (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (y_en),
        .scan_en   (scan_en),
        .gated_clk (y_clk)
    );

    always @(posedge y_clk or negedge rst_n) begin
        if (!rst_n) begin
            y_r_q <= 12'd0;
            y_i_q <= 12'd0;
        end else begin
            y_r_q <= sat_r;
            y_i_q <= sat_i;
        end
    end

    assign y_r = y_r_q;
    assign y_i = y_i_q;

endmodule
