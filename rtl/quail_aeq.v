// ============================================================================
// quail_aeq.v   Adaptive equalizer and constellation rasterizer top
// ============================================================================

module quail_aeq #(
    parameter NTAPS = 12
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        smp_valid,
    input  wire [9:0]  smp_i,
    input  wire [9:0]  smp_q,
    output wire        sym_valid,
    output wire [11:0] sym_i,
    output wire [11:0] sym_q,
    output wire [4:0]  sym_dec_i,
    output wire [4:0]  sym_dec_q,
    output wire        sym_locked,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam LANES = NTAPS / 4;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire rst_core_int_n;
    wire rst_reg_int_n;
    wire rst_core_reg_n;

    aeq_reset_sync u_rst_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_int_n)
    );

    aeq_reset_sync u_rst_reg_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (rst_reg_int_n)
    );

    // The core reset as the register port sees it: it clears the port's
    // acknowledge synchronizer at once and releases it in clk_reg's domain.
    aeq_reset_sync u_rst_core_reg_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_reg_n)
    );

    // Chains are stitched after placement, which drives these from the last
    // flop of each chain.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Equalizer nets
    // ------------------------------------------------------------------------
    wire [1:0]             slot_phase;
    wire                   mac_operand_en;
    wire                   mac_product_en;
    wire                   mac_accum_en;
    wire                   mac_first;
    wire                   sum_en;
    wire                   y_en;
    wire                   derotate_en;
    wire                   z_en;
    wire                   slice_en;
    wire                   symbol_en;
    wire                   sign_en;
    wire                   tap_sign_en;
    wire                   tap_load_en;
    wire                   update_en;
    wire [LANES*20-1:0]    lane_x;
    wire [NTAPS*20-1:0]    tap_x;
    wire [NTAPS*24-1:0]    tap_mac;
    wire [LANES*24-1:0]    lane_sum_r;
    wire [LANES*24-1:0]    lane_sum_i;
    wire [11:0]            y_r;
    wire [11:0]            y_i;
    wire [11:0]            z_r;
    wire [11:0]            z_i;
    wire [11:0]            nco_cos;
    wire [11:0]            nco_sin;
    wire [11:0]            slc_e_r;
    wire [11:0]            slc_e_i;
    wire [4:0]             slc_dec_i;
    wire [4:0]             slc_dec_q;
    wire [12:0]            slc_pe;
    wire                   slc_good;
    wire                   err_sign_r;
    wire                   err_sign_i;
    wire                   err_adapt;
    wire                   advance;
    wire [23:0]            freq_step;
    wire                   freq_clip;
    wire [23:0]            phase_step;
    wire                   symbol_locked;
    wire                   adapt_locked;

    // ------------------------------------------------------------------------
    // Control and status nets
    // ------------------------------------------------------------------------
    wire [1:0]   cfg_adapt;
    wire         cfg_carrier_en;
    wire         cfg_raster_en;
    wire [2:0]   cfg_qam_log2;
    wire [2:0]   cfg_tap_gain;
    wire [2:0]   cfg_kp;
    wire [2:0]   cfg_ki;
    wire [23:0]  cfg_cma_r2;
    wire [7:0]   cfg_lock_on;
    wire [7:0]   cfg_lock_off;
    wire         st_locked;
    wire         st_lock_fall;
    wire [7:0]   st_lock_count;
    wire [23:0]  st_freq;
    wire [23:0]  st_phase;
    wire [5:0]   tap_rd_sel;
    wire [19:0]  tap_rd_data;
    wire         tap_wr_req;
    wire [5:0]   tap_wr_sel;
    wire [19:0]  tap_wr_data;
    wire         tap_wr_done;
    wire         loop_wr_req;
    wire         loop_wr_phase;
    wire [23:0]  loop_wr_data;
    wire         loop_wr_done;
    wire         req_level;
    wire         req_we;
    wire [15:0]  req_addr;
    wire [23:0]  req_wdata;
    wire         ack_level;
    wire [31:0]  ack_rdata;

    // ------------------------------------------------------------------------
    // Histogram nets
    // ------------------------------------------------------------------------
    wire         cmd_read;
    wire         cmd_clear;
    wire         cmd_bist;
    wire [11:0]  cmd_bin;
    wire         cmd_done;
    wire [63:0]  ret_word;
    wire [11:0]  ret_bin;
    wire         ret_valid;
    wire         sweep_busy;
    wire         bist_start;
    wire         bist_en;
    wire [7:0]   bist_addr;
    wire         bist_write;
    wire         bist_read;
    wire         bist_data;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_pass;
    wire [15:0]  bist_signature;
    wire [7:0]   bank_addr;
    wire [3:0]   bank_sel;
    wire         bank_all;
    wire         bank_read;
    wire         bank_write;
    wire [11:0]  bank_err_r;
    wire [11:0]  bank_err_i;
    wire [3:0]   ret_bank;
    wire [1023:0] bank_chain;    // bank b drives bits b*64 +: 64
    wire [127:0] column_dout;
    wire [15:0]  bank_fail;
    wire [15:0]  bank_drop;

    // ------------------------------------------------------------------------
    // Samples and delay line
    // ------------------------------------------------------------------------
    aeq_input #(
        .NTAPS (NTAPS)
    ) u_input (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .slot_phase     (slot_phase),
        .mac_operand_en (mac_operand_en),
        .mac_product_en (mac_product_en),
        .mac_accum_en   (mac_accum_en),
        .mac_first      (mac_first),
        .sum_en         (sum_en),
        .y_en           (y_en),
        .derotate_en    (derotate_en),
        .z_en           (z_en),
        .slice_en       (slice_en),
        .symbol_en      (symbol_en),
        .sign_en        (sign_en),
        .tap_sign_en    (tap_sign_en),
        .tap_load_en    (tap_load_en),
        .update_en      (update_en),
        .lane_x         (lane_x),
        .tap_x          (tap_x)
    );

    // ------------------------------------------------------------------------
    // MAC lanes
    // ------------------------------------------------------------------------
    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            aeq_ffe_lane u_lane (
                .clk         (clk_core),
                .rst_n       (rst_core_int_n),
                .scan_en     (scan_en),
                .operand_en  (mac_operand_en),
                .product_en  (mac_product_en),
                .accum_en    (mac_accum_en),
                .accum_first (mac_first),
                .slot_phase  (slot_phase),
                .sample      (lane_x[j*20 +: 20]),
                .taps        (tap_mac[j*96 +: 96]),
                .sum_r       (lane_sum_r[j*24 +: 24]),
                .sum_i       (lane_sum_i[j*24 +: 24])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap bank
    // ------------------------------------------------------------------------
    aeq_taps #(
        .NTAPS (NTAPS)
    ) u_taps (
        .clk          (clk_core),
        .rst_n        (rst_core_int_n),
        .scan_en      (scan_en),
        .slot_phase   (slot_phase),
        .sign_load    (tap_sign_en),
        .load         (tap_load_en),
        .update       (update_en),
        .err_sign_r   (err_sign_r),
        .err_sign_i   (err_sign_i),
        .err_adapt    (err_adapt),
        .cfg_tap_gain (cfg_tap_gain),
        .tap_x        (tap_x),
        .tap_rd_sel   (tap_rd_sel),
        .tap_rd_data  (tap_rd_data),
        .tap_wr_req   (tap_wr_req),
        .tap_wr_sel   (tap_wr_sel),
        .tap_wr_data  (tap_wr_data),
        .tap_wr_done  (tap_wr_done),
        .tap_mac      (tap_mac)
    );

    // ------------------------------------------------------------------------
    // Lane sum, derotation and slicing
    // ------------------------------------------------------------------------
    aeq_ffe_sum #(
        .NTAPS (NTAPS)
    ) u_ffe_sum (
        .clk        (clk_core),
        .rst_n      (rst_core_int_n),
        .scan_en    (scan_en),
        .sum_en     (sum_en),
        .y_en       (y_en),
        .lane_sum_r (lane_sum_r),
        .lane_sum_i (lane_sum_i),
        .y_r        (y_r),
        .y_i        (y_i)
    );

    aeq_derotator u_derotator (
        .clk        (clk_core),
        .rst_n      (rst_core_int_n),
        .scan_en    (scan_en),
        .product_en (derotate_en),
        .z_en       (z_en),
        .y_r        (y_r),
        .y_i        (y_i),
        .nco_cos    (nco_cos),
        .nco_sin    (nco_sin),
        .z_r        (z_r),
        .z_i        (z_i)
    );

    aeq_slicer u_slicer (
        .clk          (clk_core),
        .rst_n        (rst_core_int_n),
        .scan_en      (scan_en),
        .slice_en     (slice_en),
        .z_r          (z_r),
        .z_i          (z_i),
        .cfg_qam_log2 (cfg_qam_log2),
        .slc_e_r      (slc_e_r),
        .slc_e_i      (slc_e_i),
        .slc_dec_i    (slc_dec_i),
        .slc_dec_q    (slc_dec_q),
        .slc_pe       (slc_pe),
        .slc_good     (slc_good)
    );

    // ------------------------------------------------------------------------
    // Carrier loop
    // ------------------------------------------------------------------------
    aeq_carrier u_carrier (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .scan_en        (scan_en),
        .slot_phase     (slot_phase),
        .detect_en      (symbol_en),
        .update         (update_en),
        .slc_pe         (slc_pe),
        .slc_good       (slc_good),
        .cfg_carrier_en (cfg_carrier_en),
        .cfg_kp         (cfg_kp),
        .cfg_ki         (cfg_ki),
        .cfg_lock_on    (cfg_lock_on),
        .cfg_lock_off   (cfg_lock_off),
        .loop_wr_req    (loop_wr_req),
        .loop_wr_phase  (loop_wr_phase),
        .loop_wr_data   (loop_wr_data),
        .loop_wr_done   (loop_wr_done),
        .advance        (advance),
        .freq_step      (freq_step),
        .freq_clip      (freq_clip),
        .phase_step     (phase_step),
        .st_locked      (st_locked),
        .st_lock_fall   (st_lock_fall),
        .st_lock_count  (st_lock_count),
        .st_freq        (st_freq),
        .symbol_locked  (symbol_locked),
        .adapt_locked   (adapt_locked)
    );

    aeq_nco u_nco (
        .clk           (clk_core),
        .rst_n         (rst_core_int_n),
        .scan_en       (scan_en),
        .slot_phase    (slot_phase),
        .advance       (advance),
        .freq          (st_freq),
        .freq_step     (freq_step),
        .freq_clip     (freq_clip),
        .phase_step    (phase_step),
        .loop_wr_req   (loop_wr_req),
        .loop_wr_phase (loop_wr_phase),
        .loop_wr_data  (loop_wr_data),
        .st_phase      (st_phase),
        .nco_cos       (nco_cos),
        .nco_sin       (nco_sin)
    );

    // ------------------------------------------------------------------------
    // Adaptation error
    // ------------------------------------------------------------------------
    aeq_error u_error (
        .clk          (clk_core),
        .rst_n        (rst_core_int_n),
        .scan_en      (scan_en),
        .product_en   (symbol_en),
        .sign_en      (sign_en),
        .slc_e_r      (slc_e_r[10:0]),
        .slc_e_i      (slc_e_i[10:0]),
        .nco_cos      (nco_cos),
        .nco_sin      (nco_sin),
        .y_r          (y_r),
        .y_i          (y_i),
        .cfg_cma_r2   (cfg_cma_r2),
        .cfg_adapt    (cfg_adapt),
        .adapt_locked (adapt_locked),
        .err_sign_r   (err_sign_r),
        .err_sign_i   (err_sign_i),
        .err_adapt    (err_adapt)
    );

    // ------------------------------------------------------------------------
    // Symbol output
    // ------------------------------------------------------------------------
    aeq_symbol_out u_symout (
        .clk        (clk_core),
        .rst_n      (rst_core_int_n),
        .scan_en    (scan_en),
        .load       (symbol_en),
        .z_r        (z_r),
        .z_i        (z_i),
        .dec_i      (slc_dec_i),
        .dec_q      (slc_dec_q),
        .locked     (symbol_locked),
        .sym_valid  (sym_valid),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .sym_dec_i  (sym_dec_i),
        .sym_dec_q  (sym_dec_q),
        .sym_locked (sym_locked)
    );

    // ------------------------------------------------------------------------
    // Histogram
    // ------------------------------------------------------------------------
    aeq_raster u_raster (
        .clk           (clk_core),
        .rst_n         (rst_core_int_n),
        .scan_en       (scan_en),
        .slot_phase    (slot_phase),
        .slc_valid     (symbol_en),
        .slc_z_r       (z_r),
        .slc_z_i       (z_i),
        .slc_e_r       (slc_e_r),
        .slc_e_i       (slc_e_i),
        .cfg_raster_en (cfg_raster_en),
        .cmd_read      (cmd_read),
        .cmd_clear     (cmd_clear),
        .cmd_bist      (cmd_bist),
        .cmd_bin       (cmd_bin),
        .cmd_done      (cmd_done),
        .ret_word      (ret_word),
        .ret_bin       (ret_bin),
        .ret_valid     (ret_valid),
        .sweep_busy    (sweep_busy),
        .bist_start    (bist_start),
        .bist_en       (bist_en),
        .bank_addr     (bank_addr),
        .bank_sel      (bank_sel),
        .bank_all      (bank_all),
        .bank_read     (bank_read),
        .bank_write    (bank_write),
        .bank_err_r    (bank_err_r),
        .bank_err_i    (bank_err_i),
        .ret_bank      (ret_bank),
        .column_dout   (column_dout)
    );

    // Readout chains, one per SRAM column of the floorplan (banks 0-7 and
    // 8-15). Each runs from the bottom channel (banks 6-7, 14-15) up to the
    // top one (banks 0-1, 8-9), so it climbs the spine one channel at a time
    // and leaves the column next to the raster in the northeast.
    assign column_dout = {bank_chain[8*64 +: 64], bank_chain[0*64 +: 64]};

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            // the bottom bank of each column starts its chain at zero
            wire [63:0] chain_in;
            if (b % 8 == 7) begin : g_chain_start
                assign chain_in = 64'd0;
            end else begin : g_chain_link
                assign chain_in = bank_chain[(b+1)*64 +: 64];
            end
            aeq_bank #(
                .BANK (b)
            ) u_bank (
                .clk        (clk_core),
                .rst_n      (rst_core_int_n),
                .scan_en    (scan_en),
                .bank_addr  (bank_addr),
                .bank_sel   (bank_sel),
                .bank_all   (bank_all),
                .bank_read  (bank_read),
                .bank_write (bank_write),
                .bank_err_r (bank_err_r),
                .bank_err_i (bank_err_i),
                .bist_en    (bist_en),
                .bist_addr  (bist_addr),
                .bist_write (bist_write),
                .bist_read  (bist_read),
                .bist_data  (bist_data),
                .ret_bank   (ret_bank),
                .chain_in   (chain_in),
                .chain_out  (bank_chain[b*64 +: 64]),
                .fail       (bank_fail[b]),
                .hit_drop   (bank_drop[b])
            );
        end
    endgenerate

    aeq_mbist u_mbist (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .scan_en        (scan_en),
        .bist_start     (bist_start),
        .bank_fail      (bank_fail),
        .bist_en        (bist_en),
        .bist_addr      (bist_addr),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_data      (bist_data),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_signature (bist_signature)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    aeq_regif u_regif (
        .clk       (clk_reg),
        .rst_n     (rst_reg_int_n),
        .rst_core_n(rst_core_reg_n),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata[23:0]),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .req_level (req_level),
        .req_we    (req_we),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .ack_level (ack_level),
        .ack_rdata (ack_rdata)
    );

    aeq_csr #(
        .NTAPS (NTAPS)
    ) u_csr (
        .clk            (clk_core),
        .rst_n          (rst_core_int_n),
        .scan_en        (scan_en),
        .req_level      (req_level),
        .req_we         (req_we),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack_level      (ack_level),
        .ack_rdata      (ack_rdata),
        .cfg_adapt      (cfg_adapt),
        .cfg_carrier_en (cfg_carrier_en),
        .cfg_raster_en  (cfg_raster_en),
        .cfg_qam_log2   (cfg_qam_log2),
        .cfg_tap_gain   (cfg_tap_gain),
        .cfg_kp         (cfg_kp),
        .cfg_ki         (cfg_ki),
        .cfg_cma_r2     (cfg_cma_r2),
        .cfg_lock_on    (cfg_lock_on),
        .cfg_lock_off   (cfg_lock_off),
        .st_locked      (st_locked),
        .st_lock_fall   (st_lock_fall),
        .st_lock_count  (st_lock_count),
        .st_freq        (st_freq),
        .st_phase       (st_phase),
        .tap_rd_sel     (tap_rd_sel),
        .tap_rd_data    (tap_rd_data),
        .tap_wr_req     (tap_wr_req),
        .tap_wr_sel     (tap_wr_sel),
        .tap_wr_data    (tap_wr_data),
        .tap_wr_done    (tap_wr_done),
        .loop_wr_req    (loop_wr_req),
        .loop_wr_phase  (loop_wr_phase),
        .loop_wr_data   (loop_wr_data),
        .loop_wr_done   (loop_wr_done),
        .sym_valid      (sym_valid),
        .cmd_read       (cmd_read),
        .cmd_clear      (cmd_clear),
        .cmd_bist       (cmd_bist),
        .cmd_bin        (cmd_bin),
        .cmd_done       (cmd_done),
        .ret_word       (ret_word),
        .ret_bin        (ret_bin),
        .ret_valid      (ret_valid),
        .sweep_busy     (sweep_busy),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_signature (bist_signature),
        .bank_fail      (bank_fail),
        .bank_drop      (bank_drop)
    );

endmodule
