# ==============================================================================
# signoff_timing.tcl   One mode at one corner from per-corner parasitics
# ==============================================================================

foreach name {DATABASE SPEF_DIR MODE SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "signoff_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set lib_variable [string toupper $corner]_LIB_FILES
if {$corner ni {slow typ fast} || ![info exists ::env($lib_variable)] || $::env($lib_variable) eq ""} {
  error "signoff_timing: no Liberty files for corner $corner ($lib_variable)"
}
set spef [file normalize [file join $::env(SPEF_DIR) $corner.spef]]
set sdc [file normalize $::env(SDC)]
set report_dir [expr {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne "" ? $::env(REPORT_DIR) : "."}]
file mkdir $report_dir

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env($lib_variable) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The port delays in the SDC count from the registers' mean clock arrival,
# which needs the parasitics in place before the SDC is read.
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
uplevel #0 [list source $sdc]

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The timer keeps the reduced net models from the SDC's arrival queries, and
# the loads set after them are only seen once the parasitics are read again.
read_spef $spef

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# A driver without a load (a clock-tree dummy load, an unused input) has no
# net or one of a single pin, which the extraction leaves out. Every other
# driver must be annotated.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listed names partial]} {
  error "signoff_timing: cannot read report_parasitic_annotation"
}
set block [ord::get_db_block]
set missing {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name]
            && [set instance [$block findInst $instance_name]] ne "NULL"
            && [set pin [$instance findITerm $pin_name]] ne "NULL"} {
    set net [$pin getNet]
  } else {
    lappend missing $name
    continue
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
puts "signoff_timing: [expr {$listed - [llength $missing]}] of $listed unannotated drivers have no load"
if {[llength $missing] + $partial > 0} {
  error "signoff_timing: [llength $missing] loaded drivers without and $partial with partial parasitics\
    from $spef ([lrange $missing 0 9])"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set failing [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 10000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "signoff_timing %-5s %-4s %-5s WNS %9.3f ns  TNS %10.3f ns  %6d failing endpoints" \
    $::env(MODE) $corner $check $worst $tns [llength $failing]]
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > [file join $report_dir $check.rpt]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 \
  > [file join $report_dir electrical.rpt]

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------

# The same groups as the hand-off SDC's check (make check-handoff-sdc) reads.
source [file join [file dirname [info script]] timing_groups.tcl]
set channel [open [file join $report_dir groups.txt] w]
foreach line [::timing_groups::report $::env(MODE) $corner] {
  puts $channel $line
  puts "signoff_timing_group $line"
}
close $channel
