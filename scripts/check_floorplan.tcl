# ==============================================================================
# check_floorplan.tcl   Floorplan and scan rules on a placed database
# ==============================================================================

read_db $::env(DATABASE)
source [file join [file dirname [info script]] .. flow plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "PASS: $message"
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc um_box {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [plan::um [$box xMin]] [plan::um [$box yMin]] \
    [plan::um [$box xMax]] [plan::um [$box yMax]]]
}

set width_dbu  [plan::dbu $plan::width]
set height_dbu [plan::dbu $plan::height]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $width_dbu || [$die yMax] != $height_dbu} {
  fail "die [um_box $die] is not the configured ${plan::width} x ${plan::height} um outline"
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout [plan::dbu $plan::keepout]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] 0 0 $keepout $keepout]} {
    if {$intruders < 5} {
      fail "cell [$inst getName] at [um_box [$inst getBBox]] lies in the keep-out"
    }
    incr intruders
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $keepout $keepout]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}

set shapes 0
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps $sbox 0 0 $keepout $keepout]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Routed segments and vias, path by path (dbWire has no shape list)
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        if {[overlaps [[$wire_shape cget -shape] getBox] 0 0 $keepout $keepout]} {
          incr shapes
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box 0 0 $keepout $keepout]} {
        incr shapes
      }
    }
  }
}
if {$shapes > 0} {
  fail "$shapes wire, strap, via or pin shapes lie in the keep-out"
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no hard placement blockage covers the keep-out"
}
foreach layer_name $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage covers the keep-out on $layer_name"
  }
}
if {$intruders == 0 && $shapes == 0} {
  pass [format "keep-out %.2f um square holds no cell and no shape on %s" $plan::keepout [join $keepout_layers ,]]
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

# {pattern edge low high}: each interface's edge and the span along it (um).
set pin_rules [list \
  [list {smp_*}      west  $plan::keepout $plan::height] \
  [list {clk_core}   west  $plan::keepout $plan::height] \
  [list {rst_core_n} west  $plan::keepout $plan::height] \
  [list {sym_*}      east  [expr {$plan::height / 2.0}] $plan::height] \
  [list {reg_*}      north [expr {$plan::width / 2.0}] $plan::width] \
  [list {clk_reg}    north [expr {$plan::width / 2.0}] $plan::width] \
  [list {rst_reg_n}  north [expr {$plan::width / 2.0}] $plan::width] \
  [list {scan_*}     south $plan::keepout $plan::width] \
  [list {test_mode}  south $plan::keepout $plan::width]]

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name belongs to no interface of the pin plan"
    incr pin_faults
    continue
  }
  lassign $rule pattern edge low high
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name is not placed"
    incr pin_faults
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $signal_layers $layer] < 0} {
        fail "port $name is on $layer, outside Metal2 to Metal5"
        incr pin_faults
      }
      set cx [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west  { set on_edge [expr {[$box xMin] == 0}];             set along $cy }
        east  { set on_edge [expr {[$box xMax] == $width_dbu}];    set along $cy }
        north { set on_edge [expr {[$box yMax] == $height_dbu}];   set along $cx }
        south { set on_edge [expr {[$box yMin] == 0}];             set along $cx }
      }
      if {!$on_edge || $along < $low || $along > $high} {
        fail [format "port %s at (%.2f, %.2f) is not on the %s edge between %.1f and %.1f um" \
          $name $cx $cy $edge $low $high]
        incr pin_faults
      }
    }
  }
  incr pin_count
}
if {$pin_faults == 0} {
  pass "$pin_count signal ports on their interface's edge, on Metal2 to Metal5"
}

# ------------------------------------------------------------------------------
# SRAM banks
# ------------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] ne $plan::sram_master} {
    fail "macro $name is a [[$inst getMaster] getName]"
    incr macro_faults
  }
  if {$orient ne "R0" && $orient ne "MX"} {
    fail "macro $name has orientation $orient, only R0 and MX are allowed"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    fail "macro $name at [um_box $box] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name at [um_box $box] leaves the die"
    incr macro_faults
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}

