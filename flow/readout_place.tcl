# ==============================================================================
# readout_place.tcl   Readout chain gates at the outer end of their channel
# ==============================================================================

# Each bank ORs its DOUT word onto its column's readout bus (aeq_bank). Left
# to the global placer, the gate of bit i sits under DOUT pin i, so every hop
# from one channel to the next runs straight up over an SRAM, where global
# routing has no vertical capacity (runs r1 and r2). The gates of each
# channel's two banks are moved here to the outer end of the channel, so that
# the words run along the channel on the horizontal layers and the hops climb
# beside the column: the west column's in the logic west of it, the east
# column's in the corridor east of it, which leaves the spine to the bank bus.
# Detailed placement legalizes them.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

set moved {}
foreach net [$block getNets] {
  if {![regexp {^bank_chain\\?\[([0-9]+)\\?\]$} [$net getName] -> bit]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "readout placement: [$net getName] has no driver"
  }
  set bank [plan::bank_of [$driver getName]]
  if {$bank != $bit / 64} {
    error "readout placement: [$net getName] is driven by [$driver getName], not by bank [expr {$bit / 64}]"
  }
  dict lappend moved [expr {$bank / 2}] $driver
}
if {[dict size $moved] != 8} {
  error "readout placement: found chain gates in [dict size $moved] channels, expected 8"
}

dict for {channel gates} $moved {
  lassign [plan::channel_box $channel] x1 y1 x2 y2
  set y0 [expr {($y1 + $y2) / 2.0 - 30.0}]
  set index 0
  foreach inst $gates {
    if {$channel < 4} {
      set x [expr {$x1 + 5.0 + ($index % 8) * 4.0}]
    } else {
      set x [expr {$x2 - 9.0 - ($index % 8) * 4.0}]
    }
    set y [expr {$y0 + ($index / 8) * $plan::row_height}]
    $inst setLocation [plan::dbu $x] [plan::dbu $y]
    incr index
  }
  puts [format "readout placement: channel %d, %d chain gates at x %.1f um, y %.1f to %.1f um" \
    $channel [llength $gates] $x $y0 [expr {$y0 + 16 * $plan::row_height}]]
}
