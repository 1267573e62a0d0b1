// ============================================================================
// aeq_slicer.v   Square QAM decision, decision error and phase error
// ============================================================================

module aeq_slicer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        slice_en,
    input  wire [11:0] z_r,
    input  wire [11:0] z_i,
    input  wire [2:0]  cfg_qam_log2,
    output wire [11:0] slc_e_r,
    output wire [11:0] slc_e_i,
    output wire [4:0]  slc_dec_i,
    output wire [4:0]  slc_dec_q,
    output wire [12:0] slc_pe,
    output wire        slc_good
);

    // ------------------------------------------------------------------------
    // Bits per axis
    // ------------------------------------------------------------------------
    // B from 1 to 5, with 0 acting as 1 and 6 or 7 as 5
    wire       raw_zero = (cfg_qam_log2 == 3'd0);
    wire       raw_high = cfg_qam_log2[2] & cfg_qam_log2[1];
    wire [2:0] bits     = {cfg_qam_log2[2],
                           cfg_qam_log2[1] & ~cfg_qam_log2[2],
                           cfg_qam_log2[0] | raw_zero | raw_high};

    // The cell is 2^(12-B) wide. Its top bit 11-B decides the level, and
    // the bits below it are the error once that top bit is inverted.
    wire [11:0] keep_mask   = 12'h7ff >> bits;
    wire [11:0] cell_bit    = 12'h800 >> bits;
    wire [11:0] half_bit    = 12'h400 >> bits;
    wire [2:0]  index_shift = 3'd5 - bits;

    // ------------------------------------------------------------------------
    // Decision and error per axis
    // ------------------------------------------------------------------------
    wire        cell_r  = |(z_r & cell_bit);
    wire        cell_i  = |(z_i & cell_bit);
    wire        half_r  = |(z_r & half_bit);
    wire        half_i  = |(z_i & half_bit);
    wire [11:0] err_r   = (z_r & keep_mask) | ({12{~cell_r}} & ~keep_mask);
    wire [11:0] err_i   = (z_i & keep_mask) | ({12{~cell_i}} & ~keep_mask);
    wire [4:0]  index_r = {~z_r[11], z_r[10:7]} >> index_shift;
    wire [4:0]  index_i = {~z_i[11], z_i[10:7]} >> index_shift;

    // both errors within half of the half-cell
    wire good = (cell_r ^ half_r) & (cell_i ^ half_i);

    // ------------------------------------------------------------------------
    // Phase error
    // ------------------------------------------------------------------------
    // sgn(d) equals sgn(z) on each axis.
    wire signed [12:0] e_r    = {err_r[11], err_r};
    wire signed [12:0] e_i    = {err_i[11], err_i};
    wire signed [12:0] term_i = z_r[11] ? -e_i : e_i;
    wire signed [12:0] term_r = z_i[11] ? -e_r : e_r;
    wire signed [12:0] pe     = term_i - term_r;

    // ------------------------------------------------------------------------
    // Slicer registers
    // ------------------------------------------------------------------------
    wire        slice_clk;
    reg  [11:0] e_r_q;
    reg  [11:0] e_i_q;
    reg  [4:0]  dec_i_q;
    reg  [4:0]  dec_q_q;
    reg  [12:0] pe_q;
    reg         good_q;

    aeq_clock_gate u_cg_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (slice_en),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
    );

    always @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            e_r_q   <= 12'd0;
            e_i_q   <= 12'd0;
            dec_i_q <= 5'd0;
            dec_q_q <= 5'd0;
            pe_q    <= 13'd0;
            good_q  <= 1'b0;
        end else begin
            e_r_q   <= err_r;
            e_i_q   <= err_i;
            dec_i_q <= index_r;
            dec_q_q <= index_i;
            pe_q    <= pe;
            good_q  <= good;
        end
    end

    assign slc_e_r   = e_r_q;
    assign slc_e_i   = e_i_q;
    assign slc_dec_i = dec_i_q;
    assign slc_dec_q = dec_q_q;
    assign slc_pe    = pe_q;
    assign slc_good  = good_q;

endmodule
