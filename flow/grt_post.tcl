# ==============================================================================
# grt_post.tcl   Antenna repair and timing at global route
# ==============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Pins under grid via pads
# ------------------------------------------------------------------------------

# The repair of the global-route step legalizes again, so cells may stand
# with a small pin under a grid via pad (flow/stack_clear.tcl). Mirrored
# cells keep their sites; their nets are routed again incrementally.
source [file join [file dirname [info script]] stack_clear.tcl]
proc stack_clear_routed {label} {
  global_route -start_incremental
  stack_clear::run $label
  global_route -end_incremental
}
stack_clear_routed grt

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------

# A margin of 30% leaves room for the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
stack_clear_routed antennas
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ------------------------------------------------------------------------------
# Timing with global route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_summary route
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_1_grt_hold.rpt

# The worst setup endpoints of each path group as this estimate reads them,
# which make grt-correlation compares with the extracted routed database.
source [file join [file dirname [info script]] timing_groups.tcl]
set endpoints [open $::env(REPORTS_DIR)/5_1_grt_endpoints.txt w]
foreach line [timing_groups::endpoints max 10] {
  puts $endpoints $line
}
close $endpoints
