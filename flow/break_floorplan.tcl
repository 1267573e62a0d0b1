# ==============================================================================
# break_floorplan.tcl   Faulty database copies for the floorplan check
# ==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]

switch $::env(FAULT) {
  rotated_macro {
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to R180"
        break
      }
    }
  }
  moved_pin {
    place_pin -pin_name {smp_i[0]} -layer Metal2 -location {1200.0 0.0} -pin_size {0.20 0.96} -force_to_die_boundary
    puts "fault: smp_i\[0\] moved to the south edge"
  }
  keepout_wire -
  topmetal2_wire {
    # A routed segment of a signal net: inside the keep-out on Metal3, or
    # outside it on TopMetal2, which no signal may use.
    set net [$block findNet scan_en]
    set tech [[ord::get_db] getTech]
    if {$::env(FAULT) eq "keepout_wire"} {
      set layer [$tech findLayer Metal3]
      set points {100000 200000 300000 200000}
    } else {
      set layer [$tech findLayer TopMetal2]
      set points {1200000 1500000 1400000 1500000}
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [lindex $points 0] [lindex $points 1]
    $encoder addPoint [lindex $points 2] [lindex $points 3]
    $encoder end
    puts "fault: scan_en routed on [$layer getName] from ([lindex $points 0], [lindex $points 1]) to ([lindex $points 2], [lindex $points 3]) dbu"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BROKEN)
