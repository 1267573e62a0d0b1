# ==============================================================================
# stack_gap.tcl   No rail via stacks at the east end of channel 5
# ==============================================================================

# Every TopMetal1 strap joins each followpin of its net below it with a stack
# of Via1 to TopVia1 as wide as the strap (6 um, 14 cuts a level), so a strap
# puts a 6 um wall on Metal2 to Metal4 at every second row. The east VSS feed
# strap (x 2,560 to 2,566 um) crosses the east end of channel 5, where the
# readout gates of banks 10 and 11 and the chain's pipeline stage after bank
# 10 sit (flow/readout_place.tcl). Every router marker that the ECO stage
# left there lay on those stacks: all eleven after the reroute of run e13t
# (shorts with VSS on Metal2 to Metal4 at y 850.4, 865.5, 873.0 and 880.6 um),
# rel7's base route's last marker (Metal4, y 865.5 um) and the 192 of rel7's
# stalled second round (runs/closure.rst). The stacks of straps within the
# last 60 um of that channel go; the rows there keep their supply through the
# followpins from the next strap of each net (VSS at x 2,482 um) and through
# the Metal5 straps over the channel, whose own vias stay. The east VSS feed
# pads lie at y 472.5 and 1,417.5 um, far from this channel.

source [file join [file dirname [info script]] plan.tcl]

namespace eval stack_gap {
  variable channel 5
  variable reach 60.0
}

proc stack_gap::run {} {
  variable channel
  variable reach
  set block [ord::get_db_block]
  lassign [plan::channel_box $channel] cx1 cy1 cx2 cy2
  set x1 [plan::dbu [expr {$cx2 - $reach}]]
  # The rows beside the channel reach on into the east corridor
  # (flow/rows.tcl), under the corridor's own ground strap.
  set x2 [plan::dbu $plan::core_x2]
  set y1 [plan::dbu $cy1]
  set y2 [plan::dbu $cy2]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # Vias and pads within the span of a Metal5 strap (the grid's straps
    # run the width of the block) belong to that strap: its split cuts and
    # its vias up to the TopMetal1 strap.
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getDX] > [plan::dbu 100.0]} {
          lappend straps [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
    set doomed {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # A stack is its vias and its landing pads on Metal2 to Metal5.
        if {![$sbox isVia] && ([[$sbox getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}
                               || [$sbox getDX] > [plan::dbu 10.0])} {
          continue
        }
        if {[$sbox xMin] < $x1 || [$sbox xMax] > $x2 || [$sbox yMin] < $y1 || [$sbox yMax] > $y2} {
          continue
        }
        set on_strap 0
        foreach strap $straps {
          lassign $strap sy1 sy2
          if {[$sbox yMin] < $sy2 && $sy1 < [$sbox yMax]} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap} {
          lappend doomed $sbox
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts [format "stack gap: %d via and pad shapes removed in x %.2f to %.2f um, y %.2f to %.2f um" \
    $removed [plan::um $x1] [plan::um $x2] [plan::um $y1] [plan::um $y2]]
  if {$removed == 0} {
    error "stack gap: no via stack found at the east end of channel $channel"
  }
}

stack_gap::run
