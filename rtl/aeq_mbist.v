// ============================================================================
// aeq_mbist.v   March C- controller and command signature
// ============================================================================

module aeq_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_start,
    input  wire [15:0] bank_fail,
    output reg         bist_en,
    output wire [7:0]  bist_addr,
    output wire        bist_write,
    output wire        bist_read,
    output wire        bist_data,
    output wire        bist_busy,
    output reg         bist_done,
    output wire        bist_pass,
    output reg  [15:0] bist_signature
);

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0) and up(r0). Step 0 is an element's read and step 1 its
    // write. The count runs upwards and is inverted for the down elements.
    reg        enter_q;
    reg        run_q;
    reg        leave_q;
    reg  [1:0] wait_q;
    reg  [2:0] element_q;
    reg        step_q;
    reg  [7:0] count_q;
    wire       seq_clk;

    wire       down         = (element_q == 3'd3) | (element_q == 3'd4);
    wire       single       = (element_q == 3'd0) | (element_q == 3'd5);
    wire       op_last      = single | step_q;
    wire       element_last = op_last & (&count_q);
    wire       march_last   = element_last & (element_q == 3'd5);
    wire       enter_last   = enter_q & (wait_q == 2'd2);
    wire       leave_last   = leave_q & (wait_q == 2'd3);

    assign bist_addr  = count_q ^ {8{down}};
    assign bist_write = run_q & step_q;
    assign bist_read  = run_q & ~step_q;
    assign bist_data  = ~(element_q[0] ^ step_q);
    assign bist_busy  = enter_q | run_q | leave_q;
    assign bist_pass  = bist_done & ~(|bank_fail);


    // ------------------------------------------------------------------------
    // Command signature
    // ------------------------------------------------------------------------

    wire [15:0] command   = {2'b00, element_q, bist_write, bist_read, bist_data, bist_addr};
    wire [15:0] feedback  = bist_signature[15] ? 16'h1021 : 16'h0000;
    wire [15:0] signature = {bist_signature[14:0], 1'b0} ^ feedback ^ command;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    aeq_clock_gate u_cg_seq (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (bist_start | bist_busy),
        .scan_en   (scan_en),
        .gated_clk (seq_clk)
    );

    // A_BIST_EN rises one cycle into the entry wait and falls one cycle
    // into the exit wait, so the bank pins see it change in the middle of
    // an idle slot with idle cycles on both sides.
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            enter_q        <= 1'b0;
            run_q          <= 1'b0;
            leave_q        <= 1'b0;
            wait_q         <= 2'd0;
            bist_en        <= 1'b0;
            element_q      <= 3'd0;
            step_q         <= 1'b0;
            count_q        <= 8'd0;
            bist_done      <= 1'b0;
            bist_signature <= 16'd0;
        end else begin
            enter_q <= bist_start | (enter_q & ~enter_last);
            run_q   <= enter_last | (run_q & ~march_last);
            leave_q <= march_last | (leave_q & ~leave_last);

            if (enter_q | leave_q) begin
                wait_q <= wait_q + 2'd1;
            end else begin
                wait_q <= 2'd0;
            end

            if (enter_q & (wait_q == 2'd0)) begin
                bist_en <= 1'b1;
            end else if (leave_q & (wait_q == 2'd1)) begin
                bist_en <= 1'b0;
            end

            if (enter_last) begin
                element_q <= 3'd0;
                step_q    <= 1'b1;
            end else if (run_q) begin
                element_q <= element_q + {2'd0, element_last};
                step_q    <= ~element_last & (single ? step_q : ~step_q);
                count_q   <= count_q + {7'd0, op_last};
            end

            if (bist_start) begin
                bist_signature <= 16'd0;
            end else if (run_q) begin
                bist_signature <= signature;
            end

            if (leave_last) begin
                bist_done <= 1'b1;
            end
        end
    end

endmodule
