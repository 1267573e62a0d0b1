# ==============================================================================
# guides.tcl   Channel and spine blockages
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc box_dbu {box} {
  lassign $box x1 y1 x2 y2
  return [list [plan::dbu $x1] [plan::dbu $y1] [plan::dbu $x2] [plan::dbu $y2]]
}

# ------------------------------------------------------------------------------
# Channel and spine blockages
# ------------------------------------------------------------------------------

# The spine below the BIST controller carries wires only. A soft blockage
# keeps the placer out while repair buffers may still land there.
lassign [plan::spine_box] spine_x1 spine_y1 spine_x2 spine_y2
set spine [odb::dbBlockage_create $block {*}[box_dbu [list $spine_x1 $spine_y1 $spine_x2 [expr {[plan::sram_top] - 250.0}]]]]
$spine setSoft

# The one-row gaps between back-to-back banks take no cells.
lassign [plan::sram_size] sram_w sram_h
foreach column [plan::sram_columns] {
  set rows [plan::sram_rows]
  for {set pair 0} {$pair < 3} {incr pair} {
    set gap_y1 [expr {[lindex [lindex $rows $pair] 1] + $sram_h}]
    set gap_y2 [lindex [lindex $rows [expr {$pair + 1}]] 0]
    odb::dbBlockage_create $block {*}[box_dbu [list $column $gap_y1 [expr {$column + $sram_w}] $gap_y2]]
  }
}
