# ==============================================================================
# rows.tcl   Row cutting at macros and the keep-out
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# The kit's NW.b1 asks for 1.8 um of PWell between NWells of different nets.
# The SRAM's NWell fills its outline and reaches 0.225 um below it, and a
# cell's NWell reaches 0.39 um past its row and 0.24 um past its sides, so
# rows keep 1.8 + 0.225 + 0.39 = 2.415 um from a bank on every side.
set nwell_halo 2.5
cut_rows -halo_width_x $nwell_halo -halo_width_y $nwell_halo

# Rows reaching into the keep-out are shortened to start east of it, so that
# neither cells nor followpins enter the square.
set keepout [plan::dbu $plan::keepout]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $keepout} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set x_end [$box xMax]
  set x_start [expr {[$box xMin] + int(ceil(double($keepout - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {($x_end - $x_start) / $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient $direction $sites $site_width
  }
  incr cut
}
puts "rows: $cut rows shortened at the keep-out"

# Rows beside the east column stop at the corridor, which carries wires only:
# no cells, and no followpins that the grid would have to reach.
lassign [plan::corridor_box] corridor_x1 corridor_y1 corridor_x2 corridor_y2
set corridor_x1 [plan::dbu $corridor_x1]
set corridor_y1 [plan::dbu $corridor_y1]
set corridor_y2 [plan::dbu $corridor_y2]
# Beside channel 5 the corridor keeps its rows for the east column's readout
# pipeline stage (flow/readout_place.tcl), and beside the channel itself for
# the channel's east end: there the readout gates of banks 10 and 11, their
# select trees and the stage's inputs met the corridor's edge, and timing
# repair packed the last 60 x 40 um to 96% of its sites (rel9's base route:
# 50% after global placement, 80% after the tree, 95% after global route).
# The ECO then found no free site near a resized gate there and moved five
# of them 30 to 60 um away (run s16), and every router marker of its rounds
# lay in that place (runs/closure.rst, section 3.17).
lassign [plan::stage_span 5] stage_y1 stage_y2
lassign [plan::channel_box 5] channel_x1 channel_y1 channel_x2 channel_y2
set channel_y1 [plan::dbu $channel_y1]
set stage_y1 [plan::dbu $stage_y1]
set stage_y2 [plan::dbu $stage_y2]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $corridor_x1 || [$box yMax] <= $corridor_y1 || [$box yMin] >= $corridor_y2} {
    continue
  }
  if {[$box xMin] >= $corridor_x1 && [$box yMin] >= $stage_y1 && [$box yMax] <= $stage_y2} {
    continue
  }
  # Only the channel's own rows reach on: a row that the banks' halo cut
  # has its piece in the corridor alone, and that piece's far rail would
  # join nothing once the stack gap takes the corridor strap's stacks (the
  # first form of this change left the ground rail of the row above bank
  # 10's halo unconnected: PSM-0069 in CI on 6b2006a).
  if {[$box xMin] < $corridor_x1 && [$box yMin] >= $channel_y1 && [$box yMax] <= $stage_y1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set x_start [$box xMin]
  set sites [expr {($corridor_x1 - $x_start) / $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient $direction $sites $site_width
  }
  incr cut
}
puts "rows: $cut rows cut at the east corridor"

# The spine has no rows either. Its Metal1 followpins would bring a Metal1 to
# TopMetal1 via stack under each of its two TopMetal1 straps at every row,
# which took about 48 of its vertical Metal2 and Metal4 tracks where the bank
# bus, the clock trunk and the fail lines enter the columns (run r7).
lassign [plan::spine_box] spine_x1 spine_y1 spine_x2 spine_y2
set spine_x1 [plan::dbu $spine_x1]
set spine_x2 [plan::dbu $spine_x2]
set spine_y1 [plan::dbu $spine_y1]
set spine_y2 [plan::dbu $spine_y2]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $spine_x1 || [$box xMin] >= $spine_x2 || [$box yMax] <= $spine_y1 || [$box yMin] >= $spine_y2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set x_start [$box xMin]
  set x_end [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  # the part west of the spine, and the part east of it
  set west_sites [expr {($spine_x1 - $x_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block $name $site $x_start $y $orient $direction $west_sites $site_width
  }
  set east_start [expr {$x_start + int(ceil(double($spine_x2 - $x_start) / $site_width)) * $site_width}]
  set east_sites [expr {($x_end - $east_start) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block "${name}_east" $site $east_start $y $orient $direction $east_sites $site_width
  }
  incr cut
}
puts "rows: $cut rows cut at the spine"
