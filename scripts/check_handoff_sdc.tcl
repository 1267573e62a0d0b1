# ==============================================================================
# check_handoff_sdc.tcl   A hand-off SDC times the hand-off views as sign-off did
# ==============================================================================

# One mode at one corner. A fresh session reads what the chip owner gets: the
# Liberty views of the kit, the hand-off netlist, the corner's SPEF and the
# hand-off SDC, and nothing of the project or of the sign-off command. The
# worst setup and hold slack of each path group (flow/timing_groups.tcl) must
# equal those of make signoff-timing on the same database within the
# tolerance. The file must also be plain SDC: no source line, no procedure,
# and the sign-off command's helper never loaded.
#
# Environment: NETLIST SPEF LIB_FILES SDC MODE CORNER REFERENCE (the groups
# file of make signoff-timing for the mode and corner), DIGEST (the SHA-256 of
# the database that signoff-timing read), TOLERANCE (ns).

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check-handoff-sdc: FAIL $::env(MODE) $::env(CORNER): $message"
}

foreach name {NETLIST SPEF LIB_FILES SDC MODE CORNER REFERENCE DIGEST TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check-handoff-sdc: $name is not set"
  }
}
foreach name {NETLIST SPEF SDC REFERENCE DIGEST} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    error "check-handoff-sdc: no file $::env($name) ($name)"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------

set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set number 0
foreach line [split $text \n] {
  incr number
  set command [lindex [regexp -inline {^\s*([A-Za-z_:][A-Za-z0-9_:]*)} $line] 1]
  if {$command in {source proc namespace load package}} {
    fail "line $number is a $command command: $line"
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
    if {[string first $word $line] >= 0 && ![string match "#*" [string trim $line]]} {
      fail "line $number names $word: $line"
    }
  }
}

# The header names the database the views came from.
if {![regexp {SHA-256 ([0-9a-f]{64})} $text -> written]} {
  fail "the header names no database digest"
} else {
  set channel [open $::env(DIGEST)]
  set timed [lindex [read $channel] 0]
  close $channel
  if {$written ne $timed} {
    fail "the SDC was written from database $written, make signoff-timing read $timed"
  }
}

# ------------------------------------------------------------------------------
# Fresh session
# ------------------------------------------------------------------------------

suppress_msg 1010 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design quail_aeq
read_spef $::env(SPEF)

set before [lsort [info commands]]
read_sdc $::env(SDC)
set added {}
foreach command [lsort [info commands]] {
  # Objects that the SDC's queries return are named like _0003cbb9..._p_Pin.
  if {$command ni $before && ![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $command]} {
    lappend added $command
  }
}
if {[llength $added]} {
  fail "reading the SDC defined commands: $added"
}
if {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""} {
  fail "the session holds the sign-off command's helper after reading the SDC"
}

# Tool settings of flow/signoff_timing.tcl, which are no SDC.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
# The loads and delays set after the SPEF are timed once it is read again.
read_spef $::env(SPEF)

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
  puts "check-handoff-sdc: $mode $corner: $bare drivers without parasitics (unloaded), $partial partial"
  if {$partial > 0} {
    fail "$partial drivers with partial parasitics from $::env(SPEF)"
  }
} else {
  fail "cannot read report_parasitic_annotation"
}

# ------------------------------------------------------------------------------
# Slack by group against make signoff-timing
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow timing_groups.tcl]

set reference {}
set channel [open $::env(REFERENCE)]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 7} continue
  lassign $line line_mode line_corner check group slack
  if {$line_mode eq $mode && $line_corner eq $corner} {
    dict set reference $check $group $slack
  }
}
close $channel
if {![dict size $reference]} {
  fail "no $mode $corner lines in $::env(REFERENCE)"
}

set compared 0
foreach line [::timing_groups::report $mode $corner] {
  lassign $line - - check group slack start end
  if {![dict exists $reference $check $group]} {
    fail "$check $group: no figure in $::env(REFERENCE)"
    continue
  }
  set timed [dict get $reference $check $group]
  incr compared
  if {$slack eq "none" || $timed eq "none"} {
    if {$slack ne $timed} {
      fail "$check $group: hand-off $slack, signoff-timing $timed"
    } else {
      puts [format "check-handoff-sdc: %-5s %-4s %-5s %-8s hand-off none, signoff-timing none" $mode $corner $check $group]
    }
    continue
  }
  set difference [expr {$slack - $timed}]
  set verdict [expr {abs($difference) <= $tolerance + 1e-9 ? "ok" : "over"}]
  puts [format "check-handoff-sdc: %-5s %-4s %-5s %-8s hand-off %+.4f, signoff-timing %+.4f ns, difference %+.1f ps %s (from %s to %s)" \
          $mode $corner $check $group $slack $timed [expr {1000 * $difference}] $verdict $start $end]
  if {$verdict ne "ok"} {
    fail "$check $group differs by [format %.1f [expr {1000 * $difference}]] ps (over [expr {1000 * $tolerance}] ps)"
  }
}
if {$compared != [dict size [dict get $reference setup]] + [dict size [dict get $reference hold]]} {
  fail "compared $compared groups, $::env(REFERENCE) has more"
}

if {[llength $failures]} {
  puts "check-handoff-sdc: FAIL $mode $corner: [llength $failures] failures"
  exit 1
}
puts "check-handoff-sdc: PASS $mode $corner: $compared group figures within [expr {1000 * $tolerance}] ps of signoff-timing"