# Bank b must sit where the plan puts it: two columns of four facing pairs.
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16 banks"
  incr macro_faults
} else {
  set sites {}
  foreach site [plan::sram_sites] {
    lassign $site bank x y orientation
    dict set sites $bank [list [plan::dbu $x] [plan::dbu $y] $orientation]
  }
  foreach inst $macros {
    set bank [plan::bank_of [$inst getName]]
    if {![dict exists $sites $bank]} {
      fail "macro [$inst getName] is no bank g_bank\[0..15\]"
      incr macro_faults
      continue
    }
    lassign [dict get $sites $bank] x y orientation
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
      fail [format "bank %d at (%.2f, %.2f) %s, the plan has (%.2f, %.2f) %s" $bank \
        [plan::um [$box xMin]] [plan::um [$box yMin]] [$inst getOrient] [plan::um $x] [plan::um $y] $orientation]
      incr macro_faults
    }
  }

  # Geometry of the arrangement itself, independent of the table above.
  set columns {}
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  if {[dict size $columns] != 2} {
    fail "banks stand in [dict size $columns] columns, expected 2"
    incr macro_faults
  } else {
    lassign [lsort -integer [dict keys $columns]] west east
    set spine [plan::um [expr {$east - $west - [[[lindex $macros 0] getMaster] getWidth]}]]
    if {$spine < 40.0 || $spine > 80.0} {
      fail [format "spine between the columns is %.2f um, the plan has about 60" $spine]
      incr macro_faults
    }
    dict for {x members} $columns {
      set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
      if {[llength $stack] != 8} {
        fail "column at [plan::um $x] um holds [llength $stack] banks, expected 8"
        incr macro_faults
        continue
      }
      for {set pair 0} {$pair < 4} {incr pair} {
        set lower [lindex $stack [expr {2 * $pair}]]
        set upper [lindex $stack [expr {2 * $pair + 1}]]
        set channel [plan::um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
          fail "pair $pair of column [plan::um $x]: lower [$lower getOrient] and upper [$upper getOrient], expected MX facing R0"
          incr macro_faults
        }
        if {$channel < 80.0 || $channel > 120.0} {
          fail [format "channel of pair %d in column %.2f is %.2f um, the plan has about 100" $pair [plan::um $x] $channel]
          incr macro_faults
        }
        if {$pair < 3} {
          set next [lindex $stack [expr {2 * $pair + 2}]]
          set gap [plan::um [expr {[[$next getBBox] yMin] - [[$upper getBBox] yMax]}]]
          if {$gap < 0.0 || $gap > 10.0} {
            fail [format "pairs %d and %d of column %.2f are %.2f um apart, not back to back" $pair [expr {$pair + 1}] [plan::um $x] $gap]
            incr macro_faults
          }
        }
      }
    }
  }
}
if {$macro_faults == 0} {
  pass "16 banks legal, R0 and MX only, in two columns of four facing pairs as planned"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Loads of a net, followed through buffers, inverters and the delay cells of
# hold repair.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
      set output [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin $driver]
  }
  return [list none ""]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops registers are not scan registers"
}

set scan_faults 0
set lengths {}
set chain 0
while {1} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    break
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set last_domain ""
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_through_buffers $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        set next [list flop $inst]
      } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
        set next [list latch $inst]
      }
    }
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    if {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      set last_domain ""
      continue
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain reaches $name twice or through a non-scan cell"
      incr scan_faults
      break
    }
    dict set scan_flops $name 1
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$last_domain ne "" && $domain ne $last_domain} {
      fail "chain $chain changes from $last_domain to $domain at $name without a lockup latch"
      incr scan_faults
    }
    set enable [source_through_buffers [[$inst findITerm SCE] getNet]]
    if {[lindex $enable 0] ne "port" || [lindex $enable 1] ne "scan_en"} {
      fail "scan register $name does not take its scan enable from scan_en"
      incr scan_faults
    }
    set last_domain $domain
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$last eq ""} {
    fail "chain $chain holds no register"
    incr scan_faults
  } else {
    set ends [source_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[lindex $ends 0] ne "pin" || [[lindex $ends 1] getInst] ne $last} {
      fail "scan_out\[$chain\] is not driven by the chain's last register [$last getName]"
      incr scan_faults
    }
    if {[string match *stage1_q* [$last getName]]} {
      fail "chain $chain ends on a synchronizer's first stage [$last getName]"
      incr scan_faults
    }
  }
  lappend lengths $length
  incr chain
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$chain != 8} {
  fail "$chain scan chains, expected 8"
  incr scan_faults
}
if {$unchained > 0} {
  fail "$unchained scan registers are in no chain"
  incr scan_faults
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chain lengths $lengths differ by more than one register"
    incr scan_faults
  }
}
if {$scan_faults == 0} {
  pass "8 scan chains of [join $lengths {, }] registers, every register chained once"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to Metal5"
}

