# ==============================================================================
# shift.sdc   Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# One tester clock drives both clock pins in phase, so the two clocks are
# timed together and their paths carry no exception.
set shift_period 40.000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_reg}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# ------------------------------------------------------------------------------
# Samples and symbols (clk_core)
# ------------------------------------------------------------------------------

set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*]}]
set symbol_ports [get_ports {sym_valid sym_i[*] sym_q[*] sym_dec_i[*] sym_dec_q[*] sym_locked}]

set_input_delay  {*}$core_clock -min 0.0 $sample_ports
set_input_delay  {*}$core_clock -max 2.7 $sample_ports
set_output_delay {*}$core_clock -min 0.0 $symbol_ports
set_output_delay {*}$core_clock -max 3.4 $symbol_ports

# ------------------------------------------------------------------------------
# Register port (clk_reg)
# ------------------------------------------------------------------------------

set request_ports  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set response_ports [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_clock -min 0.0 $request_ports
set_input_delay  {*}$reg_clock -max 9.0 $request_ports
set_output_delay {*}$reg_clock -min 0.0 $response_ports
set_output_delay {*}$reg_clock -max 9.0 $response_ports

# ------------------------------------------------------------------------------
# Test ports (clk_core, 40% of the period)
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_budget  [expr {0.4 * $shift_period}]

set_input_delay  {*}$core_clock -min 0.0          $test_inputs
set_input_delay  {*}$core_clock -max $test_budget $test_inputs
set_output_delay {*}$core_clock -min 0.0          $test_outputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# With test_mode set, rst_core_n reaches its registers directly. It is held
# inactive while shifting, so it is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n does not change during a shift, so it has no removal check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_reg_n bypasses its synchronizer in the same way.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n does not change during a shift, so it has no removal check.
set_false_path -hold -from [get_ports rst_reg_n]
