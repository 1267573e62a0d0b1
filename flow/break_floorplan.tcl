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
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BROKEN)