set supply_layers {Metal1 Metal5 TopMetal1}
set layer_faults 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      # The grid's split via stacks from Metal1 to Metal5 leave short
      # DRCFILL patches on Metal2 to Metal4 that join the cuts of one stack;
      # they are part of the vias, not straps.
      if {$supply && [$sbox getWireShapeType] eq "DRCFILL" &&
          [lsearch -exact {Metal2 Metal3 Metal4} $layer] >= 0} {
        continue
      }
      if {$layer eq "TopMetal2" || ($supply && [lsearch -exact $supply_layers $layer] < 0)} {
        fail "[$net getName] has a strap on $layer"
        incr layer_faults
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    set wrong ""
    $wire_paths begin $wire
    while {$wrong eq "" && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5} $layer] < 0} {
          set wrong $layer
          break
        }
      }
    }
    if {$wrong ne ""} {
      fail "signal net [$net getName] is routed on $wrong"
      incr layer_faults
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "port [$bterm getName] has a shape on TopMetal2"
        incr layer_faults
      }
    }
  }
}
if {$layer_faults == 0} {
  pass "signals on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2"
}

# ------------------------------------------------------------------------------
# Supply pads
# ------------------------------------------------------------------------------

set pad_faults 0
set expected {}
foreach pad [plan::supply_pads] {
  lassign $pad net x y
  dict lappend expected $net [list [plan::dbu $x] [plan::dbu $y]]
}
set supply_bterms 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  incr supply_bterms
  set name [[$bterm getNet] getName]
  if {![dict exists $expected $name]} {
    fail "supply pin [$bterm getName] on net $name is not one of the feed pads"
    incr pad_faults
    continue
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set w [plan::um [expr {[$box xMax] - [$box xMin]}]]
      set h [plan::um [expr {[$box yMax] - [$box yMin]}]]
      if {$layer ne "TopMetal1" || abs($w - $plan::pad_size) > 0.001 || abs($h - $plan::pad_size) > 0.001} {
        fail [format "supply pin shape of %s is %.2f x %.2f um on %s, expected 30 x 30 on TopMetal1" $name $w $h $layer]
        incr pad_faults
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set wanted [dict get $expected $name]
  if {[lsort $found] ne [lsort $wanted]} {
    fail "feed pads of $name at {$found} (dbu), the table has {$wanted}"
    incr pad_faults
  }
  dict unset expected $name
}
dict for {name missing} $expected {
  fail "net $name has no supply pin"
  incr pad_faults
}
if {$pad_faults == 0 && $supply_bterms == 2} {
  pass "ten 30 um TopMetal1 feed pads at the table's centres are the only supply pins"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells and macros, without fill, decap or tap, over the core less
# the keep-out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set ko_x [expr {min($keepout, [$core xMax]) - [$core xMin]}]
set ko_y [expr {min($keepout, [$core yMax]) - [$core yMin]}]
set usable [expr {$core_area - max(0, $ko_x) * max(0, $ko_y)}]
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
puts [format "INFO: utilization %.1f%% = (cells %.0f + macros %.0f um2) / (core less keep-out %.0f um2); target 54%% on the routed database" \
  $utilization [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$usable / $scale}]]
if {$utilization > 70.0} {
  fail [format "utilization %.1f%% leaves no room to reach the routed target" $utilization]
}

# ------------------------------------------------------------------------------
# Unit placement (report)
# ------------------------------------------------------------------------------

set sums {}
foreach inst [$block getInsts] {
  set unit [plan::unit_of [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  foreach region [plan::unit_regions] {
    lassign $region name box patterns
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set inside [expr {[plan::um $x] >= [lindex $box 0] && [plan::um $x] <= [lindex $box 2] &&
                          [plan::um $y] >= [lindex $box 1] && [plan::um $y] <= [lindex $box 3]}]
        dict lappend sums $name $inside
      }
    }
  }
}
dict for {name flags} $sums {
  set inside [tcl::mathop::+ {*}$flags]
  puts [format "INFO: region %-10s %5.1f%% of %d cells inside" $name [expr {100.0 * $inside / [llength $flags]}] [llength $flags]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: all rules hold"
