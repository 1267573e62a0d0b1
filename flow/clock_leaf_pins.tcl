# ==============================================================================
# clock_leaf_pins.tcl   Register clock pins that the ECO's clock round buffers
# ==============================================================================
#
# Run by make eco-clock ahead of the ECO's clock round (flow/eco.tcl,
# ECO_ROUND 5). Reads the routed database with the typical corner's Liberty
# views and parasitics only, so that each pin's slew is that corner's, and
# writes to OUT the register and macro clock pins (all_registers
# -clock_pins: flip-flops and SRAMs, not the clock gates) whose slew exceeds
# CLOCK_LEAF_SLEW (ns), one pin a line, worst first.
#
# Why: the base flow's tree hung a few registers on trunk nets of the
# register tree. On n3 (runs/closure.rst, section 3.26) two of them,
# u_symout/sym_valid on clknet_4_13_0_clk_core_regs (0.25 pF, a buf_8 about
# 600 um away) and g_bank[5].u_bank/men_q on clknet_4_9_0_clk_core_regs
# (0.33 pF), had 182.6 and 169.8 ps at their clock pins at the typical
# corner, where the sign-off's limit is 150 ps; the next register pin had
# 112 ps. Each pin listed here gets a leaf buffer of its own beside it.

foreach name {TYP_LIB_FILES DATABASE SPEF SDC CLOCK_LEAF_SLEW OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_leaf_pins: $name is not set"
  }
}
if {![string is double -strict $::env(CLOCK_LEAF_SLEW)] || $::env(CLOCK_LEAF_SLEW) <= 0} {
  error "clock_leaf_pins: CLOCK_LEAF_SLEW is '$::env(CLOCK_LEAF_SLEW)', not a time in ns"
}
suppress_message STA 1010

foreach lib $::env(TYP_LIB_FILES) {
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
# The SDC's arrival queries keep reduced net models; read the parasitics
# again so that every net has its extracted ones.
read_spef $::env(SPEF)

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "clock_leaf_pins: no register clock pin in $::env(DATABASE)"
}
set rows {}
set worst 0.0
foreach pin $pins {
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "clock_leaf_pins: [get_full_name $pin] has no $property ('$value')"
    }
    lappend slews $value
  }
  set slew [tcl::mathfunc::max {*}$slews]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::env(CLOCK_LEAF_SLEW)} {
    lappend rows [list $slew [get_full_name $pin]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

set channel [open $::env(OUT) w]
foreach row $rows {
  puts $channel [lindex $row 1]
}
close $channel
foreach row $rows {
  puts [format "clock_leaf_pins: %-60s %7.1f ps" [lindex $row 1] [expr {[lindex $row 0] * 1000}]]
}
puts [format "clock_leaf_pins: %d of %d register clock pins over %.1f ps at the typical corner (worst %.1f ps)" \
  [llength $rows] [llength $pins] [expr {$::env(CLOCK_LEAF_SLEW) * 1000}] [expr {$worst * 1000}]]
