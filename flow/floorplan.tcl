# ==============================================================================
# floorplan.tcl   Scan flop swap and PLL keep-out
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------------------

# Every register becomes sg13g2_sdfrbpq_1 with its scan enable on scan_en.
# The swap runs before the power grid is built, as scan_replace would have to.
set plain_flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop  [$db findMaster sg13g2_sdfrbpq_1]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] && $master ne "sg13g2_dfrbpq_1"} {
    error "register [$inst getName] is a $master; only sg13g2_dfrbpq_1 can be swapped"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain_flop} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers now sg13g2_sdfrbpq_1"

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

# The southwest square belongs to the sampling clock's PLL: no cells and no
# shapes of the block on Metal1 to TopMetal1.
set side [plan::dbu $plan::keepout]
odb::dbBlockage_create $block 0 0 $side $side
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 0 $side $side
}
puts "keep-out: [format %.2f $plan::keepout] um square at the southwest corner"
