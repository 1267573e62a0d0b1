# ==============================================================================
# macros.tcl   SRAM bank placement in two columns of pairs
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Banks by their RTL index
# ------------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan::sram_master} {
    continue
  }
  set bank [plan::bank_of [$inst getName]]
  if {$bank < 0 || [dict exists $banks $bank]} {
    error "macro placement: [$inst getName] is not a distinct g_bank\[b\] SRAM"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 16} {
  error "macro placement: found [dict size $banks] $plan::sram_master instances, expected 16"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach site [plan::sram_sites] {
  lassign $site bank x y orientation
  set inst [dict get $banks $bank]
  $inst setOrient $orientation
  $inst setLocation [plan::dbu $x] [plan::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro placement: bank %2d at (%8.2f, %8.2f) %s" $bank $x $y $orientation]
}
