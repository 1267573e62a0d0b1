# ==============================================================================
# final_post.tcl   Timing of the routed block from extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

timing_summary final
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
