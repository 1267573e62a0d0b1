// ============================================================================
// aeq_regif.v   Register port, clk_reg side of the handshake
// ============================================================================

module aeq_regif (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [23:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         req_level,
    output reg         req_we,
    output reg  [15:0] req_addr,
    output reg  [23:0] req_wdata,
    input  wire        ack_level,
    input  wire [31:0] ack_rdata
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    reg  request_q;
    reg  wait_q;
    wire ack_sync;
    wire take;
    wire acked;
    wire hold_clk;
    wire rdata_clk;

    // The acknowledge synchronizer is cleared by either reset. A core reset
    // withdraws the acknowledge level at once, so a level that the
    // synchronizer has already taken must not become reg_ack: the request
    // stays pending and is executed after the core's release.
    // rst_core_n is the core reset as the clk_reg domain releases it
    // (asserted at once, released after two clk_reg edges).
    wire ack_rst_n = rst_n & rst_core_n;

    aeq_sync u_sync_ack (
        .clk      (clk),
        .rst_n    (ack_rst_n),
        .async_in (ack_level),
        .sync_out (ack_sync)
    );

    // A new request is taken only once the core has dropped the previous
    // acknowledge, which keeps the four phases in order after either reset.
    // The wait also covers the cycles after reg_ack, in which request_q
    // still holds the request just answered, since a core reset can drop
    // the acknowledge level at once.
    // reg_ack alone decides that a request is answered, and the request
    // level falls at the edge after it: a core reset that clears the
    // synchronizer close to a clk_reg edge may or may not stop that edge's
    // acknowledge, but the request level always follows the same decision.
    assign take  = request_q & ~req_level & ~wait_q;
    assign acked = req_level & ack_sync & ~reg_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            req_level <= 1'b0;
            wait_q    <= 1'b0;
            reg_ack   <= 1'b0;
        end else begin
            request_q <= reg_req;
            req_level <= take | (req_level & ~reg_ack);
            wait_q    <= acked | reg_ack | (wait_q & ack_sync);
            reg_ack   <= acked;
        end
    end

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------

    // No reset, and a reset must not open the gate either, since the core
    // can still be reading these in the cycles after a register reset.
    aeq_clock_gate u_cg_hold (
        .clk       (clk),
        .rst_n     (1'b1),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        req_we    <= reg_we;
        req_addr  <= reg_addr;
        req_wdata <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    aeq_clock_gate u_cg_rdata (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (acked),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= ack_rdata;
        end
    end

endmodule
