// ============================================================================
// aeq_model.v   QUAIL-AEQ reference model, cycle-exact at the ports
// ============================================================================

`timescale 1ns/1ps

module aeq_model #(
    parameter integer NTAPS = 16
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        smp_valid,
    input  wire [9:0]  smp_i,
    input  wire [9:0]  smp_q,
    output reg         sym_valid,
    output reg  [11:0] sym_i,
    output reg  [11:0] sym_q,
    output reg  [4:0]  sym_dec_i,
    output reg  [4:0]  sym_dec_q,
    output reg         sym_locked
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam integer HISTORY   = 64;
    localparam integer IN_FLIGHT = 8;
    localparam integer HIT_DEPTH = 65536;
    localparam integer SWEEP_MIN = 1016;
    localparam integer SWEEP_MAX = 1100;
    localparam integer WINDOWS   = 256;

    // Times within this of each other are one edge. A drop's set time is a
    // hit time plus three periods, and the bench computes a clear's edge
    // from the release, so the two can differ in the last bits.
    localparam real    SAME_EDGE = 0.01;

    // ------------------------------------------------------------------------
    // Configuration and loop state
    // ------------------------------------------------------------------------
    reg  [1:0]  adapt;
    reg         carrier_en;
    reg         raster_en;
    reg  [2:0]  qam_log2;
    reg  [2:0]  tap_gain;
    reg  [2:0]  kp;
    reg  [2:0]  ki;
    reg  [23:0] cma_r2;
    reg  [7:0]  lock_on;
    reg  [7:0]  lock_off;

    // taps with four fraction bits below the register's 20: 1.0 at 2^22
    integer     tap_r [0:NTAPS-1];
    integer     tap_i [0:NTAPS-1];
    integer     freq;
    integer     phase;
    integer     lock_count;
    reg         lock_flag;
    reg  [31:0] symbol_count;
    reg         bist_done;

    // ------------------------------------------------------------------------
    // Cycle position
    // ------------------------------------------------------------------------
    reg         sync_stage1;
    reg         sync_stage2;
    integer     cycle;
    realtime    last_edge;
    realtime    period;

    // ------------------------------------------------------------------------
    // Sample history by sample number
    // ------------------------------------------------------------------------
    integer     sample_r [0:HISTORY-1];
    integer     sample_i [0:HISTORY-1];
    integer     sample_total;
    reg         pair_ready;
    integer     pair_newest;

    // ------------------------------------------------------------------------
    // Symbols in flight, by slot
    // ------------------------------------------------------------------------
    reg         fl_valid   [0:IN_FLIGHT-1];
    integer     fl_start   [0:IN_FLIGHT-1];
    integer     fl_z_r     [0:IN_FLIGHT-1];
    integer     fl_z_i     [0:IN_FLIGHT-1];
    integer     fl_idx_r   [0:IN_FLIGHT-1];
    integer     fl_idx_i   [0:IN_FLIGHT-1];
    integer     fl_e_r     [0:IN_FLIGHT-1];
    integer     fl_e_i     [0:IN_FLIGHT-1];
    reg         fl_locked  [0:IN_FLIGHT-1];
    reg         fl_good    [0:IN_FLIGHT-1];
    integer     fl_pe      [0:IN_FLIGHT-1];
    reg         fl_hold    [0:IN_FLIGHT-1];
    integer     fl_u_r     [0:IN_FLIGHT-1][0:NTAPS-1];
    integer     fl_u_i     [0:IN_FLIGHT-1][0:NTAPS-1];

    // ------------------------------------------------------------------------
    // Histogram: hit log and the window of the last zeroing
    // ------------------------------------------------------------------------
    realtime    hit_time [0:HIT_DEPTH-1];
    integer     hit_bin  [0:HIT_DEPTH-1];
    integer     hit_e_r  [0:HIT_DEPTH-1];
    integer     hit_e_i  [0:HIT_DEPTH-1];
    integer     hit_total;
    realtime    zero_from;
    realtime    zero_to;
    integer     scratch  [0:HIT_DEPTH-1];

    // zeroing windows in order
    realtime    window_from [0:WINDOWS-1];
    realtime    window_to   [0:WINDOWS-1];
    realtime    window_skip [0:WINDOWS-1];
    integer     windows;

    // ------------------------------------------------------------------------
    // Sticky status bits, last set and last clear
    // ------------------------------------------------------------------------
    realtime    sticky_base;
    realtime    lost_set;
    realtime    lost_clear_from;
    realtime    lost_clear_to;
    realtime    sat_clear_from;
    realtime    sat_clear_to;
    realtime    drop_certain;
    realtime    drop_possible;
    integer     replay_hits;
    integer     replay_windows;
    reg  [63:0] replay_word  [0:4095];
    reg         replay_fuzzy [0:4095];
    reg         replay_moved [0:4095];

    // ------------------------------------------------------------------------
    // Quarter-wave sine table
    // ------------------------------------------------------------------------
    integer     sine_entry [0:255];

    initial begin : build_table
        integer  i;
        real     angle;
        for (i = 0; i < 256; i = i + 1) begin
            angle = 3.14159265358979323846 * (i + 0.5) / 512.0;
            sine_entry[i] = $rtoi(2047.0 * $sin(angle) + 0.5);
        end
    end

    // ------------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------------
    function automatic longint saturate(input longint value, input integer bits);
        longint high;
        longint low;
        begin
            high = (64'sd1 <<< (bits - 1)) - 1;
            low  = -(64'sd1 <<< (bits - 1));
            if (value > high)
                saturate = high;
            else if (value < low)
                saturate = low;
            else
                saturate = value;
        end
    endfunction

    // floor division by 2^s, as an arithmetic shift
    function automatic longint shift_down(input longint value, input integer s);
        shift_down = value >>> s;
    endfunction

    function automatic integer sign_of(input longint value);
        sign_of = (value < 0) ? -1 : 1;
    endfunction

    function automatic integer sine_of(input integer a);
        integer i;
        begin
            i = a & 255;
            case ((a >> 8) & 3)
                0: sine_of =  sine_entry[i];
                1: sine_of =  sine_entry[255 - i];
                2: sine_of = -sine_entry[i];
                default: sine_of = -sine_entry[255 - i];
            endcase
        end
    endfunction

    function automatic integer cosine_of(input integer a);
        cosine_of = sine_of((a + 256) & 1023);
    endfunction

    function automatic integer bits_per_axis(input [2:0] field);
        if (field == 3'd0)
            bits_per_axis = 1;
        else if (field > 3'd5)
            bits_per_axis = 5;
        else
            bits_per_axis = field;
    endfunction

    function automatic integer sample_of(input integer number, input bit imag);
        if (number < 0)
            sample_of = 0;
        else if (imag)
            sample_of = sample_i[number % HISTORY];
        else
            sample_of = sample_r[number % HISTORY];
    endfunction

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------
    task automatic sticky_reset;
        begin
            sticky_base     = $realtime;
            lost_set        = -1.0;
            lost_clear_from = -1.0;
            lost_clear_to   = -1.0;
            sat_clear_from  = -1.0;
            sat_clear_to    = -1.0;
        end
    endtask

    task automatic add_window(input realtime from_time, input realtime to_time, input realtime skip_to);
        begin
            if (windows < WINDOWS) begin
                window_from[windows] = from_time;
                window_to[windows]   = to_time;
                window_skip[windows] = skip_to;
                windows = windows + 1;
            end else begin
                $error("aeq_model: zeroing window list full");
            end
        end
    endtask

    task automatic reset_state;
        integer k;
        integer s;
        begin
            adapt        = 2'd0;
            carrier_en   = 1'b1;
            raster_en    = 1'b1;
            qam_log2     = 3'd1;
            tap_gain     = 3'd2;
            kp           = 3'd0;
            ki           = 3'd0;
            cma_r2       = 24'h200000;
            lock_on      = 8'd64;
            lock_off     = 8'd32;
            for (k = 0; k < NTAPS; k = k + 1) begin
                tap_r[k] = (k == NTAPS / 2) ? 4194304 : 0;
                tap_i[k] = 0;
            end
            freq         = 0;
            phase        = 0;
            lock_count   = 0;
            lock_flag    = 1'b0;
            symbol_count = 32'd0;
            bist_done    = 1'b0;
            cycle        = 0;
            sample_total = 0;
            pair_ready   = 1'b0;
            pair_newest  = 0;
            for (s = 0; s < IN_FLIGHT; s = s + 1)
                fl_valid[s] = 1'b0;
            sym_valid    = 1'b0;
            sym_i        = 12'd0;
            sym_q        = 12'd0;
            sym_dec_i    = 5'd0;
            sym_dec_q    = 5'd0;
            sym_locked   = 1'b0;
        end
    endtask

    initial begin
        hit_total    = 0;
        zero_from    = 0.0;
        zero_to      = 0.0;
        last_edge    = 0.0;
        period       = 0.0;
        sync_stage1  = 1'b0;
        sync_stage2  = 1'b0;
        windows      = 0;
        replay_hits  = -1;
        replay_windows = -1;
        sticky_reset();
        reset_state();
    end

    // ------------------------------------------------------------------------
    // Symbol n at its slot boundary S_n
    // ------------------------------------------------------------------------
    task automatic start_symbol(input integer start);
        integer  slot;
        integer  k;
        integer  b;
        integer  bits;
        integer  x_r;
        integer  x_i;
        integer  ct_r;
        integer  ct_i;
        longint  sum_r;
        longint  sum_i;
        integer  y_r;
        integer  y_i;
        integer  a;
        integer  sn;
        integer  cs;
        integer  z_r;
        integer  z_i;
        integer  width;
        integer  idx_r;
        integer  idx_i;
        integer  d_r;
        integer  d_i;
        integer  e_r;
        integer  e_i;
        integer  half;
        integer  se_r;
        integer  se_i;
        integer  s;
        longint  power;
        reg      use_dd;
        begin
            slot = (start / 4) % IN_FLIGHT;
            b    = pair_newest;
            bits = bits_per_axis(qam_log2);

            // FFE
            sum_r = 0;
            sum_i = 0;
            for (k = 0; k < NTAPS; k = k + 1) begin
                x_r  = sample_of(b - k, 1'b0);
                x_i  = sample_of(b - k, 1'b1);
                ct_r = tap_r[k] >>> 12;
                ct_i = tap_i[k] >>> 12;
                sum_r = sum_r + longint'(x_r) * ct_r - longint'(x_i) * ct_i;
                sum_i = sum_i + longint'(x_r) * ct_i + longint'(x_i) * ct_r;
            end
            y_r = saturate(shift_down(sum_r + 128, 8), 12);
            y_i = saturate(shift_down(sum_i + 128, 8), 12);

            // derotation by the phase of cycle S_n
            a  = (phase >> 14) & 1023;
            sn = sine_of(a);
            cs = cosine_of(a);
            z_r = saturate(shift_down(longint'(y_r) * cs + longint'(y_i) * sn + 1024, 11), 12);
            z_i = saturate(shift_down(longint'(y_i) * cs - longint'(y_r) * sn + 1024, 11), 12);

            // slicer
            width = 1 << (12 - bits);
            idx_r = (z_r + 2048) >> (12 - bits);
            idx_i = (z_i + 2048) >> (12 - bits);
            d_r   = idx_r * width - 2048 + width / 2;
            d_i   = idx_i * width - 2048 + width / 2;
            e_r   = z_r - d_r;
            e_i   = z_i - d_i;
            half  = 1 << (10 - bits);

            // error signs
            use_dd = (adapt == 2'd2) || (adapt == 2'd0 && lock_flag);
            if (use_dd) begin
                se_r = sign_of(longint'(e_r) * cs - longint'(e_i) * sn);
                se_i = sign_of(longint'(e_i) * cs + longint'(e_r) * sn);
            end else begin
                power = longint'(y_r) * y_r + longint'(y_i) * y_i;
                s     = (power >= longint'(cma_r2)) ? 1 : -1;
                se_r  = s * sign_of(y_r);
                se_i  = s * sign_of(y_i);
            end

            for (k = 0; k < NTAPS; k = k + 1) begin
                x_r = sample_of(b - k, 1'b0);
                x_i = sample_of(b - k, 1'b1);
                fl_u_r[slot][k] = se_r * x_r + se_i * x_i;
                fl_u_i[slot][k] = se_i * x_r - se_r * x_i;
            end

            fl_valid[slot]  = 1'b1;
            fl_start[slot]  = start;
            fl_z_r[slot]    = z_r;
            fl_z_i[slot]    = z_i;
            fl_idx_r[slot]  = idx_r;
            fl_idx_i[slot]  = idx_i;
            fl_e_r[slot]    = e_r;
            fl_e_i[slot]    = e_i;
            fl_locked[slot] = lock_flag;
            fl_good[slot]   = (e_r >= -half) && (e_r < half) && (e_i >= -half) && (e_i < half);
            fl_pe[slot]     = sign_of(d_r) * e_i - sign_of(d_i) * e_r;
            fl_hold[slot]   = (adapt == 2'd3);
        end
    endtask

    // ------------------------------------------------------------------------
    // Loop updates and the histogram hit at S_n + 16
    // ------------------------------------------------------------------------
    task automatic finish_symbol(input integer slot);
        integer  k;
        longint  next_phase;
        integer  bin_i;
        integer  bin_q;
        reg      was_locked;
        begin
            if (!fl_hold[slot]) begin
                for (k = 0; k < NTAPS; k = k + 1) begin
                    tap_r[k] = saturate(longint'(tap_r[k]) - (longint'(fl_u_r[slot][k]) <<< tap_gain), 24);
                    tap_i[k] = saturate(longint'(tap_i[k]) - (longint'(fl_u_i[slot][k]) <<< tap_gain), 24);
                end
            end

            if (carrier_en) begin
                freq       = saturate(longint'(freq) + (longint'(fl_pe[slot]) <<< ki), 24);
                next_phase = longint'(phase) + freq + (longint'(fl_pe[slot]) <<< (kp + 3));
                phase      = next_phase & 64'hFFFFFF;
            end

            was_locked = lock_flag;
            if (fl_good[slot])
                lock_count = (lock_count == 255) ? 255 : lock_count + 1;
            else
                lock_count = (lock_count < 2) ? 0 : lock_count - 2;
            if (lock_count >= lock_on)
                lock_flag = 1'b1;
            else if (lock_count < lock_off)
                lock_flag = 1'b0;
            if (was_locked && !lock_flag)
                lost_set = $realtime;

            if (raster_en) begin
                bin_i = ((fl_z_r[slot] >>> 6) + 32) & 63;
                bin_q = ((fl_z_i[slot] >>> 6) + 32) & 63;
                if (hit_total < HIT_DEPTH) begin
                    hit_time[hit_total] = $realtime;
                    hit_bin[hit_total]  = bin_i * 64 + bin_q;
                    hit_e_r[hit_total]  = fl_e_r[slot];
                    hit_e_i[hit_total]  = fl_e_i[slot];
                    hit_total = hit_total + 1;
                end else begin
                    $error("aeq_model: hit log full");
                end
            end

            fl_valid[slot] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock
    // ------------------------------------------------------------------------
    always @(posedge clk_core or negedge rst_core_n) begin : core_cycle
        integer slot;
        integer next;
        if (!rst_core_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
            sticky_reset();
            reset_state();
        end else begin
            period    = $realtime - last_edge;
            last_edge = $realtime;
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;

            if (!sync_stage2 && sync_stage1) begin
                // first core cycle out of reset starts now
                reset_state();
                zero_from    = $realtime + SWEEP_MIN * period;
                zero_to      = $realtime + SWEEP_MAX * period;
                add_window(sticky_base, zero_to, zero_from);
            end else if (sync_stage2) begin

                // sample of cycle 'cycle'
                if (smp_valid) begin
                    sample_r[sample_total % HISTORY] = $signed(smp_i);
                    sample_i[sample_total % HISTORY] = $signed(smp_q);
                    if (sample_total % 2 == 1) begin
                        pair_ready  = 1'b1;
                        pair_newest = sample_total;
                    end
                    sample_total = sample_total + 1;
                end

                next = cycle + 1;
                sym_valid = 1'b0;

                if (next % 4 == 0) begin
                    slot = ((next - 16) / 4) % IN_FLIGHT;
                    if (next >= 16 && fl_valid[slot] && fl_start[slot] == next - 16)
                        finish_symbol(slot);
                    if (pair_ready) begin
                        start_symbol(next);
                        pair_ready = 1'b0;
                    end
                    slot = ((next - 12) / 4) % IN_FLIGHT;
                    if (next >= 12 && fl_valid[slot] && fl_start[slot] == next - 12) begin
                        sym_valid    = 1'b1;
                        sym_i        = fl_z_r[slot];
                        sym_q        = fl_z_i[slot];
                        sym_dec_i    = fl_idx_r[slot];
                        sym_dec_q    = fl_idx_i[slot];
                        sym_locked   = fl_locked[slot];
                        symbol_count = symbol_count + 1;
                    end
                end

                cycle = next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register effects, applied by the bench at the write's acknowledge
    // ------------------------------------------------------------------------
    task automatic reg_write(input [15:0] address, input [31:0] data);
        integer k;
        begin
            case (address)
                16'h0001: begin
                    adapt      = data[1:0];
                    carrier_en = data[2];
                    raster_en  = data[3];
                    qam_log2   = data[6:4];
                end
                16'h0002: begin
                    tap_gain = data[2:0];
                    kp       = data[6:4];
                    ki       = data[10:8];
                end
                16'h0003: cma_r2 = data[23:0];
                16'h0004: begin
                    lock_on  = data[7:0];
                    lock_off = data[15:8];
                end
                16'h0006: freq  = $signed(data[23:0]);
                16'h0007: phase = data[23:0];
                default: begin
                    if (address >= 16'h0100 && address < 16'h0100 + 2 * NTAPS) begin
                        k = (address - 16'h0100) >> 1;
                        if (address[0])
                            tap_i[k] = $signed(data[19:0]) * 16;
                        else
                            tap_r[k] = $signed(data[19:0]) * 16;
                    end
                end
            endcase
        end
    endtask

    // BIST command signature from the March C- definition
    function automatic [15:0] bist_signature;
        reg [15:0] s;
        reg [15:0] v;
        integer    element;
        integer    step;
        integer    address;
        integer    op;
        integer    ops;
        reg        write;
        reg        data;
        begin
            s = 16'h0000;
            for (element = 0; element < 6; element = element + 1) begin
                ops = (element == 0 || element == 5) ? 1 : 2;
                for (step = 0; step < 256; step = step + 1) begin
                    address = (element == 3 || element == 4) ? 255 - step : step;
                    for (op = 0; op < ops; op = op + 1) begin
                        write = (element == 0) || (op == 1);
                        case (element)
                            0: data = 1'b0;
                            1: data = (op == 1);
                            2: data = (op == 0);
                            3: data = (op == 1);
                            4: data = (op == 0);
                            default: data = 1'b0;
                        endcase
                        v = {2'b00, element[2:0], write, !write, data, address[7:0]};
                        s = {s[14:0], 1'b0} ^ (s[15] ? 16'h1021 : 16'h0000) ^ v;
                    end
                end
            end
            bist_signature = s;
        end
    endfunction

    // Value that a register read returns with no symbol in flight
    function automatic [31:0] reg_read(input [15:0] address);
        integer k;
        reg [31:0] value;
        begin
            value = 32'd0;
            case (address)
                16'h0000: value = {16'h51AE, NTAPS[7:0], 8'h01};
                16'h0001: value = {25'd0, qam_log2, raster_en, carrier_en, adapt};
                16'h0002: value = {21'd0, ki, 1'b0, kp, 1'b0, tap_gain};
                16'h0003: value = {8'd0, cma_r2};
                16'h0004: value = {16'd0, lock_off, lock_on};
                16'h0005: value = {16'd0, lock_count[7:0], 1'b0, hist_sat_value(1'b0), lock_lost_value(1'b0),
                                   bist_done, bist_done, 2'b00, lock_flag};
                16'h0006: value = freq;
                16'h0007: value = {8'd0, phase[23:0]};
                16'h0008: value = symbol_count;
                16'h000C: value = bist_done ? {16'd0, bist_signature()} : 32'd0;
                default: begin
                    if (address >= 16'h0100 && address < 16'h0100 + 2 * NTAPS) begin
                        k = (address - 16'h0100) >> 1;
                        value = address[0] ? (tap_i[k] >>> 4) : (tap_r[k] >>> 4);
                    end
                end
            endcase
            reg_read = value;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Histogram windows
    // ------------------------------------------------------------------------
    task automatic set_zero_window(input realtime from_time, input realtime to_time);
        begin
            zero_from = from_time;
            zero_to   = to_time;
            add_window(from_time, to_time, from_time);
        end
    endtask

    task automatic bist_finished;
        bist_done = 1'b1;
    endtask

    // Adds one hit to a bin word, or leaves it when a field would overflow
    function automatic [63:0] add_hit(input [63:0] word, input integer e_r, input integer e_i);
        longint count;
        longint sum_r;
        longint sum_i;
        begin
            count = word[19:0];
            sum_r = $signed(word[41:20]);
            sum_i = $signed(word[63:42]);
            count = count + 1;
            sum_r = sum_r + e_r;
            sum_i = sum_i + e_i;
            if (count > 64'd1048575 || sum_r > 2097151 || sum_r < -2097152
                || sum_i > 2097151 || sum_i < -2097152)
                add_hit = word;
            else
                add_hit = {sum_i[21:0], sum_r[21:0], count[19:0]};
        end
    endfunction

    // True when 'word' under 'mask' is a value that the bin can hold when
    // read at some instant in [read_from, read_to]: the bin was zeroed at
    // some instant in the zero window and holds the hits that followed.
    function automatic bit bin_match(input integer bin, input realtime read_from,
                                     input realtime read_to, input [63:0] word,
                                     input [63:0] mask);
        integer     n;
        integer     h;
        integer     first_max;
        integer     end_min;
        integer     s;
        integer     j;
        reg  [63:0] value;
        begin
            n = 0;
            for (h = 0; h < hit_total; h = h + 1) begin
                if (hit_bin[h] == bin && hit_time[h] >= zero_from && hit_time[h] <= read_to) begin
                    scratch[n] = h;
                    n = n + 1;
                end
            end
            first_max = 0;
            end_min   = 0;
            for (j = 0; j < n; j = j + 1) begin
                if (hit_time[scratch[j]] <= zero_to)
                    first_max = j + 1;
                if (hit_time[scratch[j]] < read_from)
                    end_min = j + 1;
            end
            bin_match = 1'b0;
            for (s = 0; s <= first_max && !bin_match; s = s + 1) begin
                value = 64'd0;
                for (j = s; j <= n && !bin_match; j = j + 1) begin
                    if (j >= end_min && ((value ^ word) & mask) == 64'd0)
                        bin_match = 1'b1;
                    if (j < n)
                        value = add_hit(value, hit_e_r[scratch[j]], hit_e_i[scratch[j]]);
                end
            end
        end
    endfunction

    // Bin word when no hit or zeroing is uncertain
    function automatic [63:0] bin_exact(input integer bin, input realtime at_time);
        integer     h;
        reg  [63:0] value;
        begin
            value = 64'd0;
            for (h = 0; h < hit_total; h = h + 1)
                if (hit_bin[h] == bin && hit_time[h] >= zero_to && hit_time[h] < at_time)
                    value = add_hit(value, hit_e_r[h], hit_e_i[h]);
            bin_exact = value;
        end
    endfunction

    // Hits on one bin in a time interval
    function automatic integer hits_between(input integer bin, input realtime from_time,
                                            input realtime to_time);
        integer h;
        integer n;
        begin
            n = 0;
            for (h = 0; h < hit_total; h = h + 1)
                if ((bin < 0 || hit_bin[h] == bin) && hit_time[h] >= from_time && hit_time[h] <= to_time)
                    n = n + 1;
            hits_between = n;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sticky status bits
    // ------------------------------------------------------------------------

    // The clear lands on one core edge between from_time and to_time. Where
    // the bench knows the edge, it gives that instant for both.
    task automatic status_write(input [31:0] data, input realtime from_time, input realtime to_time);
        begin
            if (data[5]) begin
                lost_clear_from = from_time;
                lost_clear_to   = to_time;
            end
            if (data[6]) begin
                sat_clear_from = from_time;
                sat_clear_to   = to_time;
            end
        end
    endtask

    // Replays the hit log to find the dropped hits. A hit inside a zeroing
    // window may have met the word before or after the zeroing, and so may
    // every later hit on that bin until the next window, so their drops are
    // only possible. HIST_SAT rises three edges after the hit's update read.
    function automatic void replay_drops;
        integer     h;
        integer     b;
        integer     w;
        integer     j;
        reg  [63:0] next;
        realtime    t;
        realtime    set_time;
        bit         in_window;
        bit         skipped;
        begin
            if (replay_hits != hit_total || replay_windows != windows) begin
                for (b = 0; b < 4096; b = b + 1) begin
                    replay_word[b]  = 64'd0;
                    replay_fuzzy[b] = 1'b0;
                    replay_moved[b] = 1'b0;
                end
                drop_certain  = -1.0;
                drop_possible = -1.0;
                w = 0;
                for (h = 0; h < hit_total; h = h + 1) begin
                    t = hit_time[h];
                    b = hit_bin[h];
                    while (w < windows && window_to[w] <= t) begin
                        for (j = 0; j < 4096; j = j + 1) begin
                            replay_fuzzy[j] = replay_moved[j];
                            replay_moved[j] = 1'b0;
                            replay_word[j]  = 64'd0;
                        end
                        w = w + 1;
                    end
                    in_window  = 1'b0;
                    skipped = 1'b0;
                    for (j = w; j < windows; j = j + 1) begin
                        if (window_from[j] <= t && t < window_to[j]) begin
                            in_window  = 1'b1;
                            skipped = skipped | (t < window_skip[j]);
                        end
                    end
                    if (!skipped) begin
                        next     = add_hit(replay_word[b], hit_e_r[h], hit_e_i[h]);
                        set_time = t + 3 * period;
                        if (next == replay_word[b] && t >= sticky_base) begin
                            drop_possible = set_time;
                            if (!in_window && !replay_fuzzy[b])
                                drop_certain = set_time;
                        end
                        replay_word[b] = next;
                        if (in_window)
                            replay_moved[b] = 1'b1;
                    end
                end
                replay_hits    = hit_total;
                replay_windows = windows;
            end
        end
    endfunction

    // set wins over a clear on the same edge
    function automatic bit lock_lost_value(input bit unsure);
        bit certain;
        bit possible;
        begin
            certain  = lost_set >= sticky_base && lost_set > lost_clear_to - SAME_EDGE;
            possible = lost_set >= sticky_base && lost_set > lost_clear_from - SAME_EDGE;
            lock_lost_value = unsure ? (possible && !certain) : certain;
        end
    endfunction

    function automatic bit hist_sat_value(input bit unsure);
        bit certain;
        bit possible;
        begin
            replay_drops();
            certain  = drop_certain >= sticky_base && drop_certain > sat_clear_to - SAME_EDGE;
            possible = drop_possible >= sticky_base && drop_possible > sat_clear_from - SAME_EDGE;
            hist_sat_value = unsure ? (possible && !certain) : certain;
        end
    endfunction

    // undecided STATUS bits
    function automatic [31:0] status_unsure;
        begin
            status_unsure = 32'd0;
            status_unsure[5] = lock_lost_value(1'b1);
            status_unsure[6] = hist_sat_value(1'b1);
        end
    endfunction

    // last certain HIST_SAT set, -1 for none
    function automatic realtime last_drop;
        begin
            replay_drops();
            last_drop = drop_certain;
        end
    endfunction

endmodule
