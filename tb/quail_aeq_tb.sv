// ============================================================================
// quail_aeq_tb.sv   QUAIL-AEQ self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module quail_aeq_tb;

    // BENCH_NTAPS builds the bench for another tap count. The sign-off bench
    // never sets it, since it may not override the design's parameters.
`ifdef BENCH_NTAPS
    localparam integer NTAPS      = `BENCH_NTAPS;
`else
    localparam integer NTAPS      = 12;
`endif
    localparam real    REG_PERIOD = 20.0;
    localparam real    RESET_NS   = 80.0;
    localparam integer ACK_LIMIT  = 6000;

    // register addresses
    localparam [15:0] A_ID        = 16'h0000;
    localparam [15:0] A_CTRL      = 16'h0001;
    localparam [15:0] A_GAINS     = 16'h0002;
    localparam [15:0] A_CMA_R2    = 16'h0003;
    localparam [15:0] A_LOCK      = 16'h0004;
    localparam [15:0] A_STATUS    = 16'h0005;
    localparam [15:0] A_FREQ      = 16'h0006;
    localparam [15:0] A_PHASE     = 16'h0007;
    localparam [15:0] A_SYMBOLS   = 16'h0008;
    localparam [15:0] A_CLEAR     = 16'h0009;
    localparam [15:0] A_BIST      = 16'h000A;
    localparam [15:0] A_BIST_FAIL = 16'h000B;
    localparam [15:0] A_BIST_SIG  = 16'h000C;
    localparam [15:0] A_TAP       = 16'h0100;
    localparam [15:0] A_BIN       = 16'h2000;

    // STATUS bits
    localparam integer ST_LOCKED = 0;
    localparam integer ST_SWEEP  = 1;
    localparam integer ST_BUSY   = 2;
    localparam integer ST_DONE   = 3;
    localparam integer ST_PASS   = 4;
    localparam integer ST_LOST   = 5;
    localparam integer ST_SAT    = 6;

    // sample sources and spacings
    localparam integer SRC_RANDOM  = 0;
    localparam integer SRC_CONST   = 1;
    localparam integer SRC_HOT     = 2;
    localparam integer SRC_CHANNEL = 3;
    localparam integer SRC_PLAN    = 4;
    localparam integer SRC_SCRIPT  = 5;
    localparam integer SRC_QAM     = 6;
    localparam integer GAP_FULL    = 0;
    localparam integer GAP_SINGLE  = 1;
    localparam integer GAP_RANDOM  = 2;

    // The sticky-bit runs use 4-QAM with the reset taps, so z is about four
    // times the sample. LOCK_ON 255 and LOCK_OFF 252 keep the flag through
    // one bad symbol and drop it on the second of two.
    localparam integer    GOOD_LEVEL  = 256;
    localparam integer    SAT_LEVEL   = -512;
    localparam integer    SAT_HIGH    = 511;
    localparam [31:0]     LOCK_BOUNCE = 32'h0000_FCFF;
    localparam integer    LOCK_CYCLES = 1120;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    reg         clk_core;
    reg         rst_core_n;
    reg         clk_reg;
    reg         rst_reg_n;
    reg         smp_valid;
    reg  [9:0]  smp_i;
    reg  [9:0]  smp_q;
    wire        sym_valid;
    wire [11:0] sym_i;
    wire [11:0] sym_q;
    wire [4:0]  sym_dec_i;
    wire [4:0]  sym_dec_q;
    wire        sym_locked;
    reg         reg_req;
    reg         reg_we;
    reg  [15:0] reg_addr;
    reg  [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;

`ifdef BENCH_NTAPS
    quail_aeq #(.NTAPS(NTAPS)) dut (
`else
    quail_aeq dut (
`endif
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .smp_valid  (smp_valid),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .sym_valid  (sym_valid),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .sym_dec_i  (sym_dec_i),
        .sym_dec_q  (sym_dec_q),
        .sym_locked (sym_locked),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    wire        exp_valid;
    wire [11:0] exp_i;
    wire [11:0] exp_q;
    wire [4:0]  exp_dec_i;
    wire [4:0]  exp_dec_q;
    wire        exp_locked;

    aeq_model #(.NTAPS(NTAPS)) model (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .smp_valid  (smp_valid),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .sym_valid  (exp_valid),
        .sym_i      (exp_i),
        .sym_q      (exp_q),
        .sym_dec_i  (exp_dec_i),
        .sym_dec_q  (exp_dec_q),
        .sym_locked (exp_locked)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    string   test_name;
    string   run_list;
    realtime deadline;
    integer  seed;
    real     core_period;
    real     reg_offset;
    real     limit_ns;
    integer  errors;
    integer  checks;
    reg      judge_core;
    reg      judge_reg;
    bit      acked_dummy;
    bit      start_now;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("ERROR %0.3f ns: %s", $realtime, what);
        end
    endtask

    task automatic expect_equal(input [63:0] got, input [63:0] want, input string what);
        begin
            checks = checks + 1;
            if (got !== want)
                fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
        end
    endtask

    task automatic expect_true(input bit condition, input string what);
        begin
            checks = checks + 1;
            if (!condition)
                fail(what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers, independent of the simulator's generator
    // ------------------------------------------------------------------------
    reg [31:0] rng;

    function automatic [31:0] draw;
        begin
            rng  = rng ^ (rng << 13);
            rng  = rng ^ (rng >> 17);
            rng  = rng ^ (rng << 5);
            draw = rng;
        end
    endfunction

    function automatic integer draw_below(input integer n);
        draw_below = draw() % n;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        clk_core = 1'b0;
        clk_reg  = 1'b0;
    end

    initial begin : core_clock
        #(0.5);
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin : reg_clock
        #(0.2);
        #(reg_offset);
        forever begin
            #(REG_PERIOD / 2.0);
            clk_reg = ~clk_reg;
        end
    end

    // Moves a reset edge away from any clk_reg edge, so that the release
    // cycle is defined. Core edges are avoided by construction.
    function automatic real clear_of_reg_edges(input real t);
        real phase;
        begin
            phase = t - reg_offset;
            phase = phase - $floor(phase / (REG_PERIOD / 2.0)) * (REG_PERIOD / 2.0);
            if (phase < 0.4 || phase > REG_PERIOD / 2.0 - 0.4)
                clear_of_reg_edges = t + 1.0;
            else
                clear_of_reg_edges = t;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset release tracking (two edges, as the specification states)
    // ------------------------------------------------------------------------
    integer  core_edges;
    integer  reg_edges;
    integer  core_cycle;
    realtime core_release_time;
    realtime core_assert_time;
    realtime core_deassert_time;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_edges <= 0;
        end else begin
            if (core_edges < 3)
                core_edges <= core_edges + 1;
            if (core_edges == 1)
                core_release_time <= $realtime;
        end
    end

    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n)
            reg_edges <= 0;
        else if (reg_edges < 3)
            reg_edges <= reg_edges + 1;
    end

    always @(negedge rst_core_n)
        core_assert_time = $realtime;

    always @(posedge rst_core_n)
        core_deassert_time = $realtime;

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------
    reg      stream_on;
    integer  source;
    integer  gap_mode;
    integer  align;
    integer  since_last;
    integer  next_gap;
    integer  const_i;
    integer  const_q;
    integer  hot_noise;
    integer  taken;
    integer  pair_phase [0:3];
    integer  pair_phase_lagged [0:3];
    integer  last_second_cycle;

    // scripted stream
    integer  script_good_i;
    integer  script_good_q;
    integer  script_bad_i;
    integer  script_bad_q;
    integer  script_from;
    integer  script_to;
    integer  stream_stop;
    integer  released_samples;
    integer  second_cycle;

    // square QAM symbols on the second sample of each pair
    localparam integer QAM_SYMBOLS = 24000;
    localparam integer QAM_TAIL    = 4000;

    integer  qam_bits;
    reg [4:0] qam_sent_i [0:QAM_SYMBOLS-1];
    reg [4:0] qam_sent_q [0:QAM_SYMBOLS-1];

    // saturating burst
    bit      burst_on;
    integer  burst_base;
    integer  burst_a;
    integer  burst_b;

    // channel at T/2 spacing, with its symbol history
    real     ch_r [0:7];
    real     ch_i [0:7];
    real     hist_r [0:7];
    real     hist_i [0:7];
    real     ch_amp;
    real     ch_angle;
    real     ch_step;
    integer  ch_noise;
    integer  ch_index;

    function automatic integer sat10(input real v);
        integer n;
        begin
            n = $rtoi(v < 0.0 ? v - 0.5 : v + 0.5);
            if (n > 511)
                n = 511;
            if (n < -512)
                n = -512;
            sat10 = n;
        end
    endfunction

    task automatic channel_sample(output integer out_i, output integer out_q);
        integer  l;
        reg [31:0] bits;
        real     acc_r;
        real     acc_i;
        real     rot_r;
        real     rot_i;
        integer  noise_i;
        integer  noise_q;
        begin
            for (l = 7; l > 0; l = l - 1) begin
                hist_r[l] = hist_r[l - 1];
                hist_i[l] = hist_i[l - 1];
            end
            bits = draw();
            if (ch_index % 2 == 0) begin
                hist_r[0] = bits[0] ? ch_amp : -ch_amp;
                hist_i[0] = bits[1] ? ch_amp : -ch_amp;
            end else begin
                hist_r[0] = 0.0;
                hist_i[0] = 0.0;
            end
            acc_r = 0.0;
            acc_i = 0.0;
            for (l = 0; l < 8; l = l + 1) begin
                acc_r = acc_r + ch_r[l] * hist_r[l] - ch_i[l] * hist_i[l];
                acc_i = acc_i + ch_r[l] * hist_i[l] + ch_i[l] * hist_r[l];
            end
            rot_r = acc_r * $cos(ch_angle) - acc_i * $sin(ch_angle);
            rot_i = acc_r * $sin(ch_angle) + acc_i * $cos(ch_angle);
            ch_angle = ch_angle + ch_step;
            noise_i = bits[15:8] % (2 * ch_noise + 1);
            noise_q = bits[23:16] % (2 * ch_noise + 1);
            out_i = sat10(rot_r + noise_i - ch_noise);
            out_q = sat10(rot_i + noise_q - ch_noise);
            ch_index = ch_index + 1;
        end
    endtask

    task automatic set_channel(input integer which);
        integer l;
        begin
            for (l = 0; l < 8; l = l + 1) begin
                ch_r[l] = 0.0;
                ch_i[l] = 0.0;
            end
            case (which)
                // mild multipath, main path on the odd sample
                0: begin
                    ch_r[0] =  0.08; ch_i[0] =  0.04;
                    ch_r[1] =  1.00; ch_i[1] =  0.00;
                    ch_r[2] =  0.22; ch_i[2] = -0.12;
                    ch_r[3] = -0.18; ch_i[3] =  0.10;
                    ch_r[4] =  0.05; ch_i[4] =  0.06;
                    ch_r[5] =  0.00; ch_i[5] = -0.09;
                end
                // the same paths after a fade to 0.35, which breaks the lock
                default: begin
                    ch_r[0] =  0.028; ch_i[0] =  0.014;
                    ch_r[1] =  0.350; ch_i[1] =  0.000;
                    ch_r[2] =  0.077; ch_i[2] = -0.042;
                    ch_r[3] = -0.063; ch_i[3] =  0.035;
                    ch_r[4] =  0.018; ch_i[4] =  0.021;
                    ch_r[5] =  0.000; ch_i[5] = -0.032;
                end
            endcase
        end
    endtask

    // 2^(9-B) (2k + 1 - 2^B), which the reset taps make the decision level
    function automatic integer qam_level(input integer index);
        qam_level = (512 >> qam_bits) * (2 * index + 1 - (1 << qam_bits));
    endfunction

    task automatic make_sample(output integer out_i, output integer out_q);
        reg [31:0] bits;
        begin
            bits = draw();
            case (source)
                SRC_CONST: begin
                    out_i = const_i;
                    out_q = const_q;
                end
                SRC_HOT: begin
                    // 4-QAM corners with a little noise, and a few full-scale pairs
                    if (bits[7:4] == 4'd0) begin
                        out_i = 511;
                        out_q = 511;
                    end else begin
                        out_i = (bits[0] ? 256 : -256) + $signed(bits[15:8]) % (hot_noise + 1);
                        out_q = (bits[1] ? 256 : -256) + $signed(bits[23:16]) % (hot_noise + 1);
                    end
                end
                SRC_CHANNEL:
                    channel_sample(out_i, out_q);
                SRC_PLAN:
                    plan_sample(out_i, out_q);
                SRC_SCRIPT: begin
                    if (burst_on && (released_samples - burst_base) / 2 < burst_a) begin
                        out_i = SAT_LEVEL;
                        out_q = SAT_LEVEL;
                    end else if (burst_on && (released_samples - burst_base) / 2 < burst_a + burst_b) begin
                        out_i = SAT_HIGH;
                        out_q = SAT_HIGH;
                    end else if (core_cycle >= script_from && core_cycle <= script_to) begin
                        out_i = script_bad_i;
                        out_q = script_bad_q;
                    end else begin
                        out_i = script_good_i;
                        out_q = script_good_q;
                    end
                end
                SRC_QAM: begin
                    if (released_samples % 2 == 1 && released_samples / 2 < QAM_SYMBOLS) begin
                        qam_sent_i[released_samples / 2] = bits[7:0] % (1 << qam_bits);
                        qam_sent_q[released_samples / 2] = bits[23:16] % (1 << qam_bits);
                        out_i = qam_level(qam_sent_i[released_samples / 2]);
                        out_q = qam_level(qam_sent_q[released_samples / 2]);
                    end else begin
                        out_i = 0;
                        out_q = 0;
                    end
                end
                default: begin
                    out_i = $signed(bits[9:0]);
                    out_q = $signed(bits[25:16]);
                end
            endcase
        end
    endtask

    function automatic integer draw_gap;
        integer r;
        begin
            case (gap_mode)
                GAP_FULL:   draw_gap = 2;
                GAP_SINGLE: draw_gap = (draw_below(4) == 0) ? 3 : 2;
                default: begin
                    r = draw_below(16);
                    if (r < 11)
                        draw_gap = 2;
                    else if (r < 15)
                        draw_gap = 3;
                    else
                        draw_gap = 4 + draw_below(6);
                end
            endcase
        end
    endfunction

    always @(negedge clk_core) begin : sample_driver
        integer v_i;
        integer v_q;
        if (core_edges < 2) begin
            core_cycle       = -1;
            released_samples = 0;
        end else begin
            core_cycle = core_cycle + 1;
        end

        smp_valid = 1'b0;
        if (core_edges == 1) begin
            // keeps cycle 0 free for a sample, at most every other cycle
            since_last = 2;
        end else if (stream_on && (since_last >= next_gap || (core_cycle == 0 && since_last >= 2))
            && (align < 0 || (core_cycle >= 0 && core_cycle % 4 == align))
            && (stream_stop < 0 || released_samples < stream_stop)) begin
            make_sample(v_i, v_q);
            smp_valid  = 1'b1;
            smp_i      = v_i[9:0];
            smp_q      = v_q[9:0];
            since_last = 1;
            align      = -1;
            next_gap   = draw_gap();
            if (core_cycle >= 0) begin
                if (taken % 2 == 1) begin
                    pair_phase[core_cycle % 4] = pair_phase[core_cycle % 4] + 1;
                    last_second_cycle = core_cycle;
                end
                if (taken % 2 == 0 && core_cycle - last_second_cycle == 2)
                    pair_phase_lagged[(core_cycle - 2) % 4] = pair_phase_lagged[(core_cycle - 2) % 4] + 1;
                taken = taken + 1;
                if (released_samples % 2 == 1)
                    second_cycle = core_cycle;
                released_samples = released_samples + 1;
            end
        end else if (since_last < 100000) begin
            since_last = since_last + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Planned bin programs, one hit per sample pair in round robin
    // ------------------------------------------------------------------------
    localparam integer PLAN_PROGRAMS = 20;
    localparam integer PLAN_SEGMENTS = 100;

    integer    plan_programs;
    integer    plan_segments;
    integer    plan_bin_i  [0:PLAN_PROGRAMS-1];
    integer    plan_bin_q  [0:PLAN_PROGRAMS-1];
    reg [1:0]  plan_tests  [0:PLAN_PROGRAMS-1];
    integer    plan_first  [0:PLAN_PROGRAMS-1];
    integer    plan_length [0:PLAN_PROGRAMS-1];
    integer    plan_hits   [0:PLAN_PROGRAMS-1];
    integer    seg_count   [0:PLAN_SEGMENTS-1];
    integer    seg_i       [0:PLAN_SEGMENTS-1];
    integer    seg_q       [0:PLAN_SEGMENTS-1];
    integer    plan_turn;
    integer    plan_left;
    integer    plan_flush;
    integer    plan_i;
    integer    plan_q;

    // tests: bit 0 for the I sum, bit 1 for the Q sum
    task automatic plan_program(input integer i, input integer q, input [1:0] tests);
        begin
            plan_bin_i[plan_programs]  = i;
            plan_bin_q[plan_programs]  = q;
            plan_tests[plan_programs]  = tests;
            plan_first[plan_programs]  = plan_segments;
            plan_length[plan_programs] = 0;
            plan_hits[plan_programs]   = 0;
            plan_programs = plan_programs + 1;
        end
    endtask

    task automatic plan_segment(input integer count, input integer smp_r, input integer smp_q);
        begin
            seg_count[plan_segments] = count;
            seg_i[plan_segments]     = smp_r;
            seg_q[plan_segments]     = smp_q;
            plan_segments = plan_segments + 1;
            plan_length[plan_programs - 1] = plan_length[plan_programs - 1] + count;
            plan_left = plan_left + count;
        end
    endtask

    // Both samples of a pair are equal. With the reset taps only the
    // second one reaches a symbol, three pairs later.
    task automatic plan_sample(output integer out_i, output integer out_q);
        integer s;
        integer h;
        begin
            if (taken % 2 == 0) begin
                if (plan_left == 0) begin
                    plan_i     = 0;
                    plan_q     = 0;
                    plan_flush = plan_flush + 1;
                end else begin
                    plan_turn = (plan_turn + 1) % plan_programs;
                    while (plan_hits[plan_turn] == plan_length[plan_turn])
                        plan_turn = (plan_turn + 1) % plan_programs;
                    s = plan_first[plan_turn];
                    h = plan_hits[plan_turn];
                    while (h >= seg_count[s]) begin
                        h = h - seg_count[s];
                        s = s + 1;
                    end
                    plan_i = seg_i[s];
                    plan_q = seg_q[s];
                    plan_hits[plan_turn] = plan_hits[plan_turn] + 1;
                    plan_left = plan_left - 1;
                end
            end
            out_i = plan_i;
            out_q = plan_q;
        end
    endtask

    task automatic start_stream(input integer from_source, input integer spacing);
        begin
            source    = from_source;
            gap_mode  = spacing;
            next_gap  = 2;
            stream_on = 1'b1;
        end
    endtask

    // stops samples and lets the last symbol's updates land
    task automatic stop_stream;
        begin
            stream_on = 1'b0;
            repeat (32) @(negedge clk_core);
        end
    endtask

    task automatic core_cycles(input integer n);
        repeat (n) @(negedge clk_core);
    endtask

    // ------------------------------------------------------------------------
    // Symbol comparison, every core cycle
    // ------------------------------------------------------------------------
    integer  symbols_seen;
    integer  symbol_errors;
    integer  first_symbol_cycle;
    integer  last_symbol_cycle;
    integer  measured_symbols;
    reg      measuring;
    integer  run_cycle;
    reg [15:0] banks_hit;
    integer  error_sum;
    integer  error_count;
    integer  locked_symbols;
    reg      seen_locked;
    reg      seen_unlock;
    reg      seen_relock;

    function automatic integer decision_error(input [11:0] value, input [4:0] index, input integer bits);
        integer width;
        integer level;
        begin
            width = 1 << (12 - bits);
            level = index * width - 2048 + width / 2;
            decision_error = $signed(value) - level;
        end
    endfunction

    always @(negedge clk_core) begin : symbol_check
        integer bin_i;
        integer bin_q;
        integer e_r;
        integer e_i;
        run_cycle = run_cycle + 1;
        if (judge_core) begin
            if (sym_valid !== exp_valid || sym_i !== exp_i || sym_q !== exp_q
                || sym_dec_i !== exp_dec_i || sym_dec_q !== exp_dec_q
                || sym_locked !== exp_locked) begin
                symbol_errors = symbol_errors + 1;
                if (symbol_errors <= 10)
                    fail($sformatf("symbol outputs at core cycle %0d: valid %b/%b i %0d/%0d q %0d/%0d dec_i %0d/%0d dec_q %0d/%0d locked %b/%b (design/model)",
                                   model.cycle, sym_valid, exp_valid, $signed(sym_i), $signed(exp_i),
                                   $signed(sym_q), $signed(exp_q), sym_dec_i, exp_dec_i,
                                   sym_dec_q, exp_dec_q, sym_locked, exp_locked));
                else
                    errors = errors + 1;
            end
            checks = checks + 1;
            if (sym_valid) begin
                symbols_seen = symbols_seen + 1;
                if (measuring) begin
                    if (measured_symbols == 0)
                        first_symbol_cycle = run_cycle;
                    last_symbol_cycle = run_cycle;
                    measured_symbols  = measured_symbols + 1;
                    bin_i = ($signed(sym_i) >>> 6) + 32;
                    bin_q = ($signed(sym_q) >>> 6) + 32;
                    banks_hit[{bin_i[1:0], bin_q[1:0]}] = 1'b1;
                end
                e_r = decision_error(sym_i, sym_dec_i, model.bits_per_axis(model.qam_log2));
                e_i = decision_error(sym_q, sym_dec_q, model.bits_per_axis(model.qam_log2));
                error_sum   = error_sum + (e_r < 0 ? -e_r : e_r) + (e_i < 0 ? -e_i : e_i);
                error_count = error_count + 1;
                if (sym_locked) begin
                    locked_symbols = locked_symbols + 1;
                    if (!seen_locked)
                        seen_locked = 1'b1;
                    else if (seen_unlock)
                        seen_relock = 1'b1;
                end else if (seen_locked) begin
                    seen_unlock = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port monitor and driver
    // ------------------------------------------------------------------------
    reg        req_pending;
    reg        ack_prev;
    reg [31:0] held_rdata;
    reg [31:0] ack_data;
    realtime   ack_time;
    integer    acks;
    reg [31:0] req_symbols;
    reg [31:0] ack_symbols;

    always @(negedge clk_reg) begin : port_monitor
        if (judge_reg) begin
            if (!rst_reg_n) begin
                checks = checks + 1;
                if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
                    fail($sformatf("reg_ack %b, reg_rdata 0x%0h during register reset", reg_ack, reg_rdata));
                held_rdata  = 32'd0;
                req_pending = 1'b0;
                ack_prev    = 1'b0;
            end else begin
                if (reg_ack) begin
                    checks = checks + 1;
                    if (!req_pending)
                        fail($sformatf("acknowledge with no request (reg_rdata 0x%0h)", reg_rdata));
                    if (ack_prev)
                        fail("reg_ack high for more than one cycle");
                    ack_data    = reg_rdata;
                    ack_time    = $realtime;
                    ack_symbols = model.symbol_count;
                    held_rdata  = reg_rdata;
                    req_pending = 1'b0;
                    acks        = acks + 1;
                end else if (reg_rdata !== held_rdata) begin
                    fail($sformatf("reg_rdata changed to 0x%0h without an acknowledge", reg_rdata));
                    held_rdata = reg_rdata;
                end
                ack_prev = reg_ack;
            end
        end
    end

    // Raises a request in the cycle after the next clk_reg edge and returns
    // at once. reg_access_wait completes it.
    task automatic reg_access_start(input bit we, input [15:0] address, input [31:0] data,
                                    output realtime t_req);
        begin
            if (start_now) begin
                start_now = 1'b0;
            end else begin
                @(negedge clk_reg);
                #1;
            end
            reg_req     = 1'b1;
            reg_we      = we;
            reg_addr    = address;
            reg_wdata   = data;
            req_pending = 1'b1;
            t_req       = $realtime;
            req_symbols = model.symbol_count;
        end
    endtask

    task automatic reg_access_wait(output [31:0] data, output realtime t_ack, output bit acked);
        integer waited;
        begin
            waited = 0;
            acked  = 1'b0;
            while (req_pending && waited < ACK_LIMIT && rst_reg_n) begin
                @(negedge clk_reg);
                #1;
                waited = waited + 1;
            end
            if (!req_pending && rst_reg_n) begin
                acked = 1'b1;
                data  = ack_data;
                t_ack = ack_time;
                // the host drops the request at the edge that ends the ack cycle
                @(negedge clk_reg);
                #1;
                reg_req = 1'b0;
            end else begin
                data  = 32'd0;
                t_ack = $realtime;
                if (rst_reg_n)
                    fail($sformatf("no acknowledge for address 0x%0h after %0d clk_reg cycles", reg_addr, waited));
                reg_req     = 1'b0;
                req_pending = 1'b0;
            end
        end
    endtask

    task automatic reg_access(input bit we, input [15:0] address, input [31:0] data,
                              output [31:0] rdata, output realtime t_req, output realtime t_ack);
        bit acked;
        begin
            reg_access_start(we, address, data, t_req);
            reg_access_wait(rdata, t_ack, acked);
            if (acked && we)
                expect_equal(rdata, 32'd0, $sformatf("read data of a write to 0x%0h", address));
        end
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] data);
        reg [31:0] rdata;
        realtime   t_req;
        realtime   t_ack;
        begin
            reg_access(1'b1, address, data, rdata, t_req, t_ack);
            model.reg_write(address, data);
            if (address == A_STATUS)
                model.status_write(data, t_req, t_ack);
        end
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] data);
        realtime t_req;
        realtime t_ack;
        begin
            reg_access(1'b0, address, 32'd0, data, t_req, t_ack);
        end
    endtask

    // compares with the model's value; valid with no symbol in flight
    task automatic reg_check(input [15:0] address);
        reg [31:0] data;
        begin
            reg_read(address, data);
            expect_equal(data, model.reg_read(address), $sformatf("register 0x%04h", address));
        end
    endtask

    // STATUS with SWEEP_BUSY judged only where the init sweep is certain,
    // and a sticky bit only where the model knows it
    task automatic status_compare(output [31:0] data);
        reg [31:0] want;
        reg [31:0] unsure;
        realtime   t_req;
        realtime   t_ack;
        begin
            reg_access(1'b0, A_STATUS, 32'd0, data, t_req, t_ack);
            want   = model.reg_read(A_STATUS);
            unsure = model.status_unsure();
            if (t_ack < core_release_time + 1000 * core_period)
                want[ST_SWEEP] = 1'b1;
            else if (t_req < core_release_time + 1110 * core_period)
                want[ST_SWEEP] = data[ST_SWEEP];
            expect_equal(data & ~unsure, want & ~unsure, "register 0x0005 (STATUS)");
        end
    endtask

    task automatic status_model_check;
        reg [31:0] data;
        begin
            status_compare(data);
        end
    endtask

    // every loop register and tap against the model
    task automatic loop_state_check;
        integer k;
        begin
            reg_check(A_FREQ);
            reg_check(A_PHASE);
            status_model_check();
            reg_check(A_SYMBOLS);
            for (k = 0; k < 2 * NTAPS; k = k + 1)
                reg_check(A_TAP + k);
        end
    endtask

    // ------------------------------------------------------------------------
    // Histogram reads
    // ------------------------------------------------------------------------
    function automatic [15:0] bin_address(input integer i, input integer q, input integer half);
        bin_address = A_BIN + (i << 7) + (q << 1) + half;
    endfunction

    // low half captures the word and the high half returns it, so the pair
    // must be one of the bin's values within the low read's window
    task automatic bin_check(input integer i, input integer q, input string what);
        reg [31:0] low;
        reg [31:0] high;
        realtime   t0;
        realtime   t1;
        realtime   t2;
        realtime   t3;
        begin
            reg_access(1'b0, bin_address(i, q, 0), 32'd0, low, t0, t1);
            reg_access(1'b0, bin_address(i, q, 1), 32'd0, high, t2, t3);
            checks = checks + 1;
            if (!model.bin_match(i * 64 + q, t0, t1, {high, low}, {64{1'b1}}))
                fail($sformatf("bin (%0d,%0d) %s: read 0x%016h, model 0x%016h (%0d hits in the read window)",
                               i, q, what, {high, low}, model.bin_exact(i * 64 + q, t1),
                               model.hits_between(i * 64 + q, t0, t1)));
        end
    endtask

    task automatic bin_check_high(input integer i, input integer q, input string what);
        reg [31:0] high;
        realtime   t0;
        realtime   t1;
        begin
            reg_access(1'b0, bin_address(i, q, 1), 32'd0, high, t0, t1);
            checks = checks + 1;
            if (!model.bin_match(i * 64 + q, t0, t1, {high, 32'd0}, {{32{1'b1}}, 32'd0}))
                fail($sformatf("bin (%0d,%0d) high half %s: read 0x%08h, model 0x%08h",
                               i, q, what, high, model.bin_exact(i * 64 + q, t1) >> 32));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic core_reset(input real length);
        begin
            @(negedge clk_core);
            #1.0;
            rst_core_n = 1'b0;
            #(length);
            rst_core_n = 1'b1;
        end
    endtask

    // Asserts the core reset a quarter period after the rising edge that
    // put out a symbol, so the symbol outputs can only clear through the
    // asynchronous reset before the next edge.
    task automatic core_reset_on_symbol(input real length);
        integer waited;
        bit     found;
        begin
            waited = 0;
            found  = 1'b0;
            while (!found && waited < 800) begin
                @(posedge clk_core);
                #(core_period / 4.0);
                found  = sym_valid === 1'b1 && sym_locked === 1'b1 && sym_i !== 12'd0 && sym_q !== 12'd0
                         && sym_dec_i !== 5'd0 && sym_dec_q !== 5'd0;
                waited = waited + 1;
            end
            expect_true(found, "no symbol with every output nonzero to reset on");
            rst_core_n = 1'b0;
            #1.0;
            expect_equal({sym_valid, sym_locked}, 2'b00, "sym_valid, sym_locked 1 ns into a core reset");
            expect_equal({sym_i, sym_q}, 24'd0, "sym_i, sym_q 1 ns into a core reset");
            expect_equal({sym_dec_i, sym_dec_q}, 10'd0, "sym_dec_i, sym_dec_q 1 ns into a core reset");
            #(length);
            @(negedge clk_core);
            #1.0;
            rst_core_n = 1'b1;
        end
    endtask

    task automatic reg_reset(input real length);
        real t;
        begin
            @(negedge clk_core);
            #1.0;
            t = clear_of_reg_edges($realtime);
            #(t - $realtime);
            rst_reg_n   = 1'b0;
            reg_req     = 1'b0;
            req_pending = 1'b0;
            #(length);
            t = clear_of_reg_edges($realtime);
            #(t - $realtime);
            rst_reg_n = 1'b1;
        end
    endtask

    task automatic both_reset(input real length);
        real t;
        begin
            @(negedge clk_core);
            #1.0;
            t = clear_of_reg_edges($realtime);
            #(t - $realtime);
            rst_core_n  = 1'b0;
            rst_reg_n   = 1'b0;
            reg_req     = 1'b0;
            req_pending = 1'b0;
            #(length);
            t = clear_of_reg_edges($realtime);
            #(t - $realtime);
            rst_core_n = 1'b1;
            rst_reg_n  = 1'b1;
        end
    endtask

    // positions the next request in the first clk_reg cycle after the
    // synchronized release
    task automatic wait_reg_release;
        begin
            @(negedge clk_reg);
            while (reg_edges < 2)
                @(negedge clk_reg);
            #1;
            start_now = (reg_edges == 2);
        end
    endtask

    task automatic wait_core_release;
        begin
            @(negedge clk_core);
            while (core_edges < 2)
                @(negedge clk_core);
            #0.5;
        end
    endtask

    // waits out the init sweep and checks that it has ended
    task automatic wait_sweep;
        reg [31:0] data;
        begin
            wait_core_release();
            while (core_cycle < 1110)
                @(negedge clk_core);
            reg_read(A_STATUS, data);
            expect_equal(data[ST_SWEEP], 1'b0, "STATUS.SWEEP_BUSY after the init sweep");
        end
    endtask

    // asserted before the first clock edge, so no register runs from its
    // power-up value
    task automatic power_up_reset(input real length);
        real t;
        begin
            rst_core_n  = 1'b0;
            rst_reg_n   = 1'b0;
            reg_req     = 1'b0;
            req_pending = 1'b0;
            #(length);
            t = clear_of_reg_edges($realtime);
            #(t - $realtime);
            rst_core_n = 1'b1;
            rst_reg_n  = 1'b1;
        end
    endtask

    task automatic initial_reset;
        begin
            power_up_reset(100.0);
            wait_reg_release();
            wait_core_release();
        end
    endtask

    task automatic configure(input [31:0] ctrl, input [31:0] gains);
        begin
            reg_write(A_CTRL, ctrl);
            reg_write(A_GAINS, gains);
        end
    endtask

    function automatic [31:0] ctrl_word(input integer adapt, input integer carrier, input integer raster,
                                        input integer qam);
        ctrl_word = adapt | (carrier << 2) | (raster << 3) | (qam << 4);
    endfunction

    function automatic [31:0] gains_word(input integer tap_gain, input integer kp, input integer ki);
        gains_word = tap_gain | (kp << 4) | (ki << 8);
    endfunction

    // mean absolute decision error per axis, over the symbols since the last call
    function automatic real take_error;
        begin
            take_error = (error_count == 0) ? 0.0 : error_sum / (2.0 * error_count);
            error_sum   = 0;
            error_count = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Access timing on the core clock
    // ------------------------------------------------------------------------
    integer  dut_symbols;
    integer  symbols_through [0:255];

    // symbols sent through each cycle
    always @(negedge clk_core) begin : symbol_log
        if (core_edges < 2) begin
            dut_symbols = 0;
        end else begin
            if (sym_valid === 1'b1)
                dut_symbols = dut_symbols + 1;
            symbols_through[model.cycle % 256] = dut_symbols;
        end
    end

    // core edges from the release
    function automatic realtime edge_time(input integer k);
        edge_time = core_release_time + k * core_period;
    endfunction

    function automatic integer edge_of(input realtime t);
        edge_of = $rtoi((t - core_release_time) / core_period + 0.5);
    endfunction

    // With the port idle, aeq_regif registers reg_req at the rising clk_reg
    // edge after 'fall' and raises its level at the next one. The core's
    // synchronizer then takes two edges and a short access a third. No edge
    // is given within 0.2 ns of the level's change, where the order of
    // events would decide.
    function automatic integer access_edge(input realtime fall);
        realtime level_time;
        realtime gap;
        integer  k;
        begin
            level_time = fall + 1.5 * REG_PERIOD;
            k   = $rtoi($floor((level_time - core_release_time) / core_period)) + 1;
            gap = edge_time(k) - level_time;
            if (gap < 0.2 || gap > core_period - 0.2)
                access_edge = -1;
            else
                access_edge = k + 2;
        end
    endfunction

    // request at a chosen clk_reg edge
    task automatic reg_access_at(input realtime fall, input bit we, input [15:0] address,
                                 input [31:0] data, output realtime t_req);
        begin
            while ($realtime < fall - 0.01)
                @(negedge clk_reg);
            #1;
            start_now = 1'b1;
            reg_access_start(we, address, data, t_req);
            expect_true(t_req - fall > 0.99 && t_req - fall < 1.01,
                        $sformatf("request at %0.3f ns, planned for %0.3f ns", t_req, fall + 1.0));
        end
    endtask

    // Three clk_reg periods are 7.98 core periods, so an access reaches only
    // three of the four core edge remainders at a time. The fourth comes
    // with the beat of the two clocks, up to about 160 clk_reg periods later.
    task automatic find_fall(input integer lead, input integer remainder, output realtime fall,
                             output integer access);
        integer j;
        begin
            @(negedge clk_reg);
            access = -1;
            for (j = lead; j < lead + 400 && access < 0; j = j + 1) begin
                fall   = $realtime + j * REG_PERIOD;
                access = access_edge(fall);
                if (access >= 0 && access % 4 != remainder)
                    access = -1;
            end
            expect_true(access >= 0, $sformatf("no clk_reg edge lands an access on remainder %0d", remainder));
        end
    endtask

    // A SYMBOLS read on edge C returns the symbols sent through cycle C-2.
    // Symbols come every fourth cycle, so one read per remainder proves the
    // predicted edge to the cycle.
    task automatic check_access_timing;
        integer    r;
        integer    access;
        realtime   fall;
        realtime   t_req;
        realtime   t_ack;
        reg [31:0] data;
        bit        acked;
        integer    matched;
        begin
            matched = 0;
            for (r = 0; r < 4; r = r + 1) begin
                find_fall(8, r, fall, access);
                reg_access_at(fall, 1'b0, A_SYMBOLS, 32'd0, t_req);
                reg_access_wait(data, t_ack, acked);
                expect_equal(data, symbols_through[(access - 2) % 256],
                             $sformatf("SYMBOLS read on predicted core edge %0d", access));
                if (acked && data == symbols_through[(access - 2) % 256])
                    matched = matched + 1;
            end
            $display("%s: access timing proved on %0d of 4 edge remainders", test_name, matched);
            expect_equal(matched, 4, "SYMBOLS reads that proved the access timing");
        end
    endtask

    // ------------------------------------------------------------------------
    // Scripted events for the sticky bits
    // ------------------------------------------------------------------------

    // With the reset taps a symbol sees only x_6, the second sample of the
    // pair three pairs back. That is 12 cycles before its own pair's second
    // sample, which comes 1 to 4 cycles before the symbol's boundary.
    task automatic schedule_bad(input integer start, input integer pairs);
        integer last;
        begin
            last        = start - 16 + second_cycle % 4;
            script_from = last - 4 * pairs + 2;
            script_to   = last;
        end
    endtask

    // bad pairs at the next chance
    task automatic bad_pairs_soon(input integer level, input integer pairs, output integer update);
        integer start;
        begin
            script_bad_i = level;
            script_bad_q = level;
            start  = core_cycle + 24 + 4 * pairs;
            start  = start + (4 - start % 4) % 4;
            schedule_bad(start, pairs);
            update = start + 16;
            while (core_cycle < update + 24)
                @(negedge clk_core);
            script_from = -100;
            script_to   = -100;
        end
    endtask

    // stop on a pair boundary
    task automatic stop_script;
        begin
            stream_stop = released_samples + 2 + released_samples % 2;
            while (released_samples < stream_stop)
                @(negedge clk_core);
            stop_stream();
            stream_stop = -1;
        end
    endtask

    task automatic start_script(input integer level);
        begin
            script_good_i = level;
            script_good_q = level;
            script_from   = -100;
            script_to     = -100;
            start_stream(SRC_SCRIPT, GAP_FULL);
        end
    endtask

    // STATUS with both sticky bits
    task automatic status_expect(input bit lost, input bit sat, input string what);
        reg [31:0] data;
        begin
            status_compare(data);
            expect_equal(data[ST_LOST], lost, $sformatf("STATUS.LOCK_LOST %s", what));
            expect_equal(data[ST_SAT], sat, $sformatf("STATUS.HIST_SAT %s", what));
        end
    endtask

    // Bin (0,0) of bank 0 takes 2,048 hits of e_r = -1024 and bin (63,63) of
    // bank 15 takes 2,050 of e_r = 1023, which leaves each at its I-sum limit
    // with no hit dropped. Three good pairs end the burst, so that no
    // saturating pair is left in the delay line.
    task automatic saturate_bins(input bit second_bank);
        reg [63:0] word;
        begin
            expect_equal(released_samples % 2, 0, "stream stopped on a pair boundary");
            burst_base  = released_samples;
            burst_a     = 2048;
            burst_b     = second_bank ? 2050 : 0;
            burst_on    = 1'b1;
            stream_stop = released_samples + 2 * (burst_a + burst_b + 3);
            start_script(GOOD_LEVEL);
            while (released_samples < stream_stop)
                @(negedge clk_core);
            stop_stream();
            stream_stop = -1;
            burst_on    = 1'b0;
            word = model.bin_exact(0, $realtime);
            expect_equal(word[19:0], 20'd2048, "model count of bin (0,0) at its I-sum limit");
            expect_equal(word[41:20], 22'h200000, "model I sum of bin (0,0) at -2^21");
            if (second_bank) begin
                word = model.bin_exact(63 * 64 + 63, $realtime);
                expect_equal(word[19:0], 20'd2050, "model count of bin (63,63) at its I-sum limit");
                expect_equal(word[41:20], 22'h1FFFFE, "model I sum of bin (63,63) one below 2^21 - 1023");
            end
            expect_equal(model.last_drop() < 0.0, 1'b1, "model drops before the limit");
        end
    endtask

    task automatic sticky_setup;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            reg_write(A_LOCK, LOCK_BOUNCE);
            wait_sweep();
        end
    endtask

    // both sticky bits set
    task automatic set_both_sticky;
        integer update;
        begin
            saturate_bins(1'b0);
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);
            bad_pairs_soon(SAT_LEVEL, 1, update);
            bad_pairs_soon(0, 2, update);
            expect_equal(edge_of(model.lost_set), update, "model's lock fall edge");
            status_expect(1'b1, 1'b1, "with both set");
        end
    endtask

    // ------------------------------------------------------------------------
    // A STATUS clear against a set in a chosen core cycle
    // ------------------------------------------------------------------------
    localparam integer RACE_LOCK = 0;
    localparam integer RACE_DROP = 1;

    // The lock flag falls at S + 16 of the second of two bad symbols, and a
    // hit on the saturated bin (0,0) sets HIST_SAT at S + 19.
    task automatic race_trial(input integer kind, input integer offset, output bit met);
        integer    remainder;
        integer    access;
        integer    event_edge;
        integer    start;
        integer    pairs;
        integer    position;
        realtime   fall;
        realtime   t_req;
        realtime   t_ack;
        realtime   set_time;
        reg [31:0] mask;
        reg [31:0] data;
        bit        acked;
        begin
            pairs     = (kind == RACE_LOCK) ? 2 : 1;
            position  = (kind == RACE_LOCK) ? 0 : 3;
            position  = 16 + position;
            remainder = ((position - offset) % 4 + 4) % 4;
            mask      = (kind == RACE_LOCK) ? 32'h20 : 32'h40;
            find_fall(16, remainder, fall, access);
            event_edge = access + offset;
            start      = event_edge - position;
            script_bad_i = (kind == RACE_LOCK) ? 0 : SAT_LEVEL;
            script_bad_q = script_bad_i;
            schedule_bad(start, pairs);
            expect_true(script_from > core_cycle + 2, "bad pairs planned too late");

            reg_access_at(fall, 1'b1, A_STATUS, mask, t_req);
            reg_access_wait(data, t_ack, acked);
            expect_true(acked, "STATUS clear acknowledged");
            model.status_write(mask, edge_time(access), edge_time(access));
            while (core_cycle < event_edge + 24)
                @(negedge clk_core);
            script_from = -100;
            script_to   = -100;

            set_time = (kind == RACE_LOCK) ? model.lost_set : model.last_drop();
            expect_equal(edge_of(set_time), event_edge, "model's set edge against the planned one");
            met = acked && edge_of(set_time) == access;

            status_compare(data);
            expect_equal(data[kind == RACE_LOCK ? ST_LOST : ST_SAT], offset >= 0,
                         $sformatf("%s with its clear on edge %0d and its set on edge %0d",
                                   kind == RACE_LOCK ? "LOCK_LOST" : "HIST_SAT", access, edge_of(set_time)));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // workload: power virus and throughput figure
    // ------------------------------------------------------------------------
    task automatic run_workload;
        real       cycles_per_symbol;
        realtime   t_start;
        realtime   t_end;
        integer    b;
        begin
            initial_reset();
            configure(ctrl_word(1, 1, 1, 5), gains_word(7, 7, 7));
            wait_sweep();

            start_stream(SRC_RANDOM, GAP_FULL);
            t_start = $realtime;
            core_cycles(64);
            measured_symbols = 0;
            banks_hit        = 16'd0;
            measuring        = 1'b1;
            core_cycles(15000);
            measuring = 1'b0;
            t_end     = $realtime;
            stop_stream();

            cycles_per_symbol = (last_symbol_cycle - first_symbol_cycle) / (measured_symbols - 1.0);
            $display("FIGURE symbol_cycles %0.3f", cycles_per_symbol);
            $display("FIGURE workload_start_ns %0.1f", t_start);
            $display("FIGURE workload_end_ns %0.1f", t_end);
            expect_true(measured_symbols > 3700, $sformatf("only %0d symbols in the sustained part", measured_symbols));
            expect_true(cycles_per_symbol <= 4.0, "more than 4.0 core cycles per symbol");
            expect_equal(banks_hit, 16'hFFFF, "banks reached by the workload");
            loop_state_check();
            for (b = 0; b < 4; b = b + 1)
                bin_check(draw_below(64), draw_below(64), "after the workload");
            $display("FIGURE cycles %0d", run_cycle);
            expect_true(run_cycle < 20000, "workload longer than 20,000 core cycles");
        end
    endtask

    // ------------------------------------------------------------------------
    // mbist: BIST through the register port
    // ------------------------------------------------------------------------
`ifdef SRAM_FAULT
    // A stuck cell in the kit model's array, word 17, bit 0, of each bank in
    // turn (bank 5 alone on the final netlist, whose names are escaped). It
    // reaches into the design, so it is built only with SRAM_FAULT, outside
    // the sign-off bench.
`ifdef NETLIST_FINAL
`define STUCK_CELL_5 dut.\g_bank[5].u_bank/u_sram/u_mem .i_SRAM_1P_behavioral_bm_bist.memory[17][0]
`else
`define STUCK_CELL(b) dut.g_bank[b].u_bank.u_sram.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[17][0]
`define STUCK_CASE(b) begin was_clear = (`STUCK_CELL(b) !== 1'b1); `STUCK_CELL(b) = 1'b1; end
`endif

    integer stuck_bank = -1;
    integer stuck_writes;

    // Sets the cell of one bank to 1, and tells whether a write had cleared it
    task automatic stuck_set(input integer bank, output bit was_clear);
        begin
            was_clear = 1'b0;
`ifdef NETLIST_FINAL
            if (bank == 5) begin
                was_clear = (`STUCK_CELL_5 !== 1'b1);
                `STUCK_CELL_5 = 1'b1;
            end
`else
            case (bank)
                 0: `STUCK_CASE(0)
                 1: `STUCK_CASE(1)
                 2: `STUCK_CASE(2)
                 3: `STUCK_CASE(3)
                 4: `STUCK_CASE(4)
                 5: `STUCK_CASE(5)
                 6: `STUCK_CASE(6)
                 7: `STUCK_CASE(7)
                 8: `STUCK_CASE(8)
                 9: `STUCK_CASE(9)
                10: `STUCK_CASE(10)
                11: `STUCK_CASE(11)
                12: `STUCK_CASE(12)
                13: `STUCK_CASE(13)
                14: `STUCK_CASE(14)
                15: `STUCK_CASE(15)
                default: ;
            endcase
`endif
        end
    endtask

    // The array is written on rising clk_core edges only, so the cell is set
    // again on every falling edge, ahead of the next read. Each write that
    // cleared it is counted, to prove the fault was planted.
    always @(negedge clk_core) begin : stuck_cell
        bit was_clear;
        if (stuck_bank >= 0) begin
            stuck_set(stuck_bank, was_clear);
            if (was_clear)
                stuck_writes = stuck_writes + 1;
        end
    end

    // BIST with the stuck cell in one bank; only that bank may fail
    task automatic bist_stuck_cell(input integer bank);
        reg [31:0] status;
        reg [31:0] fail_bits;
        reg [31:0] signature;
        reg [31:0] want;
        bit        was_clear;
        begin
            stuck_set(bank, was_clear);
            stuck_writes = 0;
            stuck_bank   = bank;
            bist_once(status, fail_bits, signature);
            stuck_bank   = -1;
            $display("mbist: bank %0d word 17 bit 0 stuck at 1, STATUS 0x%08h, BIST_FAIL 0x%08h, BIST_SIG 0x%08h, %0d writes undone",
                     bank, status, fail_bits, signature, stuck_writes);

            expect_true(stuck_writes > 0, $sformatf("stuck cell of bank %0d never written by BIST, fault not planted", bank));
            want = model.reg_read(A_STATUS);
            want[ST_PASS] = 1'b0;
            expect_equal(status, want, $sformatf("STATUS after BIST with a stuck cell in bank %0d", bank));
            expect_equal(fail_bits, 32'd1 << bank, $sformatf("BIST_FAIL with a stuck cell in bank %0d", bank));
            expect_equal(signature, model.reg_read(A_BIST_SIG), $sformatf("BIST_SIG with a stuck cell in bank %0d", bank));
        end
    endtask
`endif

    task automatic run_mbist;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    polls;
        begin
            initial_reset();
            expect_equal(model.bist_signature(), 16'hC401, "model's fault-free BIST signature");

            // BIST start waits for the init sweep
            reg_access(1'b1, A_BIST, 32'd1, data, t_req, t_ack);
            expect_true(t_ack - core_release_time > 1000 * core_period,
                        "BIST start acknowledged before the init sweep could end");
            reg_read(A_STATUS, data);
            expect_equal(data[ST_BUSY], 1'b1, "STATUS.BIST_BUSY after the BIST start");

            polls = 0;
            data  = 32'd0;
            data[ST_BUSY] = 1'b1;
            while (data[ST_BUSY] && polls < 200) begin
                repeat (20) @(negedge clk_reg);
                reg_read(A_STATUS, data);
                polls = polls + 1;
            end
            model.bist_finished();
            expect_true(polls > 20, "BIST ended sooner than March C- can run");
            expect_equal(data[4:0], 5'b11000, "STATUS after BIST (PASS, DONE)");
            reg_check(A_BIST_FAIL);
            reg_check(A_BIST_SIG);
            reg_check(A_BIST);
            bin_check(0, 0, "after BIST");
            bin_check(63, 63, "after BIST");
`ifdef SRAM_FAULT
`ifdef NETLIST_FINAL
            bist_stuck_cell(5);
`else
            for (int bank = 0; bank < 16; bank++)
                bist_stuck_cell(bank);
`endif
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // cma: convergence on a fixed multipath channel, CMA only
    // ------------------------------------------------------------------------
    task automatic run_cma;
        real first;
        real last;
        begin
            initial_reset();
            configure(ctrl_word(1, 1, 1, 1), gains_word(2, 0, 0));
            wait_sweep();

            set_channel(0);
            ch_amp   = 190.0;
            ch_noise = 3;
            ch_step  = 0.0;
            ch_angle = 0.3;
            start_stream(SRC_CHANNEL, GAP_RANDOM);
            core_cycles(1200);
            first = take_error();
            core_cycles(7000);
            void'(take_error());
            core_cycles(2400);
            last = take_error();
            stop_stream();
            $display("cma: mean decision error %0.1f at the start, %0.1f at the end", first, last);
            expect_true(last < 80.0, $sformatf("CMA error %0.1f is not below 80", last));
            expect_true(last < first / 2.0, "CMA did not halve the decision error");
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // dd: automatic CMA to DD switch, loss of lock by a channel change, relock
    // ------------------------------------------------------------------------
    task automatic run_dd;
        real     first;
        real     settled;
        real     last;
        real     broken;
        begin
            initial_reset();
            configure(ctrl_word(0, 1, 1, 1), gains_word(6, 1, 0));
            wait_sweep();

            set_channel(0);
            ch_amp   = 190.0;
            ch_noise = 3;
            ch_step  = 0.0004;
            ch_angle = 0.4;
            start_stream(SRC_CHANNEL, GAP_RANDOM);
            core_cycles(1200);
            first = take_error();
            core_cycles(6000);
            void'(take_error());
            core_cycles(1600);
            settled = take_error();
            expect_true(seen_locked, "lock not reached on the first channel");
            $display("dd: locked symbols %0d, error %0.1f then %0.1f", locked_symbols, first, settled);

            // a channel change, not a register write, must break the lock
            set_channel(1);
            core_cycles(1200);
            broken = take_error();
            core_cycles(20000);
            void'(take_error());
            core_cycles(2000);
            last = take_error();
            stop_stream();
            $display("dd: after the channel change error %0.1f, then %0.1f, unlock %b, relock %b",
                     broken, last, seen_unlock, seen_relock);
            expect_true(seen_unlock, "lock not lost after the channel change");
            expect_true(seen_relock, "lock not regained after the channel change");
            expect_true(settled < 60.0, $sformatf("DD error %0.1f is not below 60", settled));
            expect_true(last < 160.0, $sformatf("error %0.1f after the channel change is not below 160", last));
            expect_true(last < 0.5 * broken, "error after the channel change did not halve");
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // clear: readouts and clears during full-rate traffic on a few hot bins
    // ------------------------------------------------------------------------
    task automatic check_hot_bins(input string what);
        begin
            bin_check(48, 48, what);
            bin_check(16, 16, what);
            bin_check(47, 48, what);
            bin_check(48, 16, what);
            bin_check(16, 47, what);
            bin_check(63, 63, what);
            bin_check(32, 32, what);
        end
    endtask

    task automatic run_clear;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    round;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            wait_sweep();

            hot_noise = 24;
            start_stream(SRC_HOT, GAP_FULL);
            core_cycles(600);
            check_hot_bins("under traffic");

            // a high half read late returns the captured word
            reg_access(1'b0, bin_address(48, 48, 0), 32'd0, data, t_req, t_ack);
            core_cycles(200);
            begin : late_high
                reg [31:0] high;
                realtime   t2;
                realtime   t3;
                reg_access(1'b0, bin_address(48, 48, 1), 32'd0, high, t2, t3);
                checks = checks + 1;
                if (!model.bin_match(48 * 64 + 48, t_req, t_ack, {high, data}, {64{1'b1}}))
                    fail($sformatf("bin (48,48) high half read late: 0x%08h_%08h is not one captured word", high, data));
            end
            bin_check_high(16, 16, "of another bin");
            bin_check_high(48, 16, "of another bin");

            for (round = 0; round < 3; round = round + 1) begin
                reg_access(1'b1, A_CLEAR, 32'd1, data, t_req, t_ack);
                model.set_zero_window(t_req, t_ack);
                expect_true(t_ack - t_req > 1000 * core_period, "clear acknowledged before 256 slots");
                // bin (63,63) has the last address of the sweep
                bin_check(63, 63, "right after the clear");
                check_hot_bins("after a clear under traffic");
                core_cycles(100 + draw_below(400));
            end

            // a clear with no traffic
            stop_stream();
            reg_access(1'b1, A_CLEAR, 32'd1, data, t_req, t_ack);
            model.set_zero_window(t_req, t_ack);
            bin_check(63, 63, "after a clear with no traffic");
            bin_check(48, 48, "after a clear with no traffic");
            expect_equal(model.bin_exact(63 * 64 + 63, $realtime), 64'd0, "model bin after an idle clear");

            start_stream(SRC_HOT, GAP_SINGLE);
            core_cycles(800);
            stop_stream();
            check_hot_bins("after traffic with gaps");
            reg_check(A_SYMBOLS);
        end
    endtask

    // ------------------------------------------------------------------------
    // clear_banks: a clear against a full-rate stream on one bin of every
    // bank, with BIST_FAIL read under traffic and the bin's address
    // neighbours read back
    // ------------------------------------------------------------------------
    // sample that puts z in the middle of bin index n with the reset taps
    function automatic integer bin_sample(input integer n);
        bin_sample = 16 * (n - 32) + 8;
    endfunction

    // stops the stream on a whole pair, so the next stream starts a pair
    task automatic stop_on_pair;
        begin
            stop_stream();
            if (taken % 2 == 1) begin
                start_stream(source, GAP_FULL);
                while (taken % 2 == 1)
                    @(negedge clk_core);
                stop_stream();
            end
        end
    endtask

    // Addresses 0x55 and 0xAA hold each address bit at both values in every
    // bank, so a neighbour one bit away reads nonzero only if the hits
    // landed on its word.
    task automatic run_clear_banks;
        reg [31:0] data;
        reg [7:0]  address;
        reg [7:0]  neighbour;
        realtime   t_start;
        realtime   t_req;
        realtime   t_ack;
        integer    bank;
        integer    pattern;
        integer    bin;
        integer    poll;
        integer    b;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            wait_sweep();

            for (bank = 0; bank < 16; bank = bank + 1) begin
                for (pattern = 0; pattern < 2; pattern = pattern + 1) begin
                    address = pattern ? 8'hAA : 8'h55;
                    bin     = {address[7:4], bank[3:2], address[3:0], bank[1:0]};
                    const_i = bin_sample(bin / 64);
                    const_q = bin_sample(bin % 64);
                    start_stream(SRC_CONST, GAP_FULL);
                    core_cycles(32);
                    t_start = $realtime;

                    // fail bits change only in BIST
                    for (poll = 0; poll < 12; poll = poll + 1) begin
                        reg_read(A_BIST_FAIL, data);
                        expect_equal(data, 32'd0, $sformatf("BIST_FAIL under traffic on bank %0d", bank));
                    end

                    // The sweep reaches the bin in a slot that carries one of
                    // its hits, so the bin must hold no hit from before the clear.
                    reg_access(1'b1, A_CLEAR, 32'd1, data, t_req, t_ack);
                    model.set_zero_window(t_req, t_ack);
                    core_cycles(40);
                    stop_on_pair();
                    expect_true(model.hits_between(bin, t_start, t_req) > 10,
                                $sformatf("too few hits on bin (%0d,%0d) before the clear", bin / 64, bin % 64));
                    bin_check(bin / 64, bin % 64, $sformatf("of bank %0d after a clear under its hits", bank));

                    for (b = 0; b < 8; b = b + 1) begin
                        neighbour = address ^ (8'd1 << b);
                        bin_check({neighbour[7:4], bank[3:2]}, {neighbour[3:0], bank[1:0]},
                                  $sformatf("one address bit from (%0d,%0d)", bin / 64, bin % 64));
                    end
                end
            end
            reg_check(A_SYMBOLS);
        end
    endtask

    // ------------------------------------------------------------------------
    // bist: BIST during traffic, and requests that wait for it
    // ------------------------------------------------------------------------
    task automatic poll_bist_end(output realtime last_busy, output realtime first_done);
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    polls;
        begin
            polls = 0;
            data  = 32'd0;
            data[ST_BUSY] = 1'b1;
            last_busy = $realtime;
            while (data[ST_BUSY] && polls < 400) begin
                reg_access(1'b0, A_STATUS, 32'd0, data, t_req, t_ack);
                if (data[ST_BUSY])
                    last_busy = t_req;
                else
                    first_done = t_ack;
                polls = polls + 1;
            end
            expect_equal(data[ST_BUSY], 1'b0, "STATUS.BIST_BUSY at the end of BIST");
            expect_equal(data[ST_DONE], 1'b1, "STATUS.BIST_DONE at the end of BIST");
            expect_equal(data[ST_PASS], 1'b1, "STATUS.BIST_PASS at the end of BIST");
            model.bist_finished();
        end
    endtask

    task automatic run_bist;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        realtime   b_req;
        realtime   b_ack;
        realtime   t_busy;
        realtime   t_done;
        reg [31:0] low;
        realtime   r_req;
        realtime   r_ack;
        bit        acked;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            wait_sweep();
            hot_noise = 8;
            start_stream(SRC_HOT, GAP_FULL);
            core_cycles(400);

            // BIST under traffic, with a bin read that waits for it
            reg_access(1'b1, A_BIST, 32'd1, data, b_req, b_ack);
            reg_access(1'b0, bin_address(48, 48, 0), 32'd0, low, r_req, r_ack);
            expect_true(r_ack - b_req > 2500 * core_period, "bin read answered while BIST ran");
            reg_read(A_STATUS, data);
            expect_equal(data[ST_BUSY], 1'b0, "STATUS.BIST_BUSY after a bin read that waited");
            expect_equal(data[4:3], 2'b11, "STATUS.BIST_DONE and PASS after BIST under traffic");
            model.bist_finished();
            model.set_zero_window(b_req + 2500 * core_period, r_ack);
            checks = checks + 1;
            if (!model.bin_match(48 * 64 + 48, r_req, r_ack, {32'd0, low}, {32'd0, {32{1'b1}}}))
                fail($sformatf("bin (48,48) read that waited for BIST: 0x%08h", low));
            reg_check(A_BIST_SIG);
            reg_check(A_BIST_FAIL);
            stop_stream();
            check_hot_bins("after BIST under traffic");

            // a clear that waits for BIST is dropped by a register reset
            start_stream(SRC_HOT, GAP_FULL);
            reg_access(1'b1, A_BIST, 32'd1, data, b_req, b_ack);
            reg_access_start(1'b1, A_CLEAR, 32'd1, t_req);
            core_cycles(60);
            reg_reset(RESET_NS);
            wait_reg_release();
            reg_check(A_CTRL);
            poll_bist_end(t_busy, t_done);
            model.set_zero_window(t_busy, t_done);
            core_cycles(1400);
            stop_stream();
            check_hot_bins("after a dropped clear");
            expect_true(model.hits_between(48 * 64 + 48, t_done, $realtime) > 5, "too few hits after BIST");

            // a BIST start during BIST waits for the running one
            reg_access(1'b1, A_BIST, 32'd1, data, b_req, b_ack);
            reg_access(1'b1, A_BIST, 32'd1, data, t_req, t_ack);
            expect_true(t_ack - b_req > 2500 * core_period, "second BIST start accepted while BIST ran");
            reg_read(A_STATUS, data);
            expect_equal(data[ST_BUSY], 1'b1, "STATUS.BIST_BUSY after the second start");
            poll_bist_end(t_busy, t_done);
            model.set_zero_window(t_busy, t_done);
            reg_check(A_BIST_SIG);
            check_hot_bins("after two BIST runs");
            reg_check(A_SYMBOLS);
        end
    endtask

`ifdef SRAM_FAULT
    // ------------------------------------------------------------------------
    // bist_fault: stuck A_DOUT bits of one bank's SRAM, seen through BIST
    // ------------------------------------------------------------------------

    // The run forces pins of bank 5's SRAM macro, so it reaches into the
    // design and is built only with SRAM_FAULT, outside the sign-off bench.
    // NETLIST_FINAL selects the macro's name in the final netlist. FAULT_BANK
    // must name the same bank as these paths.
`ifdef NETLIST_FINAL
`define FAULT_DOUT dut.\g_bank[5].u_bank/u_sram/u_mem .A_DOUT
`else
`define FAULT_DOUT dut.g_bank[5].u_bank.u_sram.u_mem.A_DOUT
`endif

    localparam integer FAULT_BANK = 5;

    integer fault_bit;
    integer fault_other;
    reg     fault_value;
    bit     fault_watch;
    integer fault_seen;

    // Counts the cycles in which the stuck bit differs from its neighbour.
    // BIST writes one background to every bit, so a bit that was not forced
    // never differs.
    always @(negedge clk_core) begin
        if (fault_watch && `FAULT_DOUT[fault_other] === ~fault_value
                        && `FAULT_DOUT[fault_bit] === fault_value)
            fault_seen = fault_seen + 1;
    end

    // one BIST from the register port, polled to its end
    task automatic bist_once(output [31:0] status, output [31:0] fail_bits, output [31:0] signature);
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    polls;
        begin
            reg_access(1'b1, A_BIST, 32'd1, data, t_req, t_ack);
            status = 32'd0;
            status[ST_BUSY] = 1'b1;
            polls = 0;
            while (status[ST_BUSY] && polls < 200) begin
                repeat (20) @(negedge clk_reg);
                reg_read(A_STATUS, status);
                polls = polls + 1;
            end
            expect_true(polls > 20, "BIST ended sooner than March C- can run");
            model.bist_finished();
            reg_read(A_BIST_FAIL, fail_bits);
            reg_read(A_BIST_SIG, signature);
        end
    endtask

    // BIST with the bit stuck; only the fault's bank may fail
    task automatic bist_stuck(input integer bit_index, input integer other_index, input reg value);
        reg [31:0] status;
        reg [31:0] fail_bits;
        reg [31:0] signature;
        reg [31:0] want;
        string     fault;
        begin
            fault       = $sformatf("bank %0d A_DOUT[%0d] stuck at %0d", FAULT_BANK, bit_index, value);
            fault_bit   = bit_index;
            fault_other = other_index;
            fault_value = value;
            fault_seen  = 0;
            fault_watch = 1'b1;
            bist_once(status, fail_bits, signature);
            fault_watch = 1'b0;
            $display("bist_fault: %s, STATUS 0x%08h, BIST_FAIL 0x%08h, BIST_SIG 0x%08h, stuck in %0d cycles",
                     fault, status, fail_bits, signature, fault_seen);

            expect_true(fault_seen > 0, $sformatf("%s never seen at the macro, fault not planted", fault));
            want = model.reg_read(A_STATUS);
            want[ST_PASS] = 1'b0;
            expect_equal(status, want, $sformatf("STATUS after BIST with %s", fault));
            expect_equal(fail_bits, 32'd1 << FAULT_BANK, $sformatf("BIST_FAIL with %s", fault));
            expect_equal(signature, model.reg_read(A_BIST_SIG), $sformatf("BIST_SIG with %s", fault));
        end
    endtask

    task automatic run_bist_fault;
        reg [31:0] status;
        reg [31:0] fail_bits;
        reg [31:0] signature;
        begin
            initial_reset();
            wait_sweep();

            // stuck at 0, read as a fail of the r1 reads
            force `FAULT_DOUT[37] = 1'b0;
            #1;
            expect_equal(`FAULT_DOUT[37], 1'b0, "forced A_DOUT[37]");
            bist_stuck(37, 36, 1'b0);
            release `FAULT_DOUT[37];

            // fault-free again, with the fail bits cleared by the start
            fault_bit   = 37;
            fault_other = 36;
            fault_value = 1'b0;
            fault_seen  = 0;
            fault_watch = 1'b1;
            bist_once(status, fail_bits, signature);
            fault_watch = 1'b0;
            $display("bist_fault: fault released, STATUS 0x%08h, BIST_FAIL 0x%08h, BIST_SIG 0x%08h",
                     status, fail_bits, signature);
            expect_equal(fault_seen, 0, "A_DOUT[37] differs from A_DOUT[36] after release");
            expect_equal(status, model.reg_read(A_STATUS), "STATUS after BIST with the fault released");
            expect_equal(fail_bits, 32'd0, "BIST_FAIL after BIST with the fault released");
            expect_equal(signature, model.reg_read(A_BIST_SIG), "BIST_SIG with the fault released");

            // stuck at 1, read as a fail of the r0 reads
            force `FAULT_DOUT[2] = 1'b1;
            #1;
            expect_equal(`FAULT_DOUT[2], 1'b1, "forced A_DOUT[2]");
            bist_stuck(2, 3, 1'b1);
            release `FAULT_DOUT[2];

            // the array itself was never corrupted
            core_cycles(4);
            bin_check(1, 1, "in the fault's bank after release");
            bin_check(61, 45, "in the fault's bank after release");
            bin_check(0, 0, "in bank 0 after release");
        end
    endtask
`endif

    // ------------------------------------------------------------------------
    // overflow: back-to-back hits on one bin and the sum overflow rule
    // ------------------------------------------------------------------------
    task automatic run_overflow;
        reg [63:0] word;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            wait_sweep();

            // every symbol in bin (0,0) with e = (-1024, -1017)
            const_i = -512;
            const_q = -512;
            start_stream(SRC_CONST, GAP_FULL);
            core_cycles(400);
            stop_stream();
            bin_check(0, 0, "after back-to-back hits");
            expect_true((model.bin_exact(0, $realtime) & 64'hFFFFF) > 80, "back-to-back hits on bin (0,0)");

            start_stream(SRC_CONST, GAP_FULL);
            core_cycles(7740);
            bin_check(0, 0, "near the sum overflow, under traffic");
            core_cycles(600);
            stop_stream();
            word = model.bin_exact(0, $realtime);
            expect_equal(word[19:0], 20'd2048, "model count held at the sum overflow");
            expect_equal(word[41:20], 22'h200000, "model I sum held at -2^21");
            bin_check(0, 0, "after the I sum overflow");

            // Q sum overflow in bin (39,0) with e = (-518, -1024)
            const_i = 128;
            const_q = -512;
            start_stream(SRC_CONST, GAP_FULL);
            core_cycles(8300);
            stop_stream();
            word = model.bin_exact(39 * 64, $realtime);
            expect_equal(word[19:0], 20'd2048, "model count held at the Q sum overflow");
            expect_equal(word[63:42], 22'h200000, "model Q sum held at -2^21");
            bin_check(39, 0, "after the Q sum overflow");
            bin_check(0, 0, "unchanged by other hits");
            bin_check(32, 32, "first symbols of each stream");
            reg_check(A_SYMBOLS);

            run_overflow_every_bank();
        end
    endtask

    // One bin in every bank, and a second one in bank 8. The samples follow
    // from the slicer arithmetic at phase zero with B = 1, where z is about
    // four times the sample. A two-sum program (tests 2'b11) brings both sums
    // to within one hit of their limits, then sends a hit that overflows the
    // I sum alone, one that overflows the Q sum alone and one that overflows
    // both. A one-sum program repeats one hit until that sum alone overflows.
    // Where i[1:0] and q[1:0] put the two errors in magnitude ranges that do
    // not overlap, the sums cannot be brought level, so that bin tests one.
    // A sum tested alone grows toward the positive limit wherever the bank
    // allows it, because only then does every input of the same-sign test
    // decide the outcome.
    task automatic load_overflow_plan;
        begin
            plan_programs = 0;
            plan_segments = 0;
            plan_left     = 0;
            plan_flush    = 0;
            plan_turn     = 0;

            // bank 0
            plan_program( 0, 32, 2'b11);
            plan_segment(1676, -512,   -1);
            plan_segment( 137, -510,   -1);
            plan_segment( 239, -510,    0);
            plan_segment(   1, -512,   14);
            plan_segment(   1, -497,   -1);
            plan_segment(   1, -512,   -1);

            // bank 1
            plan_program( 8, 61, 2'b10);
            plan_segment(2345, -370,  479);

            // bank 2
            plan_program( 8, 62, 2'b10);
            plan_segment(2188, -370,  495);

            // bank 3
            plan_program( 0, 31, 2'b11);
            plan_segment(1676, -512,   -2);
            plan_segment( 137, -510,   -2);
            plan_segment( 239, -510,   -3);
            plan_segment(   1, -512,  -17);
            plan_segment(   1, -497,   -2);
            plan_segment(   1, -512,   -2);

            // bank 4
            plan_program(29,  4, 2'b01);
            plan_segment(2345,  -31, -433);

            // bank 5
            plan_program(61, 29, 2'b11);
            plan_segment(1730,  480,  -31);
            plan_segment( 586,  479,  -31);
            plan_segment(  29,  479,  -32);
            plan_segment(   1,  480,  -46);
            plan_segment(   1,  465,  -31);
            plan_segment(   1,  480,  -31);

            // bank 6
            plan_program( 1, 30, 2'b11);
            plan_segment(1814, -496,  -18);
            plan_segment( 172, -494,  -18);
            plan_segment( 203, -494,  -19);
            plan_segment(   1, -496,  -33);
            plan_segment(   1, -481,  -18);
            plan_segment(   1, -496,  -18);

            // bank 7
            plan_program( 1, 63, 2'b10);
            plan_segment(2052, -482,  511);

            // bank 8
            plan_program(30,  4, 2'b01);
            plan_segment(2188,  -15, -433);

            // bank 8
            plan_program(10, 60, 2'b10);
            plan_segment(2525, -338,  463);

            // bank 9
            plan_program(30,  1, 2'b11);
            plan_segment(1814,  -15, -496);
            plan_segment( 172,  -15, -494);
            plan_segment( 203,  -16, -494);
            plan_segment(   1,  -15, -481);
            plan_segment(   1,  -30, -496);
            plan_segment(   1,  -15, -496);

            // bank 10
            plan_program(30, 62, 2'b11);
            plan_segment(1814,  -18,  496);
            plan_segment( 172,  -18,  494);
            plan_segment( 203,  -19,  494);
            plan_segment(   1,  -18,  481);
            plan_segment(   1,  -33,  496);
            plan_segment(   1,  -18,  496);

            // bank 11
            plan_program(30,  3, 2'b01);
            plan_segment(2188,  -15, -449);

            // bank 12
            plan_program(31,  0, 2'b11);
            plan_segment(1676,    1, -512);
            plan_segment( 137,    1, -510);
            plan_segment( 239,    0, -510);
            plan_segment(   1,    1, -497);
            plan_segment(   1,  -14, -512);
            plan_segment(   1,    1, -512);

            // bank 13
            plan_program(31,  5, 2'b01);
            plan_segment(2052,    1, -417);

            // bank 14
            plan_program(11, 62, 2'b10);
            plan_segment(2188, -322,  495);

            // bank 15
            plan_program(31, 31, 2'b11);
            plan_segment(1823,   -1,   -1);
            plan_segment( 233,   -2,   -2);
            plan_segment(   1,   -1,  -16);
            plan_segment(   1,  -16,   -1);
            plan_segment(   1,   -1,   -1);
        end
    endtask

    // the bin word field by field; exact with no symbol in flight
    task automatic bin_check_exact(input integer i, input integer q);
        reg [31:0] low;
        reg [31:0] high;
        reg [63:0] want;
        realtime   t0;
        realtime   t1;
        realtime   t2;
        realtime   t3;
        begin
            reg_access(1'b0, bin_address(i, q, 0), 32'd0, low, t0, t1);
            reg_access(1'b0, bin_address(i, q, 1), 32'd0, high, t2, t3);
            want = model.bin_exact(i * 64 + q, $realtime);
            expect_equal(model.hits_between(i * 64 + q, t0, $realtime), 0,
                         $sformatf("hits on bin (%0d,%0d) while it was read", i, q));
            expect_equal(low[19:0], want[19:0], $sformatf("bin (%0d,%0d) count", i, q));
            expect_equal({high[9:0], low[31:20]}, want[41:20], $sformatf("bin (%0d,%0d) I sum", i, q));
            expect_equal(high[31:10], want[63:42], $sformatf("bin (%0d,%0d) Q sum", i, q));
        end
    endtask

    // held hits of one bin since a time, by the sum that alone overflowed
    task automatic held_hits(input integer bin, input realtime from_time,
                             output integer i_only, output integer q_only);
        reg [63:0] word;
        integer    h;
        integer    e_r;
        integer    e_i;
        begin
            word   = model.bin_exact(bin, from_time);
            i_only = 0;
            q_only = 0;
            for (h = 0; h < model.hit_total; h = h + 1) begin
                if (model.hit_bin[h] == bin && model.hit_time[h] >= from_time) begin
                    e_r = model.hit_e_r[h];
                    e_i = model.hit_e_i[h];
                    if (model.add_hit(word, e_r, e_i) != word)
                        word = model.add_hit(word, e_r, e_i);
                    else if (model.add_hit(word, 0, e_i) != word)
                        i_only = i_only + 1;
                    else if (model.add_hit(word, e_r, 0) != word)
                        q_only = q_only + 1;
                end
            end
        end
    endtask

    task automatic run_overflow_every_bank;
        realtime started;
        integer  first_cycle;
        integer  p;
        integer  i_only;
        integer  q_only;
        begin
            load_overflow_plan();

            // the programs start on a pair boundary
            if (taken % 2 == 1) begin
                start_stream(SRC_CONST, GAP_FULL);
                while (taken % 2 == 1)
                    @(negedge clk_core);
                stop_stream();
            end

            started     = $realtime;
            first_cycle = core_cycle;
            start_stream(SRC_PLAN, GAP_FULL);
            while (plan_left > 0 || plan_flush < 3 || taken % 2 == 1)
                @(negedge clk_core);
            stop_stream();
            $display("overflow: %0d programs, %0d hits, %0d core cycles of traffic",
                     plan_programs, model.hits_between(-1, started, $realtime), core_cycle - first_cycle);

            for (p = 0; p < plan_programs; p = p + 1) begin
                bin_check_exact(plan_bin_i[p], plan_bin_q[p]);
                held_hits(plan_bin_i[p] * 64 + plan_bin_q[p], started, i_only, q_only);
                if (plan_tests[p][0])
                    expect_true(i_only > 0, $sformatf("no hit on bin (%0d,%0d) overflowed the I sum alone",
                                                      plan_bin_i[p], plan_bin_q[p]));
                if (plan_tests[p][1])
                    expect_true(q_only > 0, $sformatf("no hit on bin (%0d,%0d) overflowed the Q sum alone",
                                                      plan_bin_i[p], plan_bin_q[p]));
            end
            $display("overflow: %0d core cycles with the readout", core_cycle - first_cycle);
        end
    endtask

    // ------------------------------------------------------------------------
    // phase: both sample phases and single gaps, tap NTAPS-1 included
    // ------------------------------------------------------------------------
    task automatic run_phase;
        integer p;
        integer spacing;
        begin
            initial_reset();
            configure(ctrl_word(1, 1, 1, 2), gains_word(4, 2, 1));
            wait_sweep();

            for (p = 0; p < 4; p = p + 1) begin
                for (spacing = GAP_FULL; spacing <= GAP_SINGLE; spacing = spacing + 1) begin
                    align = p;
                    start_stream(SRC_RANDOM, spacing);
                    core_cycles(900);
                    stop_stream();
                    // keep pairs whole, so the next alignment holds for the second sample
                    if (taken % 2 == 1) begin
                        start_stream(SRC_RANDOM, GAP_FULL);
                        while (taken % 2 == 1)
                            @(negedge clk_core);
                        stop_stream();
                    end
                    reg_check(A_TAP + 2 * (NTAPS - 1));
                    reg_check(A_TAP + 2 * (NTAPS - 1) + 1);
                end
            end
            start_stream(SRC_RANDOM, GAP_RANDOM);
            core_cycles(2000);
            stop_stream();
            for (p = 0; p < 4; p = p + 1) begin
                $display("phase: second samples in slot cycle %0d: %0d, followed at full rate: %0d",
                         p, pair_phase[p], pair_phase_lagged[p]);
                expect_true(pair_phase_lagged[p] > 20, $sformatf("slot phase %0d not covered", p));
            end
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // tap_update: CMA radius edge, TAP_GAIN 0 fraction bits, both tap limits
    // ------------------------------------------------------------------------
    localparam integer TAP_MAX = 8388607;
    localparam integer TAP_MIN = -8388608;

    // writes with no samples flowing, as every loop state write of the bench
    task automatic reset_taps;
        integer k;
        begin
            for (k = 0; k < 2 * NTAPS; k = k + 1)
                reg_write(A_TAP + k, (k == NTAPS) ? 32'h0004_0000 : 32'd0);
        end
    endtask

    // fills the delay line with one sample while the taps hold
    task automatic fill_line(input integer sample_i, input integer sample_q);
        begin
            reg_write(A_CTRL, ctrl_word(3, 0, 1, 1));
            const_i = sample_i;
            const_q = sample_q;
            start_stream(SRC_CONST, GAP_FULL);
            core_cycles(64);
            stop_on_pair();
        end
    endtask

    // A few CMA symbols from the reset taps on a constant sample, which
    // makes y exactly 4x, with R2 set to abs(y)^2 + offset
    task automatic cma_edge(input integer sample_i, input integer sample_q, input integer offset,
                            output integer center);
        integer radius;
        begin
            fill_line(sample_i, sample_q);
            reset_taps();
            radius = 16 * (sample_i * sample_i + sample_q * sample_q);
            reg_write(A_CMA_R2, radius + offset);
            reg_write(A_CTRL, ctrl_word(1, 0, 1, 1));
            start_stream(SRC_CONST, GAP_FULL);
            core_cycles(24);
            stop_on_pair();
            loop_state_check();
            center = model.tap_r[NTAPS / 2];
        end
    endtask

    task automatic run_tap_update;
        integer at_radius;
        integer below;
        integer fraction;
        integer limit;
        integer k;
        begin
            initial_reset();
            configure(ctrl_word(3, 0, 1, 1), gains_word(2, 0, 0));
            wait_sweep();

            // abs(y)^2 equal to R2 is outside, one below is inside
            cma_edge(100, 3, 0, at_radius);
            cma_edge(100, 3, 1, below);
            expect_true(at_radius != below, "R2 = abs(y)^2 and abs(y)^2 + 1 gave the same update for y = (400, 12)");
            cma_edge(-3, 100, 0, at_radius);
            cma_edge(-3, 100, 1, below);
            expect_true(at_radius != below, "R2 = abs(y)^2 and abs(y)^2 + 1 gave the same update for y = (-12, 400)");

            // steps of one fraction LSB, read back after a thousand symbols
            reset_taps();
            reg_write(A_CMA_R2, 32'h0020_0000);
            configure(ctrl_word(1, 0, 1, 1), gains_word(0, 0, 0));
            start_stream(SRC_RANDOM, GAP_FULL);
            core_cycles(4000);
            stop_on_pair();
            loop_state_check();
            fraction = 0;
            for (k = 0; k < NTAPS; k = k + 1)
                fraction = fraction | (model.tap_r[k] & 15) | (model.tap_i[k] & 15);
            expect_true(fraction != 0, "no fraction bit set by the TAP_GAIN 0 steps");

            // With R2 above every abs(y)^2, CMA grows every part of each tap
            // toward the limit it starts next to, for this sample.
            reg_write(A_GAINS, gains_word(7, 0, 0));
            fill_line(100, -200);
            reg_write(A_CMA_R2, 32'h00FF_FFFF);
            for (limit = 0; limit < 2; limit = limit + 1) begin
                reg_write(A_CTRL, ctrl_word(3, 0, 1, 1));
                for (k = 0; k < 2 * NTAPS; k = k + 1)
                    reg_write(A_TAP + k, limit ? 32'hFFF8_0100 : 32'h0007_FF00);
                reg_write(A_CTRL, ctrl_word(1, 0, 1, 1));
                start_stream(SRC_CONST, GAP_FULL);
                core_cycles(40);
                stop_on_pair();
                loop_state_check();
                for (k = 0; k < NTAPS; k = k + 1) begin
                    expect_equal(model.tap_r[k], limit ? TAP_MIN : TAP_MAX, $sformatf("model TAP_R[%0d] at its limit", k));
                    expect_equal(model.tap_i[k], limit ? TAP_MIN : TAP_MAX, $sformatf("model TAP_I[%0d] at its limit", k));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // registers: map, reset values, masks, loop registers, largest gains
    // ------------------------------------------------------------------------
    task automatic run_registers;
        reg [31:0] data;
        integer    k;
        integer    a;
        reg [15:0] unlisted [0:7];
        begin
            initial_reset();
            reg_read(A_STATUS, data);
            expect_equal(data[ST_SWEEP], 1'b1, "STATUS.SWEEP_BUSY right after reset");
            expect_equal(model.reg_read(A_ID), {16'h51AE, 8'(NTAPS), 8'h01}, "model ID");
            for (a = 0; a <= 12; a = a + 1)
                if (a != A_STATUS)
                    reg_check(a);
            for (k = 0; k < 2 * NTAPS; k = k + 1)
                reg_check(A_TAP + k);

            // masks of every writable register
            for (a = 1; a <= 7; a = a + 1) begin
                if (a != A_STATUS) begin
                    reg_write(a, 32'hFFFF_FFFF);
                    reg_check(a);
                    reg_write(a, 32'h0000_0000);
                    reg_check(a);
                end
            end
            reg_write(A_ID, 32'h0);
            reg_write(A_SYMBOLS, 32'h1234);
            reg_write(A_BIST_FAIL, 32'hFFFF);
            reg_write(A_BIST_SIG, 32'hFFFF);
            for (a = 0; a <= 12; a = a + 1)
                if (a != A_STATUS)
                    reg_check(a);

            // unlisted addresses read zero and ignore writes
            unlisted[0] = 16'h000D;
            unlisted[1] = 16'h00FF;
            unlisted[2] = A_TAP + 2 * NTAPS;
            unlisted[3] = 16'h1FFF;
            unlisted[4] = 16'h4000;
            unlisted[5] = 16'hFFFF;
            unlisted[6] = 16'h0010;
            unlisted[7] = 16'h1000;
            for (k = 0; k < 8; k = k + 1) begin
                reg_write(unlisted[k], 32'hFFFF_FFFF);
                reg_check(unlisted[k]);
            end

            // taps with sign extension
            for (k = 0; k < 2 * NTAPS; k = k + 1)
                reg_write(A_TAP + k, draw());
            for (k = 0; k < 2 * NTAPS; k = k + 1)
                reg_check(A_TAP + k);
            reg_write(A_FREQ, 32'h00_80_0001);
            reg_check(A_FREQ);
            reg_write(A_PHASE, 32'hAB_C0_FFEE);
            reg_check(A_PHASE);
            wait_sweep();

            // largest gains from the edges of the tap and frequency ranges
            reg_write(A_LOCK, 32'h0000_0810);
            configure(ctrl_word(2, 1, 1, 3), gains_word(7, 7, 7));
            reg_write(A_FREQ, 32'h7F_FF00);
            for (k = 0; k < NTAPS; k = k + 1) begin
                reg_write(A_TAP + 2 * k, (k % 2) ? 32'h0007_FF00 : 32'hFFF8_0100);
                reg_write(A_TAP + 2 * k + 1, (k % 3) ? 32'h0007_FFF0 : 32'hFFF8_0010);
            end
            start_stream(SRC_RANDOM, GAP_SINGLE);
            core_cycles(1500);
            stop_stream();
            loop_state_check();
            reg_write(A_FREQ, 32'h80_0040);
            configure(ctrl_word(0, 1, 1, 6), gains_word(7, 7, 7));
            start_stream(SRC_RANDOM, GAP_FULL);
            core_cycles(1500);
            stop_stream();
            loop_state_check();
            for (a = 1; a <= 4; a = a + 1)
                reg_check(a);
        end
    endtask

    // ------------------------------------------------------------------------
    // reset_core: core reset alone, in traffic and across one transfer
    // ------------------------------------------------------------------------
    task automatic run_reset_core;
        reg [31:0] data;
        reg [31:0] value;
        realtime   t_req;
        realtime   t_ack;
        bit        acked;
        integer    k;
        integer    transfer;
        realtime   released;
        reg [31:0] low;
        begin
            initial_reset();
            configure(ctrl_word(1, 1, 1, 2), gains_word(3, 2, 1));
            wait_sweep();

            // in traffic, with a bin read waiting across the reset
            start_stream(SRC_RANDOM, GAP_FULL);
            core_cycles(700 + draw_below(200));
            reg_access_start(1'b0, bin_address(32, 32, 0), 32'd0, t_req);
            core_reset(RESET_NS);
            reg_access_wait(low, t_ack, acked);
            released = core_release_time;
            expect_true(acked, "bin read across a core reset acknowledged");
            expect_true(t_ack - released > 1016 * core_period, "bin read answered before the init sweep ended");
            checks = checks + 1;
            if (!model.bin_match(32 * 64 + 32, t_req, t_ack, {32'd0, low}, {32'd0, {32{1'b1}}}))
                fail($sformatf("bin (32,32) read across a core reset: 0x%08h", low));
            reg_check(A_CTRL);
            reg_check(A_GAINS);
            core_cycles(400);
            stop_stream();
            loop_state_check();
            check_after_core_reset();

            // reset between two edges with a locked symbol out, then a sample
            // in the first core cycle after release and a request in the
            // first clk_reg cycle after it
            reg_write(A_LOCK, 32'h0000_0000);
            start_stream(SRC_RANDOM, GAP_SINGLE);
            core_cycles(300);
            core_reset_on_symbol(RESET_NS);
            wait_core_release();
            reg_read(A_STATUS, data);
            expect_equal(data[ST_SWEEP], 1'b1, "STATUS.SWEEP_BUSY in the init sweep");
            core_cycles(300);
            stop_stream();
            expect_true(model.sample_total > 0, "no samples after the release");
            loop_state_check();

            // measure one transfer, then put the reset in each of its core cycles
            reg_access(1'b1, A_LOCK, 32'h0000_1010, data, t_req, t_ack);
            model.reg_write(A_LOCK, 32'h0000_1010);
            transfer = $rtoi((t_ack - t_req) / core_period) + 3;
            $display("reset_core: one write takes %0d core cycles", transfer);
            for (k = 0; k <= transfer; k = k + 1) begin
                value = 32'h0000_3000 + k;
                fork
                    begin
                        reg_access_start(1'b1, A_LOCK, value, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        core_reset(RESET_NS);
                    end
                join
                expect_true(acked, $sformatf("write %0d across a core reset acknowledged", k));
                wait_core_release();
                reg_read(A_LOCK, data);
                if (t_ack < core_assert_time)
                    expect_equal(data, 32'h0000_2040, $sformatf("LOCK when the ack came before reset %0d", k));
                else if (t_ack > core_release_time + 3 * core_period)
                    expect_equal(data, value, $sformatf("LOCK when the write came after reset %0d", k));
                else
                    expect_true(data == value || data == 32'h0000_2040,
                                $sformatf("LOCK 0x%0h after reset %0d", data, k));
                model.reg_write(A_LOCK, data);

                // a read in flight across the reset
                reg_write(A_CTRL, ctrl_word(2, 0, 1, 4));
                fork
                    begin
                        reg_access_start(1'b0, A_CTRL, 32'd0, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        core_reset(RESET_NS);
                    end
                join
                wait_core_release();
                expect_true(acked, $sformatf("read %0d across a core reset acknowledged", k));
                if (t_ack < core_assert_time)
                    expect_equal(data, ctrl_word(2, 0, 1, 4), $sformatf("CTRL read before reset %0d", k));
                else if (t_ack > core_release_time + 3 * core_period)
                    expect_equal(data, 32'h1C, $sformatf("CTRL read after reset %0d", k));
                else
                    expect_true(data == 32'h1C || data == ctrl_word(2, 0, 1, 4),
                                $sformatf("CTRL 0x%0h read across reset %0d", data, k));
            end
            wait_sweep();
            reg_check(A_CTRL);
            start_stream(SRC_RANDOM, GAP_RANDOM);
            core_cycles(400);
            stop_stream();
            loop_state_check();
        end
    endtask

    // configuration at reset values after a core reset
    task automatic check_after_core_reset;
        integer a;
        begin
            for (a = 1; a <= 4; a = a + 1)
                reg_check(a);
        end
    endtask

    // ------------------------------------------------------------------------
    // reset_reg: register reset alone, in traffic and across one transfer
    // ------------------------------------------------------------------------
    task automatic run_reset_reg;
        reg [31:0] data;
        reg [31:0] previous;
        reg [31:0] value;
        realtime   t_req;
        realtime   t_ack;
        bit        acked;
        integer    k;
        integer    transfer;
        begin
            initial_reset();
            configure(ctrl_word(1, 1, 1, 3), gains_word(3, 1, 1));
            reg_write(A_CMA_R2, 32'h0018_0000);
            wait_sweep();

            // in traffic, with reads in flight
            start_stream(SRC_RANDOM, GAP_RANDOM);
            for (k = 0; k < 3; k = k + 1) begin
                core_cycles(200 + draw_below(300));
                fork
                    begin
                        reg_access_start(1'b0, A_SYMBOLS, 32'd0, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        core_cycles(draw_below(12));
                        reg_reset(RESET_NS);
                    end
                join
                // the first clk_reg cycle after the synchronized release
                wait_reg_release();
                reg_access(1'b0, A_SYMBOLS, 32'd0, data, t_req, t_ack);
                expect_true(data >= req_symbols && data <= ack_symbols,
                            $sformatf("SYMBOLS %0d after a register reset, model %0d to %0d",
                                      data, req_symbols, ack_symbols));
                reg_check(A_CTRL);
                reg_check(A_GAINS);
                reg_check(A_CMA_R2);
            end
            stop_stream();
            loop_state_check();

            // measure one transfer, then put the reset in each of its core cycles
            reg_access(1'b1, A_LOCK, 32'h0000_1010, data, t_req, t_ack);
            model.reg_write(A_LOCK, 32'h0000_1010);
            transfer = $rtoi((t_ack - t_req) / core_period) + 3;
            $display("reset_reg: one write takes %0d core cycles", transfer);
            for (k = 0; k <= transfer; k = k + 1) begin
                value  = 32'h0000_3000 + k;
                previous = model.reg_read(A_LOCK);
                acked  = 1'b0;
                fork
                    begin
                        reg_access_start(1'b1, A_LOCK, value, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        reg_reset(RESET_NS);
                    end
                join
                wait_reg_release();
                reg_access(1'b0, A_LOCK, 32'd0, data, t_req, t_ack);
                if (acked)
                    expect_equal(data, value, $sformatf("LOCK after a write acknowledged before reset %0d", k));
                else
                    expect_true(data == value || data == previous,
                                $sformatf("LOCK 0x%0h after a write cut by reset %0d", data, k));
                core_cycles(40);
                reg_access(1'b0, A_LOCK, 32'd0, value, t_req, t_ack);
                expect_equal(value, data, $sformatf("LOCK changed late after reset %0d", k));
                model.reg_write(A_LOCK, data);
            end
            reg_check(A_CTRL);
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // reset_both: both resets together at the minimum length
    // ------------------------------------------------------------------------
    task automatic run_reset_both;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    k;
        begin
            // from the power-up state, with samples presented during the reset
            start_stream(SRC_RANDOM, GAP_SINGLE);
            power_up_reset(RESET_NS);
            wait_reg_release();
            reg_access(1'b0, A_ID, 32'd0, data, t_req, t_ack);
            expect_equal(data, model.reg_read(A_ID), "ID in the first cycle after release");
            core_cycles(200);
            stop_stream();
            loop_state_check();
            configure(ctrl_word(1, 1, 1, 2), gains_word(3, 2, 2));
            wait_sweep();
            start_stream(SRC_RANDOM, GAP_FULL);
            core_cycles(300);
            stop_stream();
            loop_state_check();
            bin_check(32, 32, "after the power-up reset");

            for (k = 0; k < 3; k = k + 1) begin
                start_stream(SRC_RANDOM, GAP_RANDOM);
                core_cycles(300 + draw_below(300));
                fork
                    begin
                        reg_access_start(1'b1, A_GAINS, 32'h777, t_req);
                        reg_access_wait(data, t_ack, acked_dummy);
                    end
                    begin
                        core_cycles(draw_below(16));
                        both_reset(RESET_NS);
                    end
                join
                wait_reg_release();
                reg_access(1'b0, A_GAINS, 32'd0, data, t_req, t_ack);
                expect_equal(data, 32'h2, "GAINS at reset value after both resets");
                wait_sweep();
                stop_stream();
                loop_state_check();
                bin_check(32, 32, "after both resets");
                configure(ctrl_word(1, 1, 1, 2), gains_word(3, 2, 2));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky: LOCK_LOST and HIST_SAT set, held and cleared bit by bit
    // ------------------------------------------------------------------------
    task automatic run_sticky;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        integer    update;
        integer    start;
        integer    k;
        begin
            sticky_setup();
            status_expect(1'b0, 1'b0, "after reset");
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);
            status_expect(1'b0, 1'b0, "with the lock reached");
            expect_true(model.lock_flag, "lock reached on good symbols");

            // one bad symbol keeps the flag, two drop it
            bad_pairs_soon(0, 1, update);
            status_expect(1'b0, 1'b0, "after a bad symbol that kept the lock");

            // After a bad last symbol the counter's next value stays below
            // LOCK_OFF through the gap, so only the update cycle may decide
            // a fall.
            script_bad_i = 0;
            script_bad_q = 0;
            start = core_cycle + 28;
            start = start + (4 - start % 4) % 4;
            schedule_bad(start, 1);
            while (second_cycle != script_to + 12)
                @(negedge clk_core);
            stream_stop = released_samples;
            core_cycles(60);
            stop_stream();
            stream_stop = -1;
            expect_equal({model.lock_flag, 8'(model.lock_count)}, {1'b1, 8'd253},
                         "model's lock flag and counter after a bad last symbol");
            status_expect(1'b0, 1'b0, "with a bad symbol last before a gap");
            start_script(GOOD_LEVEL);
            core_cycles(40);
            bad_pairs_soon(0, 2, update);
            expect_equal(edge_of(model.lost_set), update, "model's lock fall edge");
            for (k = 0; k < 3; k = k + 1) begin
                status_expect(1'b1, 1'b0, $sformatf("read %0d after a loss of lock", k));
                core_cycles(150);
            end
            reg_write(A_STATUS, 32'h0000_0000);
            status_expect(1'b1, 1'b0, "after a write of 0");
            reg_write(A_STATUS, 32'hFFFF_FF9F);
            status_expect(1'b1, 1'b0, "after a write of 1 to every other bit");
            stop_script();

            // no hit dropped at the limit, then one
            saturate_bins(1'b0);
            status_expect(1'b1, 1'b0, "with bin (0,0) at its limit");
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);
            status_expect(1'b1, 1'b0, "after traffic on other bins");
            bad_pairs_soon(SAT_LEVEL, 1, update);
            expect_equal(edge_of(model.last_drop()), update + 3, "model's HIST_SAT edge");
            status_expect(1'b1, 1'b1, "after a dropped hit");
            reg_write(A_STATUS, 32'h0000_0000);
            status_expect(1'b1, 1'b1, "after a write of 0 with both set");
            reg_access(1'b0, A_STATUS, 32'hFFFF_FFFF, data, t_req, t_ack);
            expect_equal(data[ST_SAT:ST_LOST], 2'b11, "LOCK_LOST, HIST_SAT read with all ones on reg_wdata");
            status_expect(1'b1, 1'b1, "after a read with all ones on reg_wdata");

            // each clear takes only its own bit
            reg_write(A_STATUS, 32'h0000_0020);
            status_expect(1'b0, 1'b1, "after clearing LOCK_LOST");
            reg_write(A_STATUS, 32'h0000_0040);
            status_expect(1'b0, 1'b0, "after clearing HIST_SAT");
            bad_pairs_soon(SAT_LEVEL, 1, update);
            expect_equal(edge_of(model.last_drop()), update + 3, "model's HIST_SAT edge");
            status_expect(1'b0, 1'b1, "after one dropped hit that kept the lock");
            bad_pairs_soon(0, 2, update);
            status_expect(1'b1, 1'b1, "after a second loss of lock");
            reg_write(A_STATUS, 32'h0000_0040);
            status_expect(1'b1, 1'b0, "after clearing HIST_SAT alone");
            bad_pairs_soon(SAT_LEVEL, 1, update);
            status_expect(1'b1, 1'b1, "after another dropped hit");
            reg_write(A_STATUS, 32'hFFFF_FFFF);
            status_expect(1'b0, 1'b0, "after a write of all ones");
            stop_script();
            bin_check_exact(0, 0);
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky_race: a STATUS clear in the core cycle of the set, set wins
    // ------------------------------------------------------------------------
    task automatic run_sticky_race;
        integer offset;
        integer met_lock;
        integer met_drop;
        bit     met;
        begin
            sticky_setup();
            saturate_bins(1'b0);
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);
            check_access_timing();

            met_lock = 0;
            met_drop = 0;
            for (offset = -2; offset <= 2; offset = offset + 1) begin
                race_trial(RACE_LOCK, offset, met);
                met_lock = met_lock + met;
                race_trial(RACE_DROP, offset, met);
                met_drop = met_drop + met;
            end
            stop_script();
            $display("sticky_race: clear and set on one edge %0d times for LOCK_LOST, %0d times for HIST_SAT",
                     met_lock, met_drop);
            expect_true(met_lock > 0, "no LOCK_LOST clear met its set");
            expect_true(met_drop > 0, "no HIST_SAT clear met its set");
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // lock_bounce: the lock lost and regained between two reads
    // ------------------------------------------------------------------------
    task automatic run_lock_bounce;
        reg [31:0] first;
        reg [31:0] second;
        realtime   t_req;
        realtime   t_ack;
        realtime   first_ack;
        integer    update;
        begin
            sticky_setup();
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);

            reg_access(1'b0, A_STATUS, 32'd0, first, t_req, first_ack);
            bad_pairs_soon(0, 1, update);
            reg_access(1'b0, A_STATUS, 32'd0, second, t_req, t_ack);
            expect_equal({first[ST_LOST], first[ST_LOCKED]}, 2'b01, "LOCK_LOST, LOCKED before one bad symbol");
            expect_equal({second[ST_LOST], second[ST_LOCKED]}, 2'b01, "LOCK_LOST, LOCKED after one bad symbol");

            reg_access(1'b0, A_STATUS, 32'd0, first, t_req, first_ack);
            bad_pairs_soon(0, 2, update);
            reg_access(1'b0, A_STATUS, 32'd0, second, t_req, t_ack);
            $display("lock_bounce: STATUS 0x%08h, then 0x%08h, lock fell at core edge %0d", first, second, update);
            expect_equal(first[ST_LOCKED], 1'b1, "LOCKED at the first read");
            expect_equal(first[ST_LOST], 1'b0, "LOCK_LOST at the first read");
            expect_equal(second[ST_LOCKED], 1'b1, "LOCKED at the second read");
            expect_equal(second[ST_LOST], 1'b1, "LOCK_LOST at the second read");
            expect_true(model.lost_set > first_ack && model.lost_set < t_req,
                        "model's lock fall between the two reads");
            expect_true(model.lock_flag, "model's lock flag regained before the second read");

            reg_write(A_STATUS, 32'h0000_0020);
            status_expect(1'b0, 1'b0, "after its clear");
            bad_pairs_soon(0, 2, update);
            status_expect(1'b1, 1'b0, "after a second bounce");
            stop_script();
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // hist_sat: HIST_SAT from the first dropped hit, at edge B + 3
    // ------------------------------------------------------------------------
    task automatic run_hist_sat;
        integer update;
        bit     met;
        begin
            sticky_setup();
            saturate_bins(1'b1);
            bin_check_exact(0, 0);
            bin_check_exact(63, 63);
            status_expect(1'b0, 1'b0, "with bins in banks 0 and 15 at their limits, before the first dropped hit");
            start_script(GOOD_LEVEL);
            core_cycles(LOCK_CYCLES);
            status_expect(1'b0, 1'b0, "after traffic on other bins");

            // a drop in each bank sets it
            bad_pairs_soon(SAT_HIGH, 1, update);
            expect_equal(edge_of(model.last_drop()), update + 3, "model's HIST_SAT edge for bank 15");
            status_expect(1'b0, 1'b1, "after a hit dropped in bank 15");
            reg_write(A_STATUS, 32'h0000_0040);
            status_expect(1'b0, 1'b0, "after its clear");
            bad_pairs_soon(SAT_LEVEL, 1, update);
            expect_equal(edge_of(model.last_drop()), update + 3, "model's HIST_SAT edge for bank 0");
            status_expect(1'b0, 1'b1, "after a hit dropped in bank 0");
            reg_write(A_STATUS, 32'h0000_0040);
            status_expect(1'b0, 1'b0, "after its second clear");

            // clears around the set edge
            check_access_timing();
            race_trial(RACE_DROP, 1, met);
            race_trial(RACE_DROP, 0, met);
            expect_true(met, "clear on the HIST_SAT edge");
            race_trial(RACE_DROP, -1, met);
            stop_script();
            bin_check_exact(0, 0);
            bin_check_exact(63, 63);
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky_reset_core: a core reset alone clears both
    // ------------------------------------------------------------------------
    task automatic run_sticky_reset_core;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        bit        acked;
        begin
            sticky_setup();
            set_both_sticky();
            expect_true(model.lock_flag, "lock held before the core reset");

            // read waiting across the reset
            reg_access_start(1'b0, A_STATUS, 32'd0, t_req);
            core_reset(RESET_NS);
            reg_access_wait(data, t_ack, acked);
            expect_true(acked, "STATUS read across a core reset acknowledged");
            expect_true(t_ack > core_release_time, "STATUS read answered before the core release");
            expect_equal(data, 32'h0000_0002, "STATUS read in the first cycles after a core reset");
            reg_access(1'b0, A_STATUS, 32'd0, data, t_req, t_ack);
            expect_equal(data[ST_SAT:ST_LOST], 2'b00, "LOCK_LOST, HIST_SAT in traffic after a core reset");
            core_cycles(600);
            stop_script();
            status_expect(1'b0, 1'b0, "after traffic that followed the core reset");
            wait_sweep();
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky_reset_reg: a register reset alone keeps both
    // ------------------------------------------------------------------------
    task automatic run_sticky_reset_reg;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        realtime   t_reset;
        realtime   t_release;
        bit        acked;
        integer    start;
        begin
            sticky_setup();
            set_both_sticky();

            // in traffic, with a read in flight
            fork
                begin
                    reg_access_start(1'b0, A_STATUS, 32'd0, t_req);
                    reg_access_wait(data, t_ack, acked);
                end
                begin
                    core_cycles(draw_below(12));
                    reg_reset(RESET_NS);
                end
            join
            wait_reg_release();
            status_expect(1'b1, 1'b1, "in the first clk_reg cycle after a register reset");

            // events during a register reset
            reg_write(A_STATUS, 32'h0000_0060);
            status_expect(1'b0, 1'b0, "after clearing both");
            start = core_cycle + 48;
            start = start + (4 - start % 4) % 4;
            script_bad_i = SAT_LEVEL;
            script_bad_q = SAT_LEVEL;
            schedule_bad(start, 2);
            while (core_cycle < start + 16 - 6)
                @(negedge clk_core);
            t_reset = $realtime;
            reg_reset(RESET_NS);
            t_release = $realtime;
            script_from = -100;
            script_to   = -100;
            expect_true(model.lost_set > t_reset && model.lost_set < t_release,
                        "model's lock fall inside the register reset");
            expect_true(model.last_drop() > t_reset && model.last_drop() < t_release,
                        "model's last dropped hit inside the register reset");
            wait_reg_release();
            status_expect(1'b1, 1'b1, "set during a register reset");
            stop_script();
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky_reset_both: both resets together clear both
    // ------------------------------------------------------------------------
    task automatic run_sticky_reset_both;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        begin
            // from the power-up state, samples presented during the reset
            start_stream(SRC_RANDOM, GAP_SINGLE);
            power_up_reset(RESET_NS);
            wait_reg_release();
            reg_access(1'b0, A_STATUS, 32'd0, data, t_req, t_ack);
            expect_equal(data[ST_SAT:ST_LOST], 2'b00, "LOCK_LOST, HIST_SAT in the first cycle after power-up");
            expect_equal(data[ST_SWEEP], 1'b1, "SWEEP_BUSY in the first cycle after power-up");
            stop_stream();

            sticky_setup();
            set_both_sticky();
            fork
                begin
                    reg_access_start(1'b0, A_STATUS, 32'd0, t_req);
                    reg_access_wait(data, t_ack, acked_dummy);
                end
                begin
                    core_cycles(draw_below(16));
                    both_reset(RESET_NS);
                end
            join
            wait_reg_release();
            reg_access(1'b0, A_STATUS, 32'd0, data, t_req, t_ack);
            expect_equal(data[ST_SAT:ST_LOST], 2'b00, "LOCK_LOST, HIST_SAT in the first cycle after both resets");
            expect_equal(data[ST_SWEEP], 1'b1, "SWEEP_BUSY in the first cycle after both resets");
            expect_equal(data[ST_LOCKED], 1'b0, "LOCKED in the first cycle after both resets");
            core_cycles(400);
            stop_script();
            status_expect(1'b0, 1'b0, "after traffic that followed both resets");
            wait_sweep();
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // sticky_reset_write: each reset in each core cycle of a STATUS clear
    // ------------------------------------------------------------------------
    task automatic run_sticky_reset_write;
        reg [31:0] data;
        reg [31:0] later;
        realtime   t_req;
        realtime   t_ack;
        realtime   r_req;
        realtime   r_ack;
        bit        acked;
        integer    k;
        integer    transfer;
        integer    update;
        integer    executed;
        integer    dropped;
        begin
            sticky_setup();
            set_both_sticky();
            reg_access(1'b1, A_STATUS, 32'd0, data, t_req, t_ack);
            transfer = $rtoi((t_ack - t_req) / core_period) + 3;
            $display("sticky_reset_write: one STATUS write takes %0d core cycles", transfer);

            // LOCK_LOST clear against a register reset
            executed = 0;
            dropped  = 0;
            for (k = 0; k <= transfer; k = k + 1) begin
                if (!model.lock_lost_value(1'b0))
                    bad_pairs_soon(0, 2, update);
                acked = 1'b0;
                fork
                    begin
                        reg_access_start(1'b1, A_STATUS, 32'h0000_0020, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        reg_reset(RESET_NS);
                    end
                join
                wait_reg_release();
                reg_access(1'b0, A_STATUS, 32'd0, data, r_req, r_ack);
                expect_equal(data[ST_SAT], 1'b1, $sformatf("HIST_SAT after a LOCK_LOST clear cut by register reset %0d", k));
                if (acked)
                    expect_equal(data[ST_LOST], 1'b0, $sformatf("LOCK_LOST after a clear acknowledged before register reset %0d", k));
                if (data[ST_LOST]) begin
                    dropped = dropped + 1;
                end else begin
                    executed = executed + 1;
                    model.status_write(32'h0000_0020, t_req, r_req);
                end
                core_cycles(40);
                reg_access(1'b0, A_STATUS, 32'd0, later, r_req, r_ack);
                expect_equal(later[ST_SAT:ST_LOST], data[ST_SAT:ST_LOST],
                             $sformatf("LOCK_LOST, HIST_SAT changed late after register reset %0d", k));
            end
            $display("sticky_reset_write: %0d clears executed, %0d dropped by the register reset", executed, dropped);
            expect_true(executed > 0 && dropped > 0, "register resets did not span the clear's transfer");
            status_expect(model.lock_lost_value(1'b0), 1'b1, "after the register resets");

            // clear of both against a core reset
            for (k = 0; k <= transfer; k = k + 1) begin
                fork
                    begin
                        reg_access_start(1'b1, A_STATUS, 32'h0000_0060, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        core_reset(RESET_NS);
                    end
                join
                expect_true(acked, $sformatf("STATUS clear across core reset %0d acknowledged", k));
                wait_core_release();
                reg_access(1'b0, A_STATUS, 32'd0, data, r_req, r_ack);
                expect_equal(data[ST_SAT:ST_LOST], 2'b00, $sformatf("LOCK_LOST, HIST_SAT after core reset %0d", k));
                expect_equal(data[ST_SWEEP], 1'b1, $sformatf("SWEEP_BUSY after core reset %0d", k));
            end

            // clear of both against both resets
            for (k = 0; k <= transfer; k = k + transfer / 2) begin
                fork
                    begin
                        reg_access_start(1'b1, A_STATUS, 32'h0000_0060, t_req);
                        reg_access_wait(data, t_ack, acked);
                    end
                    begin
                        @(negedge clk_reg);
                        #1;
                        core_cycles(k);
                        both_reset(RESET_NS);
                    end
                join
                wait_reg_release();
                reg_access(1'b0, A_STATUS, 32'd0, data, r_req, r_ack);
                expect_equal(data[ST_SAT:ST_LOST], 2'b00, $sformatf("LOCK_LOST, HIST_SAT after both resets %0d", k));
            end
            stop_script();
            wait_sweep();
            loop_state_check();
        end
    endtask

    // ------------------------------------------------------------------------
    // reset_ack, reset_ack_bist: a core reset at each spacing from a request
    // to its acknowledge
    // ------------------------------------------------------------------------
    localparam [31:0] ACK_CTRL  = 32'h0000_0052;
    localparam real   ACK_STEP  = 1.0;
    localparam real   BIST_STEP = 2.5;

    reg ack_watch;
    reg core_low_at_rise;

    always @(posedge clk_reg)
        core_low_at_rise <= !rst_core_n;

    // reg_ack launched at a clk_reg edge that found the core in reset
    always @(negedge clk_reg) begin : reset_ack_monitor
        if (ack_watch && judge_reg && core_low_at_rise === 1'b1) begin
            checks = checks + 1;
            if (reg_ack !== 1'b0)
                fail("reg_ack while rst_core_n is low");
        end
    end

    // Moves a reset edge off the core clock's edges, where the order of
    // events would decide the cycle in which it acts.
    function automatic real clear_of_core_edges(input real t);
        real phase;
        begin
            phase = t - 0.5;
            phase = phase - $floor(phase / (core_period / 2.0)) * (core_period / 2.0);
            if (phase < 0.05 || phase > core_period / 2.0 - 0.05)
                clear_of_core_edges = t + 0.1;
            else
                clear_of_core_edges = t;
        end
    endfunction

    // Lets the four phases of the last access end, so that the next request
    // meets an idle port and the acknowledge time of the sweep holds.
    task automatic port_idle;
        begin
            start_now = 1'b0;
            repeat (6) @(negedge clk_reg);
        end
    endtask

    // A write with rst_core_n asserted for RESET_NS from 'spacing' ns after
    // reg_req rises. Requests start 1 ns after a falling clk_reg edge, so the
    // spacings of 0.5 ns plus whole steps keep the reset off clk_reg edges.
    task automatic reset_trial(input [15:0] address, input [31:0] value, input real spacing,
                               output realtime t_req, output realtime t_rise, output bit acked);
        reg [31:0] data;
        realtime   t_ack;
        real       t;
        begin
            port_idle();
            fork
                begin
                    reg_access_start(1'b1, address, value, t_req);
                    reg_access_wait(data, t_ack, acked);
                end
                begin
                    @(negedge clk_reg);
                    #1;
                    t = clear_of_core_edges($realtime + spacing);
                    #(t - $realtime);
                    rst_core_n = 1'b0;
                    t = clear_of_core_edges($realtime + RESET_NS);
                    #(t - $realtime);
                    rst_core_n = 1'b1;
                end
            join
            t_rise = t_ack - REG_PERIOD / 2.0;
            expect_true(core_assert_time - t_req > spacing - 0.01 && core_assert_time - t_req < spacing + 0.11,
                        $sformatf("core reset %0.2f ns after the request, planned at %0.1f ns", core_assert_time - t_req, spacing));
            expect_true(acked, $sformatf("access with the core reset at %0.1f ns acknowledged", spacing));
            if (acked)
                expect_equal(data, 32'd0, $sformatf("read data of the write with the core reset at %0.1f ns", spacing));
            wait_core_release();
        end
    endtask

    task automatic run_reset_ack;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        realtime   t_rise;
        real       latency;
        real       spacing;
        integer    k;
        integer    acks_before;
        integer    early;
        integer    late;
        bit        acked;
        begin
            initial_reset();
            ack_watch = 1'b1;

            // acknowledge time with no reset
            port_idle();
            reg_access(1'b1, A_CTRL, ACK_CTRL, data, t_req, t_ack);
            model.reg_write(A_CTRL, ACK_CTRL);
            reg_check(A_CTRL);
            latency = t_ack - REG_PERIOD / 2.0 - t_req;
            $display("reset_ack: CTRL write acknowledged %0.1f ns after reg_req rises", latency);

            early = 0;
            late  = 0;
            for (k = 0; 0.5 + k * ACK_STEP < latency + 2.0 * REG_PERIOD; k = k + 1) begin
                spacing = 0.5 + k * ACK_STEP;
                acks_before = acks;
                reset_trial(A_CTRL, ACK_CTRL, spacing, t_req, t_rise, acked);
                repeat (4) @(negedge clk_reg);
                expect_equal(acks - acks_before, 1, $sformatf("acknowledges of the write with the core reset at %0.1f ns", spacing));
                reg_read(A_CTRL, data);
                if (acked && t_rise < core_assert_time) begin
                    early = early + 1;
                    expect_equal(data, 32'h1C, $sformatf("CTRL after a core reset %0.1f ns into a write acknowledged before it", spacing));
                end else begin
                    late = late + 1;
                    expect_true(t_rise > core_deassert_time,
                                $sformatf("write with the core reset at %0.1f ns acknowledged %0.1f ns into the reset",
                                          spacing, t_rise - core_assert_time));
                    expect_equal(data, ACK_CTRL, $sformatf("CTRL after a write with the core reset at %0.1f ns", spacing));
                end
                model.reg_write(A_CTRL, data);
            end
            $display("reset_ack: %0d resets before the acknowledge, %0d after it", late, early);
            expect_true(early > 0 && late > 0, "core resets did not span the write's acknowledge");
            ack_watch = 1'b0;
        end
    endtask

    task automatic run_reset_ack_bist;
        reg [31:0] data;
        realtime   t_req;
        realtime   t_ack;
        realtime   t_rise;
        realtime   t_busy;
        realtime   t_done;
        real       latency;
        real       spacing;
        integer    k;
        integer    polls;
        integer    acks_before;
        integer    early;
        integer    late;
        bit        acked;
        begin
            initial_reset();
            wait_sweep();
            ack_watch = 1'b1;

            // acknowledge time with no reset
            port_idle();
            reg_access(1'b1, A_BIST, 32'd1, data, t_req, t_ack);
            latency = t_ack - REG_PERIOD / 2.0 - t_req;
            poll_bist_end(t_busy, t_done);
            $display("reset_ack_bist: BIST start acknowledged %0.1f ns after reg_req rises", latency);

            early = 0;
            late  = 0;
            for (k = 0; 0.5 + k * BIST_STEP < latency + 2.0 * REG_PERIOD; k = k + 1) begin
                spacing = 0.5 + k * BIST_STEP;
                acks_before = acks;
                reset_trial(A_BIST, 32'd1, spacing, t_req, t_rise, acked);
                repeat (4) @(negedge clk_reg);
                expect_equal(acks - acks_before, 1, $sformatf("acknowledges of the BIST start with the core reset at %0.1f ns", spacing));
                if (acked && t_rise < core_assert_time) begin
                    early = early + 1;
                    while (core_cycle < 1110)
                        @(negedge clk_core);
                    reg_read(A_STATUS, data);
                    expect_equal(data[ST_DONE:ST_BUSY], 2'b00,
                                 $sformatf("BIST_DONE, BIST_BUSY after a core reset %0.1f ns into a BIST start acknowledged before it", spacing));
                end else begin
                    late = late + 1;
                    expect_true(t_rise > core_deassert_time,
                                $sformatf("BIST start with the core reset at %0.1f ns acknowledged %0.1f ns into the reset",
                                          spacing, t_rise - core_assert_time));
                    polls = 0;
                    data  = 32'd0;
                    data[ST_BUSY] = 1'b1;
                    while (data[ST_BUSY] && polls < 400) begin
                        reg_read(A_STATUS, data);
                        polls = polls + 1;
                    end
                    expect_equal(data[ST_PASS:ST_BUSY], 3'b110,
                                 $sformatf("BIST_PASS, BIST_DONE, BIST_BUSY after a BIST start with the core reset at %0.1f ns", spacing));
                    model.bist_finished();
                end
            end
            $display("reset_ack_bist: %0d resets before the acknowledge, %0d after it", late, early);
            expect_true(early > 0 && late > 0, "core resets did not span the BIST start's acknowledge");
            ack_watch = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // qam256, qam1024: 256-QAM in automatic mode and 1024-QAM in DD, on a
    // clean channel at the smallest steps
    // ------------------------------------------------------------------------
    reg       qam_on;
    integer   qam_seen;
    reg [4:0] qam_dec_i  [0:QAM_SYMBOLS-1];
    reg [4:0] qam_dec_q  [0:QAM_SYMBOLS-1];
    reg       qam_locked [0:QAM_SYMBOLS-1];

    always @(negedge clk_core) begin : qam_collect
        if (qam_on && sym_valid === 1'b1 && qam_seen < QAM_SYMBOLS) begin
            qam_dec_i[qam_seen]  = sym_dec_i;
            qam_dec_q[qam_seen]  = sym_dec_q;
            qam_locked[qam_seen] = sym_locked;
            qam_seen = qam_seen + 1;
        end
    end

    function automatic bit qam_right(input integer m, input integer delay);
        begin
            if (m < delay)
                qam_right = 1'b0;
            else
                qam_right = qam_dec_i[m] == qam_sent_i[m - delay] && qam_dec_q[m] == qam_sent_q[m - delay];
        end
    endfunction

    task automatic run_qam(input integer bits, input integer adapt, input [31:0] radius);
        integer delay;
        integer best;
        integer agreed;
        integer d;
        integer m;
        integer wrong;
        integer tail_wrong;
        integer unlocked;
        integer first_lock;
        begin
            initial_reset();
            wait_sweep();
            reg_write(A_CMA_R2, radius);
            configure(ctrl_word(adapt, 1, 1, bits), gains_word(0, 0, 0));

            qam_bits    = bits;
            qam_seen    = 0;
            qam_on      = 1'b1;
            stream_stop = 2 * QAM_SYMBOLS;
            start_stream(SRC_QAM, GAP_FULL);
            while (released_samples < 2 * QAM_SYMBOLS)
                @(negedge clk_core);
            stop_stream();
            qam_on      = 1'b0;
            stream_stop = -1;

            // the centre tap's delay, from the first decisions
            best  = 0;
            delay = 0;
            for (d = 0; d <= NTAPS; d = d + 1) begin
                agreed = 0;
                for (m = NTAPS; m < NTAPS + 64; m = m + 1)
                    if (qam_right(m, d))
                        agreed = agreed + 1;
                if (agreed > best) begin
                    best  = agreed;
                    delay = d;
                end
            end
            expect_true(best >= 60, $sformatf("%0d of the first 64 decisions repeat the symbols sent %0d pairs earlier",
                                              best, delay));

            wrong      = 0;
            tail_wrong = 0;
            unlocked   = 0;
            first_lock = -1;
            for (m = delay; m < qam_seen; m = m + 1) begin
                if (first_lock < 0 && qam_locked[m])
                    first_lock = m;
                if (!qam_right(m, delay)) begin
                    wrong = wrong + 1;
                    if (m >= qam_seen - QAM_TAIL)
                        tail_wrong = tail_wrong + 1;
                end
                if (m >= qam_seen - QAM_TAIL && !qam_locked[m])
                    unlocked = unlocked + 1;
            end
            $display("%s: %0d symbols, decided %0d pairs after sending, first locked symbol %0d, %0d decision errors, %0d in the last %0d, %0d of them unlocked",
                     test_name, qam_seen, delay, first_lock, wrong, tail_wrong, QAM_TAIL, unlocked);
            expect_equal(qam_seen, QAM_SYMBOLS, "symbols put out");
            expect_equal(wrong, 0, "decision errors");
            expect_equal(unlocked, 0, "unlocked symbols among the last 4,000");
            loop_state_check();
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    // polled, so that each run of a list gets its own limit
    initial begin : watchdog
        #(1.0);
        forever begin
            #(1000.0);
            if ($realtime > deadline) begin
                fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // next name of a comma-separated run list
    function automatic bit next_run(input string list, inout integer position, output string name);
        integer k;
        begin
            name = "";
            if (position >= list.len()) begin
                next_run = 1'b0;
            end else begin
                k = position;
                while (k < list.len() && list.getc(k) != ",")
                    k = k + 1;
                name     = list.substr(position, k - 1);
                position = k + 1;
                next_run = 1'b1;
            end
        end
    endfunction

    initial begin : main
        integer k;
        integer position;
        integer errors_before;
        deadline     = 1.0e12;
        errors       = 0;
        checks       = 0;
        judge_core   = 1'b0;
        judge_reg    = 1'b0;
        rst_core_n   = 1'b1;
        rst_reg_n    = 1'b1;
        smp_valid    = 1'b0;
        smp_i        = 10'd0;
        smp_q        = 10'd0;
        reg_req      = 1'b0;
        reg_we       = 1'b0;
        reg_addr     = 16'd0;
        reg_wdata    = 32'd0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = 8'd0;
        stream_on    = 1'b0;
        source       = SRC_RANDOM;
        gap_mode     = GAP_FULL;
        align        = -1;
        since_last   = 100;
        next_gap     = 2;
        const_i      = 0;
        const_q      = 0;
        hot_noise    = 16;
        taken        = 0;
        last_second_cycle = -100;
        for (k = 0; k < 4; k = k + 1) begin
            pair_phase[k]        = 0;
            pair_phase_lagged[k] = 0;
        end
        for (k = 0; k < 8; k = k + 1) begin
            hist_r[k] = 0.0;
            hist_i[k] = 0.0;
        end
        set_channel(0);
        ch_amp       = 190.0;
        ch_angle     = 0.0;
        ch_step      = 0.0;
        ch_noise     = 2;
        ch_index     = 0;
        core_cycle   = -1;
        run_cycle    = 0;
        symbols_seen = 0;
        symbol_errors = 0;
        measuring    = 1'b0;
        measured_symbols = 0;
        first_symbol_cycle = 0;
        last_symbol_cycle  = 0;
        banks_hit    = 16'd0;
        error_sum    = 0;
        error_count  = 0;
        locked_symbols = 0;
        seen_locked  = 1'b0;
        seen_unlock  = 1'b0;
        seen_relock  = 1'b0;
        req_pending  = 1'b0;
        ack_prev     = 1'b0;
        held_rdata   = 32'd0;
        ack_data     = 32'd0;
        ack_time     = 0.0;
        acks         = 0;
        req_symbols  = 32'd0;
        ack_symbols  = 32'd0;
        acked_dummy  = 1'b0;
        start_now    = 1'b0;
        core_assert_time  = 0.0;
        plan_programs     = 0;
        plan_segments     = 0;
        plan_left         = 0;
        plan_flush        = 0;
        plan_turn         = 0;
        plan_i            = 0;
        plan_q            = 0;
        script_good_i     = GOOD_LEVEL;
        script_good_q     = GOOD_LEVEL;
        script_bad_i      = 0;
        script_bad_q      = 0;
        script_from       = -100;
        script_to         = -100;
        stream_stop       = -1;
        burst_on          = 1'b0;
        burst_base        = 0;
        burst_a           = 0;
        burst_b           = 0;
        released_samples  = 0;
        second_cycle      = 0;
        dut_symbols       = 0;
        core_deassert_time = 0.0;
        ack_watch         = 1'b0;
        qam_on            = 1'b0;
        qam_seen          = 0;
        qam_bits          = 1;

        if (!$value$plusargs("test=%s", run_list))
            run_list = "none";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 7.518;
        rng        = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5A5A_1234);
        reg_offset = 1.0 + (draw() % 1700) / 100.0;
        $display("run %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.2f ns",
                 run_list, seed, core_period, REG_PERIOD, reg_offset);

        // judge nothing until the first reset has acted
        #1.0;
        fork
            begin
                @(negedge rst_core_n);
                @(posedge clk_core);
                judge_core = 1'b1;
            end
            begin
                @(negedge rst_reg_n);
                @(negedge clk_reg);
                judge_reg = 1'b1;
            end
        join_none
        #0.5;

        // A list such as +test=reset_both,sticky_reset_both runs one after
        // the other in one simulation, each from its own reset.
        position = 0;
        while (next_run(run_list, position, test_name)) begin
            case (test_name)
                "workload":       limit_ns = 200000.0;
                "mbist":          limit_ns = 800000.0;
                "overflow":       limit_ns = 1500000.0;
                "dd":             limit_ns = 450000.0;
                "reset_ack":      limit_ns = 1000000.0;
                "reset_ack_bist": limit_ns = 4000000.0;
                "qam256":         limit_ns = 1000000.0;
                "qam1024":        limit_ns = 1000000.0;
                "clear_banks":    limit_ns = 1000000.0;
                default:          limit_ns = 300000.0;
            endcase
            deadline      = $realtime + limit_ns;
            errors_before = errors;
            checks        = 0;
            symbols_seen  = 0;
            acks          = 0;

            case (test_name)
                "workload":           run_workload();
                "mbist":              run_mbist();
                "cma":                run_cma();
                "dd":                 run_dd();
                "clear":              run_clear();
                "clear_banks":        run_clear_banks();
                "bist":               run_bist();
                "overflow":           run_overflow();
                "phase":              run_phase();
                "tap_update":         run_tap_update();
                "registers":          run_registers();
                "reset_core":         run_reset_core();
                "reset_reg":          run_reset_reg();
                "reset_both":         run_reset_both();
                "sticky":             run_sticky();
                "sticky_race":        run_sticky_race();
                "lock_bounce":        run_lock_bounce();
                "hist_sat":           run_hist_sat();
                "sticky_reset_core":  run_sticky_reset_core();
                "sticky_reset_reg":   run_sticky_reset_reg();
                "sticky_reset_both":  run_sticky_reset_both();
                "sticky_reset_write": run_sticky_reset_write();
                "reset_ack":          run_reset_ack();
                "reset_ack_bist":     run_reset_ack_bist();
                "qam256":             run_qam(4, 0, 32'h0036_8000);
                "qam1024":            run_qam(5, 2, 32'h0035_2000);
`ifdef SRAM_FAULT
                "bist_fault":         run_bist_fault();
`endif
                default:              fail($sformatf("unknown run '%s'", test_name));
            endcase

            core_cycles(8);
            expect_true(checks > 100, "too few checks made");
            $display("run %s: %0d checks, %0d symbols compared, %0d register acknowledges, %0d errors",
                     test_name, checks, symbols_seen, acks, errors - errors_before);
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
