# ==============================================================================
# grt_correlation.tcl   Global-route estimate against extraction, by endpoint
# ==============================================================================

# For each endpoint that flow/grt_post.tcl wrote (the worst setup endpoints of
# each path group, with the slack that the global route's estimate gave after
# its repair), the slack of the same group at the same endpoint on the routed
# database with extracted parasitics, slow corner, under the flow's own
# constraints of that database.
#
# Environment: DATABASE SPEF SDC LIB_FILES ENDPOINTS OUT

source [file join [file dirname [info script]] timing_groups.tcl]
suppress_message STA 1010

foreach name {DATABASE SPEF SDC LIB_FILES ENDPOINTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grt_correlation: $name is not set"
  }
}
foreach path [concat $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(LIB_FILES) $::env(ENDPOINTS)] {
  if {![file readable $path]} {
    error "grt_correlation: cannot read $path"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set source [open $::env(ENDPOINTS) r]
set lines [split [string trim [read $source]] "\n"]
close $source
if {![llength $lines]} {
  error "grt_correlation: no endpoint in $::env(ENDPOINTS)"
}

set out [open $::env(OUT) w]
puts $out "# Written by flow/grt_correlation.tcl (make grt-correlation): slow corner, setup,"
puts $out "# global-route estimate after its repair (grt_ns) against the routed base database"
puts $out "# with extracted parasitics (ext_ns), the flow's constraints of that database."
puts $out "# Database: [file tail [file dirname $::env(DATABASE)]]/[file tail $::env(DATABASE)], SPEF: [file tail $::env(SPEF)]"
puts $out [format "%-8s %-9s %9s %9s %8s  %s" group check grt_ns ext_ns diff_ns endpoint]
set count 0
set sum 0.0
foreach line $lines {
  if {[llength $line] != 5} {
    error "grt_correlation: unparsed line: $line"
  }
  lassign $line check name estimate start end
  if {$check ne "setup"} {
    error "grt_correlation: only setup lines are read: $line"
  }
  set extracted [timing_groups::slack_at $name max $end]
  if {$extracted eq ""} {
    error "grt_correlation: no $name path ends at $end on the routed database"
  }
  set diff [expr {$extracted - $estimate}]
  set sum [expr {$sum + $diff}]
  incr count
  puts $out [format "%-8s %-9s %9.3f %9.3f %8.3f  %s" $name $check $estimate $extracted $diff $end]
}
puts $out [format "grt_correlation: %d endpoints, mean extracted minus estimate %.3f ns" $count [expr {$sum / $count}]]
close $out
puts "grt_correlation: $count endpoints written to $::env(OUT)"
