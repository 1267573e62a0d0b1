# ==============================================================================
# pads.tcl   Supply feed pads on TopMetal1
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]

# Each rail gets one supply pin with a 30 um square on its own strap under each
# of the chip's five via arrays. These are the block's only supply pins.
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}

set half [expr {$plan::pad_size / 2.0}]
foreach pad [plan::supply_pads] {
  lassign $pad net_name x y
  set bterm [$block findBTerm $net_name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer \
    [plan::dbu [expr {$x - $half}]] [plan::dbu [expr {$y - $half}]] \
    [plan::dbu [expr {$x + $half}]] [plan::dbu [expr {$y + $half}]]
  $pin setPlacementStatus FIRM

  # The pad must land on a strap of its own rail.
  set covered 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      if {[$sbox xMin] <= [plan::dbu $x] && [$sbox xMax] >= [plan::dbu $x] &&
          [$sbox yMin] <= [plan::dbu [expr {$y - $half}]] && [$sbox yMax] >= [plan::dbu [expr {$y - $half}]]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    error "feed pad $net_name at ($x, $y) is on no $net_name TopMetal1 strap"
  }
  puts [format "feed pad %-3s at (%8.2f, %8.2f)" $net_name $x $y]
}

# No rail via stacks at the east end of channel 5 (flow/stack_gap.tcl).
source [file join [file dirname [info script]] stack_gap.tcl]
