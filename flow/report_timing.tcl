# ==============================================================================
# report_timing.tcl   Setup timing of a placed database, slow corner
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Setup is worst at the slow corner, so the figures over both corners are
# the slow corner's.
report_worst_slack -max -digits 3
report_tns -max -digits 3

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
puts ""
puts [format "%-4s %9s  %-60s %s" rank slack startpoint endpoint]
set rank 0
foreach end [lrange $ends 0 9] {
  incr rank
  puts [format "%-4d %9.3f  %-60s %s" $rank [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ------------------------------------------------------------------------------
# Worst paths in full
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
