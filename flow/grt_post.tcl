# ==============================================================================
# grt_post.tcl   Antenna repair and timing at global route
# ==============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------

# A margin of 30% leaves room for the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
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
