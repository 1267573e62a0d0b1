# ==============================================================================
# timing_summary.tcl   Setup and hold slack at each corner
# ==============================================================================

# Prints the worst and total negative slack and the failing endpoints for
# setup and hold at every corner, one line each, tagged with the stage.
proc timing_summary {stage} {
  foreach corner [get_scenes] {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "timing %-6s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  %6d failing endpoints" \
        $stage $corner $check $wns $tns [llength $failing]]
    }
  }
}
