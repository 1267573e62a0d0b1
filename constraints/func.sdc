# ==============================================================================
# func.sdc   Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period  7.518
set reg_period  20.000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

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

# Scan enable is held low in functional operation, so every flop captures D.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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
set test_budget  [expr {0.4 * $core_period}]

set_input_delay  {*}$core_clock -min 0.0          $test_inputs
set_input_delay  {*}$core_clock -max $test_budget $test_inputs
set_output_delay {*}$core_clock -min 0.0          $test_outputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through its synchronizer,
# so it is bounded to one clk_core period instead of an input budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer removes the need for a removal check on rst_core_n.
set_false_path -hold -from [get_ports rst_core_n]

# rst_reg_n is asynchronous as well and is bounded to one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# The synchronizer removes the need for a removal check on rst_reg_n.
set_false_path -hold -from [get_ports rst_reg_n]

# ------------------------------------------------------------------------------
# Register port handshake between clk_reg and clk_core
# ------------------------------------------------------------------------------

# The request level enters clk_core through a two-flop synchronizer, and the
# held address, data and write registers are sampled only once it has passed.
# One clk_core period keeps the held bus settled before the synchronized level.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The receiving registers wait for the synchronized level, so no hold applies.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge level and the held read data return the same way, so they
# are bounded to one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The read data is taken only after the synchronized acknowledge, so no hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
