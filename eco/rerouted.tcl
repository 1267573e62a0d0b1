# ==============================================================================
# rerouted.tcl   Nets whose wiring the patch changed
# ==============================================================================

foreach name {START_ODB FINAL_ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rerouted: $name is not set"
  }
}

# Every wire shape and via of each signal net, in a canonical order
proc wiring {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend shapes [list s [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [odb::getWireShapes $wire] {
        set layer [$shape getTechLayer]
        set via [expr {[$shape isVia] ? ([$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : "v") : ""}]
        lappend shapes [list $via [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set found [$net getName] [list [$net getSigType] [lsort $shapes]]
  }
  return $found
}

set db_start [odb::dbDatabase_create]
odb::read_db $db_start $::env(START_ODB)
set start [wiring [[$db_start getChip] getBlock]]
set db_final [odb::dbDatabase_create]
odb::read_db $db_final $::env(FINAL_ODB)
set final [wiring [[$db_final getChip] getBlock]]

set changed {}
set clocks {}
set added 0
dict for {name record} $final {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $start $name] 1] ne [lindex $record 1]} {
    lappend changed $name
    if {[lindex $record 0] eq "CLOCK"} {
      lappend clocks $name
    }
  }
}
set gone 0
dict for {name record} $start {
  if {![dict exists $final $name]} {
    incr gone
  }
}

set channel [open $::env(OUT) w]
puts $channel "rerouted: [llength $changed] start nets with other wiring, $added new nets, $gone start nets gone,\
  [llength $clocks] clock nets among the rerouted"
foreach name $clocks {
  puts $channel "clock $name"
}
foreach name $changed {
  puts $channel "net $name"
}
close $channel
puts "rerouted: [llength $changed] start nets with other wiring ([llength $clocks] clock nets), $added new, $gone gone"
