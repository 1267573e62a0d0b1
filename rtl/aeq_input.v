// ============================================================================
// aeq_input.v   Sample input, delay line and operand selection
// ============================================================================

module aeq_input #(
    parameter NTAPS = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    smp_valid,
    input  wire [9:0]              smp_i,
    input  wire [9:0]              smp_q,
    output wire [1:0]              slot_phase,
    output wire                    mac_operand_en,
    output wire                    mac_product_en,
    output wire                    mac_accum_en,
    output wire                    mac_first,
    output wire                    sum_en,
    output wire                    y_en,
    output wire                    derotate_en,
    output wire                    z_en,
    output wire                    slice_en,
    output wire                    symbol_en,
    output wire                    sign_en,
    output wire                    tap_sign_en,
    output wire                    tap_load_en,
    output wire                    update_en,
    output wire [NTAPS/4*20-1:0]   lane_x,
    output wire [NTAPS*20-1:0]     tap_x
);

    // The line proper holds NTAPS + 8 samples. With the sample register in
    // front it gives the NTAPS + 9 entries that the tap update reaches.
    localparam LANES = NTAPS / 4;
    localparam DEPTH = NTAPS + 8;

    // ------------------------------------------------------------------------
    // Sample register and slot counter
    // ------------------------------------------------------------------------
    reg        valid_q;
    reg [19:0] sample_q;
    reg [1:0]  slot_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q  <= 1'b0;
            sample_q <= 20'd0;
            slot_q   <= 2'd0;
        end else begin
            valid_q  <= smp_valid;
            sample_q <= {smp_q, smp_i};
            slot_q   <= slot_q + 2'd1;
        end
    end

    assign slot_phase = slot_q;

    wire boundary  = (slot_q == 2'd0);
    wire slot_last = (slot_q == 2'd3);

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------
    wire                 line_clk;
    reg [DEPTH*20-1:0]   line_q;

    aeq_clock_gate u_cg_line (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (valid_q),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_q <= {DEPTH*20{1'b0}};
        end else begin
            line_q <= {line_q[(DEPTH-1)*20-1:0], sample_q};
        end
    end

    // Entry 0 is the sample register and entry i + 1 is line entry i. The
    // MAC reads entries up to NTAPS + 3 of it.
    wire [(NTAPS+4)*20-1:0] window = {line_q[(NTAPS+3)*20-1:0], sample_q};

    // ------------------------------------------------------------------------
    // Pair tracking and symbol start
    // ------------------------------------------------------------------------
    reg        odd_q;
    reg        pending_q;
    reg [1:0]  offset_q;
    reg [15:1] stage_q;
    reg        product_q;
    reg        accum_q;

    wire       arrival     = valid_q & odd_q;
    wire       start       = boundary & (arrival | pending_q);
    wire [1:0] pair_offset = arrival ? 2'd0 : offset_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_q     <= 1'b0;
            pending_q <= 1'b0;
            offset_q  <= 2'd0;
            stage_q   <= 15'd0;
            product_q <= 1'b0;
            accum_q   <= 1'b0;
        end else begin
            odd_q     <= odd_q ^ valid_q;
            pending_q <= (arrival | pending_q) & ~boundary;
            offset_q  <= pair_offset + {1'b0, valid_q};
            stage_q   <= {stage_q[14:1], start};
            product_q <= mac_operand_en;
            accum_q   <= product_q;
        end
    end

    // stage_q[c] is high in cycle S + c of a symbol
    assign mac_operand_en = start | stage_q[1] | stage_q[2] | stage_q[3];
    assign mac_product_en = product_q;
    assign mac_accum_en   = accum_q;
    assign mac_first      = stage_q[2];
    assign sum_en         = stage_q[6];
    assign y_en           = stage_q[7];
    assign derotate_en    = stage_q[8];
    assign z_en           = stage_q[9];
    assign slice_en       = stage_q[10];
    assign symbol_en      = stage_q[11];
    assign sign_en        = stage_q[12];
    assign tap_sign_en    = stage_q[13];
    assign tap_load_en    = stage_q[14];
    assign update_en      = stage_q[15];

    // ------------------------------------------------------------------------
    // Position of sample b_n in the window
    // ------------------------------------------------------------------------
    // read_pos is c + o in cycle S + c of the MAC, where o is the entry of
    // b_n. The later stages follow o - 1 through the later slots of the
    // symbol, one stage per slot, so that the tap bank finds every x_k of
    // symbol n in cycle S + 14 while newer symbols use the earlier stages.
    // In cycle S + 3, mac_pos_q is 3 + o with o at least 1, so its two low
    // bits are o - 1.
    reg [2:0] mac_pos_q;
    reg [2:0] slot1_pos_q;
    reg [2:0] slot2_pos_q;
    reg [3:0] tap_pos_q;

    wire [2:0] read_pos = start ? {1'b0, pair_offset} : mac_pos_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_pos_q   <= 3'd0;
            slot1_pos_q <= 3'd0;
            slot2_pos_q <= 3'd0;
            tap_pos_q   <= 4'd0;
        end else begin
            mac_pos_q   <= read_pos + 3'd1 + {2'd0, valid_q};
            slot1_pos_q <= (slot_last ? {1'b0, mac_pos_q[1:0]} : slot1_pos_q) + {2'd0, valid_q};
            slot2_pos_q <= (slot_last ? slot1_pos_q : slot2_pos_q) + {2'd0, valid_q};
            tap_pos_q   <= (slot_last ? {1'b0, slot2_pos_q} : tap_pos_q) + {3'd0, valid_q};
        end
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------
    genvar j;
    genvar k;

    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane_x
            wire [159:0] lane_window = window[j*80 +: 160];
            assign lane_x[j*20 +: 20] = lane_window[read_pos*20 +: 20];
        end

        // tap_pos never exceeds 8 while an update is pending
        for (k = 0; k < NTAPS; k = k + 1) begin : g_tap_x
            wire [179:0] tap_window = line_q[k*20 +: 180];
            assign tap_x[k*20 +: 20] = tap_window[tap_pos_q*20 +: 20];
        end
    endgenerate

endmodule
