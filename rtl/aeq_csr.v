// ============================================================================
// aeq_csr.v   Register map, core side of the handshake
// ============================================================================

module aeq_csr #(
    parameter NTAPS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         req_level,
    input  wire         req_we,
    input  wire [15:0]  req_addr,
    input  wire [23:0]  req_wdata,
    output reg          ack_level,
    output reg  [31:0]  ack_rdata,
    output wire [1:0]   cfg_adapt,
    output wire         cfg_carrier_en,
    output wire         cfg_raster_en,
    output wire [2:0]   cfg_qam_log2,
    output reg  [2:0]   cfg_tap_gain,
    output reg  [2:0]   cfg_kp,
    output reg  [2:0]   cfg_ki,
    output reg  [23:0]  cfg_cma_r2,
    output reg  [7:0]   cfg_lock_on,
    output reg  [7:0]   cfg_lock_off,
    input  wire         st_locked,
    input  wire         st_lock_fall,
    input  wire [7:0]   st_lock_count,
    input  wire [23:0]  st_freq,
    input  wire [23:0]  st_phase,
    output wire [5:0]   tap_rd_sel,
    input  wire [19:0]  tap_rd_data,
    output reg          tap_wr_req,
    output wire [5:0]   tap_wr_sel,
    output wire [19:0]  tap_wr_data,
    input  wire         tap_wr_done,
    output reg          loop_wr_req,
    output wire         loop_wr_phase,
    output wire [23:0]  loop_wr_data,
    input  wire         loop_wr_done,
    input  wire         sym_valid,
    output reg          cmd_read,
    output reg          cmd_clear,
    output reg          cmd_bist,
    output reg  [11:0]  cmd_bin,
    input  wire         cmd_done,
    input  wire [63:0]  ret_word,
    input  wire [11:0]  ret_bin,
    input  wire         ret_valid,
    input  wire         sweep_busy,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire [15:0]  bist_signature,
    input  wire [15:0]  bank_fail,
    input  wire [15:0]  bank_drop
);

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    localparam [7:0] TAP_COUNT = NTAPS;

    wire req_sync;

    aeq_sync u_sync_req (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (req_level),
        .sync_out (req_sync)
    );

    wire cmd_any      = cmd_read | cmd_clear | cmd_bist;
    wire idle         = ~ack_level & ~tap_wr_req & ~loop_wr_req & ~cmd_any;
    wire start        = idle & req_sync;
    wire in_tap       = (req_addr[15:6] == 10'h004) & ({3'd0, req_addr[5:1]} < TAP_COUNT);
    wire in_bin       = req_addr[15:13] == 3'b001;
    wire high_held    = ret_valid & (ret_bin == req_addr[12:1]) & req_addr[0];
    wire tap_write    = req_we & in_tap;
    wire loop_write   = req_we & ((req_addr == 16'h0006) | (req_addr == 16'h0007));
    wire clear_write  = req_we & (req_addr == 16'h0009);
    wire bist_write   = req_we & (req_addr == 16'h000A);
    wire bin_read     = ~req_we & in_bin & ~high_held;
    wire long_access  = tap_write | loop_write | clear_write | bist_write | bin_read;
    wire write_strobe = start & req_we;


    // An access that waits on the loop or the taps keeps its request to
    // them until done, but is not acknowledged once its level has fallen.
    wire write_finish = (tap_wr_req & tap_wr_done) | (loop_wr_req & loop_wr_done);
    wire finish       = (start & ~long_access) | ((write_finish | cmd_done) & req_sync);

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------

    wire operand_clk;
    wire bin_clk;
    reg  [23:0] write_data;
    reg  [5:0]  write_sel;

    assign tap_wr_sel    = write_sel;
    assign tap_wr_data   = write_data[19:0];
    assign loop_wr_phase = write_sel[0];
    assign loop_wr_data  = write_data;
    assign tap_rd_sel    = req_addr[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level     <= 1'b0;
            tap_wr_req    <= 1'b0;
            loop_wr_req   <= 1'b0;
            cmd_read      <= 1'b0;
            cmd_clear     <= 1'b0;
            cmd_bist      <= 1'b0;
        end else begin
            ack_level     <= finish | (ack_level & req_sync);
            tap_wr_req    <= (start & tap_write) | (tap_wr_req & ~tap_wr_done);
            loop_wr_req   <= (start & loop_write) | (loop_wr_req & ~loop_wr_done);
            cmd_read      <= (start & bin_read) | (cmd_read & req_sync & ~cmd_done);
            cmd_clear     <= (start & clear_write) | (cmd_clear & req_sync & ~cmd_done);
            cmd_bist      <= (start & bist_write) | (cmd_bist & req_sync & ~cmd_done);
        end
    end

    aeq_clock_gate u_cg_operand (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (start & (tap_write | loop_write)),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= 24'd0;
            write_sel  <= 6'd0;
        end else begin
            write_data <= req_wdata;
            write_sel  <= req_addr[5:0];
        end
    end

    aeq_clock_gate u_cg_bin (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (start & bin_read),
        .scan_en   (scan_en),
        .gated_clk (bin_clk)
    );

    always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_bin <= 12'd0;
        end else begin
            cmd_bin <= req_addr[12:1];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg  [6:0] ctrl;
    wire       ctrl_clk;
    wire       gains_clk;
    wire       cma_clk;
    wire       lock_clk;

    assign cfg_adapt      = ctrl[1:0];
    assign cfg_carrier_en = ctrl[2];
    assign cfg_raster_en  = ctrl[3];
    assign cfg_qam_log2   = ctrl[6:4];

    aeq_clock_gate u_cg_ctrl (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_strobe & (req_addr == 16'h0001)),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    aeq_clock_gate u_cg_gains (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_strobe & (req_addr == 16'h0002)),
        .scan_en   (scan_en),
        .gated_clk (gains_clk)
    );

    aeq_clock_gate u_cg_cma (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_strobe & (req_addr == 16'h0003)),
        .scan_en   (scan_en),
        .gated_clk (cma_clk)
    );

    aeq_clock_gate u_cg_lock (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_strobe & (req_addr == 16'h0004)),
        .scan_en   (scan_en),
        .gated_clk (lock_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 7'h1C;
        end else begin
            ctrl <= req_wdata[6:0];
        end
    end

    always @(posedge gains_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_tap_gain <= 3'd2;
            cfg_kp       <= 3'd0;
            cfg_ki       <= 3'd0;
        end else begin
            cfg_tap_gain <= req_wdata[2:0];
            cfg_kp       <= req_wdata[6:4];
            cfg_ki       <= req_wdata[10:8];
        end
    end

    always @(posedge cma_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cma_r2 <= 24'h20_0000;
        end else begin
            cfg_cma_r2 <= req_wdata;
        end
    end

    always @(posedge lock_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_lock_on  <= 8'h40;
            cfg_lock_off <= 8'h20;
        end else begin
            cfg_lock_on  <= req_wdata[7:0];
            cfg_lock_off <= req_wdata[15:8];
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status bits (release 1.2)
    // ------------------------------------------------------------------------

    // LOCK_LOST is set in the cycle in which the lock flag falls, HIST_SAT
    // one cycle after a bank's dropped-hit flag. A write to STATUS with 1 in
    // a bit clears it at the edge that raises the acknowledge level, so a
    // read issued after the write's acknowledge sees the clear. A set and
    // its clear in the same cycle leave the bit set.
    reg  lock_lost_q;
    reg  hist_sat_q;

    wire status_clear = finish & req_we & (req_addr == 16'h0005);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_lost_q <= 1'b0;
            hist_sat_q  <= 1'b0;
        end else begin
            lock_lost_q <= st_lock_fall | (lock_lost_q & ~(status_clear & req_wdata[5]));
            hist_sat_q  <= (|bank_drop) | (hist_sat_q & ~(status_clear & req_wdata[6]));
        end
    end

    // ------------------------------------------------------------------------
    // Symbol counter
    // ------------------------------------------------------------------------

    reg  [31:0] symbols;
    wire        symbols_clk;

    aeq_clock_gate u_cg_symbols (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (sym_valid),
        .scan_en   (scan_en),
        .gated_clk (symbols_clk)
    );

    always @(posedge symbols_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols <= 32'd0;
        end else begin
            symbols <= symbols + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] read_value;
    wire        rdata_clk;

    always @(*) begin
        if (in_bin) begin
            read_value = req_addr[0] ? ret_word[63:32] : ret_word[31:0];
        end else if (in_tap) begin
            read_value = {{12{tap_rd_data[19]}}, tap_rd_data};
        end else begin
            case (req_addr)
                16'h0000: read_value = {16'h51AE, TAP_COUNT, 8'h01};
                16'h0001: read_value = {25'd0, ctrl};
                16'h0002: read_value = {21'd0, cfg_ki, 1'b0, cfg_kp, 1'b0, cfg_tap_gain};
                16'h0003: read_value = {8'd0, cfg_cma_r2};
                16'h0004: read_value = {16'd0, cfg_lock_off, cfg_lock_on};
                16'h0005: read_value = {16'd0, st_lock_count, 1'b0, hist_sat_q, lock_lost_q, bist_pass, bist_done, bist_busy, sweep_busy, st_locked};
                16'h0006: read_value = {{8{st_freq[23]}}, st_freq};
                16'h0007: read_value = {8'd0, st_phase};
                16'h0008: read_value = symbols;
                16'h000B: read_value = {16'd0, bank_fail};
                16'h000C: read_value = {16'd0, bist_signature};
                default:  read_value = 32'd0;
            endcase
        end
    end

    // A reset must not open this gate, since the register side can be
    // capturing the held data in the same cycle.
    aeq_clock_gate u_cg_rdata (
        .clk       (clk),
        .rst_n     (1'b1),
        .enable    (finish),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    // held for the register clock, so it has no reset
    always @(posedge rdata_clk) begin
        ack_rdata <= req_we ? 32'd0 : read_value;
    end

endmodule
