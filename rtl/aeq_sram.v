// ============================================================================
// aeq_sram.v   Histogram bank SRAM wrapper, 256 x 64
// ============================================================================

module aeq_sram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [63:0] din,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din
);

    // full-word writes, internal timing at the datasheet's setting
    RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // A_BIST_EN switching rule of the SRAM datasheet
    // The timing views have no arc on A_BIST_EN, so only simulation checks
    // that both enables are low at the edges before, at and after a change.
    reg bist_en_q;
    reg access_q;
    reg switched_q;
    reg armed_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q  <= 1'b0;
            access_q   <= 1'b0;
            switched_q <= 1'b0;
            armed_q    <= 1'b0;
        end else begin
            bist_en_q  <= bist_en;
            access_q   <= men | bist_men;
            switched_q <= bist_en != bist_en_q;
            armed_q    <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && armed_q) begin
            assert (bist_en == bist_en_q || !(access_q || men || bist_men))
                else $error("aeq_sram: A_BIST_EN changed next to an access");
            assert (!switched_q || !(men || bist_men))
                else $error("aeq_sram: access right after an A_BIST_EN change");
        end
    end

endmodule
