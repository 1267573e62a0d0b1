# ==============================================================================
# clock_hold.tcl   Hold at the registers behind rerouted clock nets
# ==============================================================================

foreach name {DATABASE SPEF SDC LIB_FILES NETS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_hold: $name is not set"
  }
}
suppress_message STA 1010

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
uplevel #0 [list source $::env(SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# Register clock pins behind a net, through the tree's buffers and gates
proc sinks_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set block [ord::get_db_block]
set channel [open $::env(NETS)]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel

set out [open $::env(OUT) w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock_hold: no net $name in $::env(DATABASE)"
  }
  set registers [sinks_of $net]
  set to_pins {}
  set from_pins {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD}} {
        lappend to_pins $pin
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend from_pins $pin
      }
    }
  }
  set worst_to ""
  set worst_from ""
  if {[llength $to_pins]} {
    set path [lindex [find_timing_paths -path_delay min -to $to_pins -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      set worst_to [format %.3f [get_property $path slack]]
    }
  }
  if {[llength $from_pins]} {
    set path [lindex [find_timing_paths -path_delay min -from $from_pins -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      set worst_from [format %.3f [get_property $path slack]]
    }
  }
  puts $out [format "%-48s registers %5d  hold to %8s ns  hold from %8s ns" $name [llength $registers] \
    [expr {$worst_to eq "" ? "none" : $worst_to}] [expr {$worst_from eq "" ? "none" : $worst_from}]]
}
close $out
puts "clock_hold: [llength $names] clock nets of $::env(DATABASE)"
