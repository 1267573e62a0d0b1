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

# The spine carries wires only, up to the top of the columns; the BIST
# controller sits at its top end, above the columns. A soft blockage keeps
# the placer out while repair buffers may still land there. (Ending 250 um
# lower, it let the placer fill the spine's top, where the bank bus, the
# clock trunk and the fail lines all enter, and global routing overflowed
# there in run r6.)
set spine [odb::dbBlockage_create $block {*}[box_dbu [plan::spine_box]]]
$spine setSoft

# The spine's mouth above the columns is kept clear as well, 40 um high and
# 30 um wider on each side: in runs r8 to r11 the placer packed error-path,
# raster and clock cells right at it, and the last 70 of global route
# overflow sat there.
lassign [plan::spine_box] spine_x1 spine_y1 spine_x2 spine_y2
set mouth [odb::dbBlockage_create $block {*}[box_dbu [list [expr {$spine_x1 - 30.0}] $spine_y2 \
  [expr {$spine_x2 + 30.0}] [expr {$spine_y2 + 40.0}]]]]
$mouth setSoft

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
