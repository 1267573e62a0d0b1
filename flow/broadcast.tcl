# ==============================================================================
# broadcast.tcl   One buffer per channel on nets that reach several channels
# ==============================================================================

# The SRAMs block Metal2 and Metal4 over their whole area, so a net between
# two channels of one column has to climb beside the column. Repair and the
# tree builder cluster loads by distance alone: their buffers drove loads in
# two or three stacked channels at one x, and global routing then overflowed
# by thousands of edges over the SRAMs (runs r3, r4; the bank bus, the BIST
# bus, resets and scan enable). Here, after global placement, every signal
# net with loads in a channel and pins elsewhere gets a buffer at that
# channel's spine end that takes the channel's loads. The net's own pins then
# meet in the spine, and repair and legalization work from there.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set buffer_cell sg13g2_buf_4

# Channel boxes, with the spine end of each as the buffer's place
set ::broadcast_channels {}
for {set channel 0} {$channel < 8} {incr channel} {
  lassign [plan::channel_box $channel] x1 y1 x2 y2
  set mouth_x [expr {$channel < 4 ? $x2 - 6.0 : $x1 + 2.0}]
  lappend ::broadcast_channels [list $channel [plan::dbu $x1] [plan::dbu $y1] [plan::dbu $x2] [plan::dbu $y2] \
    $mouth_x [expr {($y1 + $y2) / 2.0}]]
}

proc channel_of {inst} {

  lassign [$inst getLocation] x y
  foreach entry $::broadcast_channels {
    lassign $entry channel x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $channel
    }
  }
  return -1
}

# Cells of other units that the placer drew into a channel (the raster's bank
# bus registers and CSR read logic, about 200 cells in the top channels in
# run r5) move to the band above the columns, at the same x. Their nets to
# the logic above otherwise crossed the top SRAM row.
set top [plan::sram_top]
lassign [plan::sram_size] sram_w sram_h
set x_low [lindex [plan::sram_columns] 0]
set x_high [expr {[lindex [plan::sram_columns] 1] + $sram_w}]
set lifted 0
foreach inst [$block getInsts] {
  set unit [plan::unit_of [$inst getName]]
  if {[[$inst getMaster] isBlock] || $unit eq "" || [string match g_bank* $unit]} {
    continue
  }
  if {[channel_of $inst] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {min(max([plan::um $x], $x_low), $x_high - 10.0)}]
  # above the 40 um mouth of the spine that guides.tcl keeps clear
  set y [expr {$top + 45.0 + ($lifted % 10) * $plan::row_height}]
  $inst setLocation [plan::dbu $x] [plan::dbu $y]
  incr lifted
}
puts "broadcast: $lifted cells of other units moved from the channels to above the columns"

# Loads of a net through the buffers that placement's repair put on it
proc tree_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength $buffers] < 10000} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        lappend buffers [$inst getName]
        set loads [concat $loads [tree_loads $out buffers]]
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

set plans {}
set removed {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} {
    continue
  }
  # roots only: nets not driven by a buffer of a tree
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffers {}
  set loads [tree_loads $net buffers]
  set groups {}
  set clock 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" || $pin eq "GATE" || $pin eq "GATE_N"} {
      set clock 1
      break
    }
    set channel [channel_of $inst]
    if {$channel >= 0} {
      dict lappend groups $channel $iterm
    }
  }
  # The driver's own channel keeps its loads on the driver's net.
  set driver_channel [expr {$driver eq "NULL" ? -1 : [channel_of [$driver getInst]]}]
  if {$driver_channel >= 0} {
    set groups [dict remove $groups $driver_channel]
  }
  if {$clock || [dict size $groups] < 2} {
    continue
  }
  lappend plans [list $driver [$net getName] $groups]
  set removed [concat $removed $buffers]
}

# The trees' buffers go, so that their loads hang on the root net again.
# They get plain names first: the timer does not find some generated names
# with escaped brackets.
set index 0
set names {}
foreach name $removed {
  set inst [$block findInst $name]
  $inst rename "broadcast_removed_$index"
  lappend names "broadcast_removed_$index"
  incr index
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left > 0} {
  error "broadcast: $left placement buffers were not removed"
}
puts "broadcast: removed [llength $removed] placement buffers on [llength $plans] nets"

set master [[ord::get_db] findMaster $buffer_cell]
set inserted 0
foreach plan $plans {
  lassign $plan driver net_name groups
  set net [expr {$driver eq "NULL" ? [$block findNet $net_name] : [$driver getNet]}]
  if {$net eq "NULL"} {
    error "broadcast: net $net_name is gone after buffer removal"
  }
  dict for {channel iterms} $groups {
    lassign [lindex $::broadcast_channels $channel] - - - - - mouth_x mouth_y
    set name "broadcast_${inserted}"
    set buffer [odb::dbInst_create $block $master $name]
    set channel_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $channel_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $channel_net
    $buffer setLocation [plan::dbu $mouth_x] [plan::dbu $mouth_y]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
puts "broadcast: $inserted channel buffers on [llength $plans] nets"
