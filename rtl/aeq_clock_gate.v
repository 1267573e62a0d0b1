// ============================================================================
// aeq_clock_gate.v   Clock gate wrapper around sg13g2_slgcp_1
// ============================================================================

module aeq_clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // The gate is held open in reset, so a flop behind it takes its reset
    // value even when simulation starts with rst_n low and gives no edge.
    wire open = enable | ~rst_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (open),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
