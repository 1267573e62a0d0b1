# ==============================================================================
# cts_pre.tcl   SRAM clock pins held off the tree
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# The SRAM clock pins are scheduled ahead of the channel registers after the
# tree is built, so the tree builder must not balance them with the registers.
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan::sram_master} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    incr detached
  }
}
puts "clock schedule: $detached SRAM clock pins held off the tree"
