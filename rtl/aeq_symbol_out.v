// ============================================================================
// aeq_symbol_out.v   Symbol output port registers
// ============================================================================

module aeq_symbol_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire [11:0] z_r,
    input  wire [11:0] z_i,
    input  wire [4:0]  dec_i,
    input  wire [4:0]  dec_q,
    input  wire        locked,
    output reg         sym_valid,
    output wire [11:0] sym_i,
    output wire [11:0] sym_q,
    output wire [4:0]  sym_dec_i,
    output wire [4:0]  sym_dec_q,
    output wire        sym_locked
);

    // ------------------------------------------------------------------------
    // Strobe
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
        end else begin
            sym_valid <= load;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol fields, held between symbols
    // ------------------------------------------------------------------------
    wire        symbol_clk;
    reg  [11:0] sym_i_q;
    reg  [11:0] sym_q_q;
    reg  [4:0]  dec_i_q;
    reg  [4:0]  dec_q_q;
    reg         locked_q;

    aeq_clock_gate u_cg_symbol (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (symbol_clk)
    );

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_i_q  <= 12'd0;
            sym_q_q  <= 12'd0;
            dec_i_q  <= 5'd0;
            dec_q_q  <= 5'd0;
            locked_q <= 1'b0;
        end else begin
            sym_i_q  <= z_r;
            sym_q_q  <= z_i;
            dec_i_q  <= dec_i;
            dec_q_q  <= dec_q;
            locked_q <= locked;
        end
    end

    assign sym_i      = sym_i_q;
    assign sym_q      = sym_q_q;
    assign sym_dec_i  = dec_i_q;
    assign sym_dec_q  = dec_q_q;
    assign sym_locked = locked_q;

endmodule
