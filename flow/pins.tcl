# ==============================================================================
# pins.tcl   Signal pin placement by interface
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Positions are snapped to the tracks; the note on each pin is expected.
suppress_message PPL 70

# Port names in placement order along one edge, buses from bit 0 up.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places names from start along the edge (west and east go up, north and
# south go right) at a fixed pitch, on Metal3 across west and east and on
# Metal2 across north and south.
proc place_edge {edge names start pitch} {
  set block [ord::get_db_block]
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin placement: no port $name"
    }
    switch $edge {
      west  { set layer Metal3; set location [list 0.0 $position];                  set size {0.96 0.20} }
      east  { set layer Metal3; set location [list $plan::width $position];         set size {0.96 0.20} }
      north { set layer Metal2; set location [list $position $plan::height];        set size {0.20 0.96} }
      south { set layer Metal2; set location [list $position 0.0];                  set size {0.20 0.96} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# ------------------------------------------------------------------------------
# West: core clock and reset just above the keep-out, samples in the upper part
# ------------------------------------------------------------------------------

set west_clock [list clk_core rst_core_n]
set west_samples [concat smp_valid [bus_bits smp_i 10] [bus_bits smp_q 10]]

place_edge west $west_clock [expr {$plan::keepout + 30.0}] 8.4
place_edge west $west_samples [expr {$plan::keepout + 0.5 * ($plan::height - $plan::keepout)}] 4.2

# ------------------------------------------------------------------------------
# East: symbols above the SRAM columns
# ------------------------------------------------------------------------------

set east_symbols [concat sym_valid [bus_bits sym_i 12] [bus_bits sym_q 12] \
  [bus_bits sym_dec_i 5] [bus_bits sym_dec_q 5] sym_locked]

place_edge east $east_symbols [expr {[plan::sram_top] + 60.0}] 4.2

# ------------------------------------------------------------------------------
# North: register clock, reset and port east of the centre
# ------------------------------------------------------------------------------

set north_register [concat clk_reg rst_reg_n reg_req reg_we [bus_bits reg_addr 16] \
  [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]

place_edge north $north_register [expr {0.55 * $plan::width}] 4.8

# ------------------------------------------------------------------------------
# South: test ports east of the keep-out
# ------------------------------------------------------------------------------

set south_test [concat scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]

place_edge south $south_test [expr {$plan::keepout + 30.0}] 9.6

# ------------------------------------------------------------------------------
# Every signal port placed
# ------------------------------------------------------------------------------

set placed [concat $west_clock $west_samples $east_symbols $north_register $south_test]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pin placement: port [$bterm getName] has no place in the pin order"
  }
}
puts "pin placement: [llength $placed] ports placed"
