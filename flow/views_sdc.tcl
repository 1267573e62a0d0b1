# ==============================================================================
# views_sdc.tcl   Hand-off SDC of one mode at one corner, as plain SDC
# ==============================================================================

# The project's constraints take their port budgets from the registers' mean
# clock arrival through the sign-off command's helper, which the chip owner
# does not have. This session loads the routed database with one corner's
# Liberty views and parasitics, exactly as make signoff-timing does for that
# mode and corner (flow/signoff_timing.tcl), so that the helper picks the same
# register clock pin, nearest the mean at that corner, and writes what was
# read with OpenSTA's write_sdc: clocks, uncertainties, derates, case
# analysis, port environment, exceptions and every port delay with its clock
# and that reference pin. No source line and no procedure is left in it.
#
# One file a corner: the pin nearest the mean differs between corners, and
# one pin for all corners lies several picoseconds off the mean at some
# corner (Run Record: Closure of the First Full Pass, section 3.20).

foreach name {DATABASE MODE SDC SPEF_DIR CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_sdc: $name is not set"
  }
}
set corner $::env(CORNER)
set lib_variable [string toupper $corner]_LIB_FILES
if {$corner ni {slow typ fast} || ![info exists ::env($lib_variable)] || $::env($lib_variable) eq ""} {
  error "views_sdc: no Liberty files for corner $corner ($lib_variable)"
}
set spef [file normalize [file join $::env(SPEF_DIR) $corner.spef]]
set sdc [file normalize $::env(SDC)]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Design, parasitics and the project's constraints
# ------------------------------------------------------------------------------

foreach lib $::env($lib_variable) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $spef

set ::clock_tree_built 1
uplevel #0 [list source $sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------------------------
# Reference pins chosen
# ------------------------------------------------------------------------------

# The helper notes each clock's chosen pin; one pin per clock is expected.
set chosen {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    dict lappend chosen $clock $pin
  }
}
if {![dict size $chosen]} {
  error "views_sdc: the constraints chose no reference pin (was the clock tree seen?)"
}
dict for {clock pins} $chosen {
  if {[llength [lsort -unique $pins]] != 1} {
    error "views_sdc: clock $clock has more than one reference pin: $pins"
  }
  puts "views_sdc: $::env(MODE) $clock reference pin [lindex $pins 0]"
}

# ------------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------------

set raw $::env(OUT).raw
write_sdc -no_timestamp -digits 6 $raw
set channel [open $raw]
set body [read $channel]
close $channel
file delete $raw

foreach {pattern what} {
  {(?n)^\s*source\s}      "a source line"
  {at_mean_arrival}       "the helper's at_mean_arrival"
  {mean_clock_arrival}    "the helper's mean_clock_arrival"
  {clock_arrival}         "the helper's namespace"
} {
  if {[regexp $pattern $body]} {
    error "views_sdc: write_sdc left $what in $::env(OUT)"
  }
}
foreach {pattern what} {
  {(?n)^create_clock }             "a clock"
  {(?n)^set_input_delay .*-reference_pin } "an input delay with a reference pin"
  {(?n)^set_output_delay .*-reference_pin } "an output delay with a reference pin"
} {
  if {![regexp $pattern $body]} {
    error "views_sdc: write_sdc wrote no $what"
  }
}

# The project's reason for each exception and case analysis: the comment
# lines right above it in the project's constraints, copied into the header.
set reasons {}
set channel [open $sdc]
set comment {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[string match "#*" $line] && ![string match "#*---*" $line] && ![string match "#*===*" $line]} {
    lappend comment [string trimleft [string range $line 1 end]]
  } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_clock_groups|set_disable_timing)\s} $line]} {
    lappend reasons [list $comment $line]
    set comment {}
  } else {
    set comment {}
  }
}
close $channel
if {![llength $reasons]} {
  error "views_sdc: no exception or case analysis found in $sdc"
}
foreach reason $reasons {
  if {![llength [lindex $reason 0]]} {
    error "views_sdc: no reason above [lindex $reason 1] in $sdc"
  }
}

set database [file normalize $::env(DATABASE)]
set digest [lindex [exec sha256sum $database] 0]
set design [[ord::get_db_block] getName]
set channel [open $::env(OUT) w]
puts $channel "###############################################################################"
puts $channel "# [file tail $::env(OUT)]   Hand-off constraints of the $design block, mode $::env(MODE), $corner corner"
puts $channel "#"
puts $channel "# Generated by make views (flow/views_sdc.tcl, OpenSTA write_sdc); do not edit."
puts $channel "# Constraints: [file tail [file dirname $sdc]]/[file tail $sdc] of the project."
puts $channel "# Database:    [file tail $database], SHA-256 $digest"
set handed {slow quail_aeq_rcmax.spef typ "the typical extraction" fast quail_aeq_rcmin.spef}
puts $channel "# Corner:      $corner, for this corner only, with [dict get $handed $corner]."
puts $channel "#              Each port delay counts from the register clock pin nearest"
puts $channel "#              the registers' mean clock arrival at this corner:"
dict for {clock pins} $chosen {
  puts $channel "#              $clock: [lindex $pins 0]"
}
puts $channel "# Clocks are propagated, and timed with on-chip variation as at sign-off."
puts $channel "#"
puts $channel "# Case analysis and exceptions of the mode, each with the reason that the"
puts $channel "# project's constraints give for it (as written there, before names are"
puts $channel "# resolved):"
foreach reason $reasons {
  lassign $reason comment command
  puts $channel "#"
  foreach text $comment {
    puts $channel "#   $text"
  }
  puts $channel "#   > $command"
}
puts $channel "###############################################################################"
puts $channel "set_units -time ns -capacitance pF"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
puts -nonewline $channel $body
close $channel
puts "views_sdc: wrote $::env(OUT)"
