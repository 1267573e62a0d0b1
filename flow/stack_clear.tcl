# ==============================================================================
# stack_clear.tcl   Keep small signal pins out from under the grid's via stacks
# ==============================================================================
#
# The grid joins each followpin to the Metal5 strap over it with a Metal1 to
# Metal5 via stack every 28.8 um (flow/pdn.tcl). Each stack leaves a Metal2
# pad of 0.2 x 0.72 um on the rail. In runs s1, rel3 and rel5 every router
# marker that stayed, each Metal2 spacing error of the kit's deck and each
# LVS short sat where the small A2 pin of an sg13g2_a21o_1 lay under such a
# pad (runs/closure.rst, section 3.7): every Via1 on that pin puts its Metal2
# within the 0.21 um spacing of the pad.
#
# stack_clear finds each placed cell with a signal pin of which no point
# (inside the 0.1 um Via1 enclosure) lies 0.6 um or more from a grid pad on
# Metal2, and mirrors it about its vertical axis (R0 and MY, MX and R180),
# which keeps its footprint, its row and the legality of the placement. A
# cell for which neither orientation clears every pin is listed and counted.
# Returns the number of cells left with a pin under a pad.
#
# The detailed placer sets every cell that it may move back to its row's
# orientation, even where it moves nothing (seen on rel5's database: all
# nine mirrored cells were back after one detailed_placement). It runs again
# after the tree's repair, after the global-route repair, with each antenna
# diode and in the ECO stage, so a mirrored cell is LOCKED, which the placer
# leaves where and as it stands. LOCKED cells are checked too, since repair
# may resize them.

namespace eval stack_clear {
  variable clearance 0.6
  variable enclosure 0.1
  variable bin 10.0
  # Names of the cells that the last run mirrored
  variable mirrored {}
}

# Metal2 shapes of the supply nets, binned by x and y (um)
proc stack_clear::pads {block} {
  variable bin
  set dbu [$block getDbUnitsPerMicron]
  set pads [dict create]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "stack_clear: no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] ne "Metal2"} {
          continue
        }
        set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr count
        lassign $rect x1 y1 x2 y2
        for {set bx [expr {int(floor($x1 / $bin))}]} {$bx <= int(floor($x2 / $bin))} {incr bx} {
          for {set by [expr {int(floor($y1 / $bin))}]} {$by <= int(floor($y2 / $bin))} {incr by} {
            dict lappend pads "$bx,$by" $rect
          }
        }
      }
    }
  }
  return [list $count $pads]
}

# Distance from point to rectangle
proc stack_clear::distance {x y rect} {
  lassign $rect x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Pin rectangles of a master at a placement box and orientation (um)
proc stack_clear::pin_rects {master x0 y0 orient dbu} {
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rects {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set lx1 [expr {[$box xMin] / double($dbu)}]
        set ly1 [expr {[$box yMin] / double($dbu)}]
        set lx2 [expr {[$box xMax] / double($dbu)}]
        set ly2 [expr {[$box yMax] / double($dbu)}]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $lx2}] [expr {$width - $lx1}]] lx1 lx2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $ly2}] [expr {$height - $ly1}]] ly1 ly2
        }
        lappend rects [list [expr {$x0 + $lx1}] [expr {$y0 + $ly1}] [expr {$x0 + $lx2}] [expr {$y0 + $ly2}]]
      }
    }
    if {[llength $rects] > 0} {
      lappend pins [$mterm getName] $rects
    }
  }
  return $pins
}

# Pins of which every Via1 position lies closer than the clearance to a pad
proc stack_clear::blocked_pins {pins pads} {
  variable clearance
  variable enclosure
  variable bin
  set blocked {}
  foreach {name rects} $pins {
    set near {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      for {set bx [expr {int(floor(($x1 - $clearance) / $bin))}]} {$bx <= int(floor(($x2 + $clearance) / $bin))} {incr bx} {
        for {set by [expr {int(floor(($y1 - $clearance) / $bin))}]} {$by <= int(floor(($y2 + $clearance) / $bin))} {incr by} {
          if {[dict exists $pads "$bx,$by"]} {
            lappend near {*}[dict get $pads "$bx,$by"]
          }
        }
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set free 0
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      set x1 [expr {$x1 + $enclosure}]
      set y1 [expr {$y1 + $enclosure}]
      set x2 [expr {max($x1, $x2 - $enclosure)}]
      set y2 [expr {max($y1, $y2 - $enclosure)}]
      # The distance to the nearest pad is largest at a corner of the region
      # where a Via1 may stand, unless two pads flank it; the corners and the
      # middle are tested.
      foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] {
        set nearest 1e9
        foreach pad $near {
          set nearest [expr {min($nearest, [distance $x $y $pad])}]
        }
        if {$nearest >= $clearance} {
          set free 1
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      lappend blocked $name
    }
  }
  return $blocked
}

proc stack_clear::run {{label ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pads $block] pad_count pads
  if {$pad_count == 0} {
    error "stack_clear: the grid has no Metal2 shapes"
  }
  variable mirrored
  set mirrored {}
  set mirror [dict create R0 MY MY R0 MX R180 R180 MX]
  set checked 0
  set flipped 0
  set left {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED} || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set orient [$inst getOrient]
    if {![dict exists $mirror $orient]} {
      continue
    }
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set x0 [expr {[$bbox xMin] / double($dbu)}]
    set y0 [expr {[$bbox yMin] / double($dbu)}]
    set blocked [blocked_pins [pin_rects $master $x0 $y0 $orient $dbu] $pads]
    if {[llength $blocked] == 0} {
      continue
    }
    incr checked
    set other [dict get $mirror $orient]
    set blocked_other [blocked_pins [pin_rects $master $x0 $y0 $other $dbu] $pads]
    if {[llength $blocked_other] == 0} {
      set x [$bbox xMin]
      set y [$bbox yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient $other
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set check [$inst getBBox]
      if {[$check xMin] != $x || [$check yMin] != $y} {
        error "stack_clear: [$inst getName] moved when mirrored"
      }
      incr flipped
      lappend mirrored [$inst getName]
      puts "stack_clear $label: mirrored [$inst getName] ([$master getName] $orient to $other at [format {%.2f %.2f} $x0 $y0]: $blocked)"
    } else {
      lappend left "[$inst getName] ([$master getName] $orient at [format {%.2f %.2f} $x0 $y0]: $blocked)"
    }
  }
  puts "stack_clear $label: $pad_count grid pads on Metal2, $checked cells with a pin under a pad, $flipped mirrored, [llength $left] left"
  foreach line $left {
    puts "stack_clear $label: left $line"
  }
  return [llength $left]
}
