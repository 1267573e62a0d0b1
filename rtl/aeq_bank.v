// ============================================================================
// aeq_bank.v   One histogram bank, bin update and BIST compare
// ============================================================================

module aeq_bank #(
    parameter [3:0] BANK = 4'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  bank_addr,
    input  wire [3:0]  bank_sel,
    input  wire        bank_all,
    input  wire        bank_read,
    input  wire        bank_write,
    input  wire [11:0] bank_err_r,
    input  wire [11:0] bank_err_i,
    input  wire        bist_en,
    input  wire [7:0]  bist_addr,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire        bist_data,
    input  wire [3:0]  ret_bank,
    input  wire [63:0] chain_in,
    output wire [63:0] chain_out,
    output wire        fail,
    output wire        hit_drop
);

    // ------------------------------------------------------------------------
    // Bus decode
    // ------------------------------------------------------------------------

    wire bank_match = bank_sel == BANK;
    wire selected   = bank_all | bank_match;
    wire access     = (bank_read | bank_write) & selected;
    wire hit_write  = bank_write & ~bank_all & bank_match;


    // ------------------------------------------------------------------------
    // Bin update
    // ------------------------------------------------------------------------

    reg  [7:0]  addr_q;
    reg         clear_match;
    reg  [63:0] dout_q;

    // A clear of the hit's own address in the same slot wins, so the hit
    // is added to zero instead of the word read before the clear.
    wire [63:0] base = dout_q & {64{~clear_match}};

    wire [19:0] count_next = base[19:0] + 20'd1;
    wire [21:0] sum_r_next = base[41:20] + {{10{bank_err_r[11]}}, bank_err_r};
    wire [21:0] sum_i_next = base[63:42] + {{10{bank_err_i[11]}}, bank_err_i};
    wire        count_ovf  = &base[19:0];
    wire        sum_r_ovf  = ~(base[41] ^ bank_err_r[11]) & (sum_r_next[21] ^ base[41]);
    wire        sum_i_ovf  = ~(base[63] ^ bank_err_i[11]) & (sum_i_next[21] ^ base[63]);
    wire        overflow   = count_ovf | sum_r_ovf | sum_i_ovf;

    // ------------------------------------------------------------------------
    // SRAM port registers
    // ------------------------------------------------------------------------

    reg         men_q;
    reg         wen_q;
    reg         ren_q;
    reg         read_issued;
    reg  [63:0] word_q;
    reg         bist_en_q;
    reg  [7:0]  bist_addr_q;
    reg         bist_men_q;
    reg         bist_wen_q;
    reg         bist_ren_q;
    reg         bist_data_q;
    wire        addr_clk;
    wire        word_clk;
    wire        dout_clk;
    wire [63:0] sram_dout;

    // An overflowing hit drops its write and leaves the whole word as it
    // was. The clear address is compared while the port register still
    // holds the hit's read address, which no readout can replace because
    // readouts never share a slot with a clear.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q       <= 1'b0;
            wen_q       <= 1'b0;
            ren_q       <= 1'b0;
            clear_match <= 1'b0;
            read_issued <= 1'b0;
        end else begin
            men_q       <= access & ~(hit_write & overflow);
            wen_q       <= bank_write;
            ren_q       <= bank_read;
            clear_match <= bank_all & (bank_addr == addr_q);
            read_issued <= (men_q & ren_q) | (bist_men_q & bist_ren_q);
        end
    end

    // Dropped-hit flag (release 1.2): set for one cycle after a hit whose
    // bin word would overflow has been left uncounted. It is registered
    // here, next to the overflow decision, since the banks lie up to about
    // 1,350 um from the register logic that ORs the sixteen flags into
    // STATUS.HIST_SAT one cycle later.
    reg drop_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q <= 1'b0;
        end else begin
            drop_q <= hit_write & overflow;
        end
    end

    assign hit_drop = drop_q;

    aeq_clock_gate u_cg_addr (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (access),
        .scan_en   (scan_en),
        .gated_clk (addr_clk)
    );

    always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 8'd0;
        end else begin
            addr_q <= bank_addr;
        end
    end

    aeq_clock_gate u_cg_word (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bank_write & selected),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    // zero for a clear write, the updated bin for the hit's write
    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 64'd0;
        end else if (bank_all) begin
            word_q <= 64'd0;
        end else begin
            word_q <= {sum_i_next, sum_r_next, count_next};
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    aeq_clock_gate u_cg_dout (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (read_issued),
        .scan_en   (scan_en),
        .gated_clk (dout_clk)
    );

    // clock-to-DOUT takes most of the cycle, so nothing sits before this flop
    always @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= 64'd0;
        end else begin
            dout_q <= sram_dout;
        end
    end

    // Readout chain: the banks of one column pass a 64-bit OR bus from bank
    // to bank, and only the bank of the bin being read puts its word on it.
    // The select is registered here, one cycle after the raster's ret_bin,
    // which holds from the read's acceptance to the return four or more
    // cycles later, so only 64 wires cross from one bank's channel to the
    // next instead of a 16-way bus into the raster.
    reg ret_sel_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_sel_q <= 1'b0;
        end else begin
            ret_sel_q <= ret_bank == BANK;
        end
    end

    wire [63:0] chain_word = chain_in | (dout_q & {64{ret_sel_q}});

    // Pipeline stage after the sixth bank of each column's chain. Eight banks
    // in one cycle missed setup by 2.5 ns after routing (run rel2). The DOUT
    // register of a read bin holds from the cycle after its SRAM read until
    // the next hit of the slot reads that bank three cycles later, so the
    // raster can capture the column one cycle later than the SRAM read.
    generate
        if (BANK[2:0] == 3'd2) begin : g_chain_stage
            reg [63:0] chain_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_q <= 64'd0;
                end else begin
                    chain_q <= chain_word;
                end
            end

            assign chain_out = chain_q;
        end else begin : g_chain_link
            assign chain_out = chain_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // BIST port and compare
    // ------------------------------------------------------------------------

    reg        expect1_q;
    reg        expect2_q;
    reg        check_q;
    reg        fail_q;
    wire       bist_clk;
    wire       mismatch = check_q & (expect2_q ? ~(&dout_q) : (|dout_q));

    assign fail = fail_q;

    // open from the cycle in which bist_en rises until the one after it falls
    aeq_clock_gate u_cg_bist (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bist_en | bist_en_q),
        .scan_en   (scan_en),
        .gated_clk (bist_clk)
    );

    // Reads arrive at the compare two cycles after the SRAM edge, once the
    // DOUT register holds them. The fail bit clears as BIST enters.
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q   <= 1'b0;
            bist_addr_q <= 8'd0;
            bist_men_q  <= 1'b0;
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_data_q <= 1'b0;
            expect1_q   <= 1'b0;
            expect2_q   <= 1'b0;
            check_q     <= 1'b0;
            fail_q      <= 1'b0;
        end else begin
            bist_en_q   <= bist_en;
            bist_addr_q <= bist_addr;
            bist_men_q  <= bist_write | bist_read;
            bist_wen_q  <= bist_write;
            bist_ren_q  <= bist_read;
            bist_data_q <= bist_data;
            expect1_q   <= bist_data_q;
            expect2_q   <= expect1_q;
            check_q     <= read_issued;
            fail_q      <= (fail_q & bist_en_q) | mismatch;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------

    aeq_sram u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men_q),
        .wen       (wen_q),
        .ren       (ren_q),
        .addr      (addr_q),
        .din       (word_q),
        .dout      (sram_dout),
        .bist_en   (bist_en_q),
        .bist_men  (bist_men_q),
        .bist_wen  (bist_wen_q),
        .bist_ren  (bist_ren_q),
        .bist_addr (bist_addr_q),
        .bist_din  ({64{bist_data_q}})
    );

endmodule
