# ==============================================================================
# eco_repair.tcl   Driver repairs of the ECO stage that the resizer does not make
# ==============================================================================
#
# Sourced by flow/eco.tcl. On the routed database the resizer's setup repair
# may only resize (buffering stops with RSZ-0074), and its design repair
# found capacitance violations without mending them (rel9's second round:
# 8 found, 0 repaired). Two procedures fill those gaps:
#
# - eco_repair::buffer_weak_drivers puts a buffer behind a gate at the
#   largest drive strength of its family (o21ai_1, nand3_1, xnor2_1, nand2_2,
#   ...) where it drives a long net on a path within the setup margin. On
#   rel9's final database the tap update's worst path had u_taps/_14175_
#   (o21ai_1) driving 44 fF at 0.68 ns of slew, 0.58 ns of the path's delay,
#   and no larger cell exists; sizing and pin swaps could not mend it. On
#   n1, lane 2's worst path ended in a nand2_2 driving 126 fF at 0.62 ns,
#   which sizing cannot mend either.
# - eco_repair::upsize_loaded_drivers gives a driver whose load comes within
#   the margin of its Liberty capacitance limit the next drive strength of
#   its family (rel9: g_bank[0].u_bank/_1154_, a21o_1, 302.5 fF against
#   300 fF on the readout chain's last hop into the rasterizer).

namespace eval eco_repair {
  variable count 0
}

# Drive strength of a library cell name (sg13g2_nand2_2 -> 2), or "" for one
# without a strength suffix.
proc eco_repair::strength {master} {
  if {[regexp {^sg13g2_[a-z0-9]+_(\d+)$} $master -> drive]} {
    return $drive
  }
  return ""
}

proc eco_repair::family {master} {
  regexp {^(sg13g2_[a-z0-9]+)_\d+$} $master -> base
  return $base
}

# Library cell names of a family, in order of drive strength
proc eco_repair::sizes {master} {
  set names {}
  foreach cell [get_lib_cells -quiet */[family $master]_*] {
    lappend names [get_name $cell]
  }
  return [lsort -unique -command {apply {{a b} {
    expr {[eco_repair::strength $a] - [eco_repair::strength $b]}
  }}} $names]
}

# A sequential, clock-gating, buffer, inverter or delay cell is left alone.
proc eco_repair::is_logic {master} {
  return [expr {[strength $master] ne ""
                && ![regexp {^sg13g2_(s?df|dl|s?lgcp|buf|inv|antenna|fill|decap|tie|sighold)} $master]}]
}

# Buffers every logic driver at its family's largest strength with at least
# slew_min ns of slew and cap_min_ff of load at the slow corner on the worst
# path to each endpoint within margin ns of its setup requirement. The buffer stands at
# the driver and takes over its net; the driver gets a new net to the
# buffer's input. Returns the number of buffers.
proc eco_repair::buffer_weak_drivers {margin slew_min cap_min_ff buffer prefix} {
  variable count
  set scene [sta::find_scene slow]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "eco_repair: no master $buffer"
  }
  # The paths are read in full before the netlist changes, since an edit
  # invalidates the timer's path objects.
  set found {}
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {![is_logic $cell] || $cell ne [lindex [sizes $cell] end]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $found $name]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set slew [get_property $pin slew_max]
      set cap [expr {[$net capacitance $scene max] * 1e15}]
      if {$slew < $slew_min || $cap < $cap_min_ff} {
        continue
      }
      dict set found $name [list $pin $cell $slew $cap $slack]
    }
  }
  set done {}
  dict for {name record} $found {
    lassign $record pin cell slew cap slack
    set db_pin [sta::sta_to_db_pin $pin]
    set db_net [$db_pin getNet]
    lassign [[$db_pin getInst] getLocation] x y
    incr count
    set new [odb::dbInst_create $block $master ${prefix}weak_buffer_$count]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${prefix}weak_net_$count]
    $db_pin disconnect
    $db_pin connect $feed
    [$new findITerm A] connect $feed
    [$new findITerm X] connect $db_net
    puts [format "eco_repair: %s (%s) %.3f ns slew, %.1f fF, slack %.3f ns: %s" \
            $name $cell $slew $cap $slack [$new getName]]
    dict set done $name 1
  }
  puts "eco_repair: [dict size $done] weak drivers buffered"
  return [dict size $done]
}

# Gives each logic or buffer driver whose net's load at the slow corner is
# above (1 - margin) of its Liberty limit the next strength of its family.
# The limit is read from the driver pin's Liberty view at the slow corner.
proc eco_repair::upsize_loaded_drivers {margin} {
  set scene [sta::find_scene slow]
  set resized 0
  foreach net [get_nets -hierarchical *] {
    set cap [$net capacitance $scene max]
    if {$cap < 1.0e-13} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      # Clock tree cells are the tree's own, and registers keep their size.
      if {[strength $cell] eq "" || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $cell]
          || [regexp {^(clkbuf|delaybuf|clkload)} [file tail [get_full_name $inst]]]} {
        continue
      }
      set limit [limit $cell [get_property $pin lib_pin_name]]
      if {$limit eq "" || $cap * 1e12 < (1.0 - $margin) * $limit} {
        continue
      }
      set sizes [sizes $cell]
      set next [lindex $sizes [expr {[lsearch -exact $sizes $cell] + 1}]]
      if {$next eq ""} {
        puts [format "eco_repair: %s (%s) %.1f fF against %.0f fF, no larger cell" \
                [get_full_name $pin] $cell [expr {$cap * 1e15}] [expr {$limit * 1e3}]]
        continue
      }
      replace_cell $inst $next
      incr resized
      puts [format "eco_repair: %s %.1f fF against %.0f fF: %s to %s" \
              [get_full_name $pin] [expr {$cap * 1e15}] [expr {$limit * 1e3}] $cell $next]
    }
  }
  puts "eco_repair: $resized loaded drivers upsized"
  return $resized
}

# max_capacitance of a cell's output pin in pF, from the slow corner's
# standard cell Liberty file (read once)
proc eco_repair::limit {cell pin} {
  variable limits
  if {![info exists limits]} {
    set limits {}
    foreach lib $::env(SLOW_LIB_FILES) {
      if {![string match *sg13g2_stdcell* [file tail $lib]]} {
        continue
      }
      set channel [open $lib]
      set current_cell ""
      set current_pin ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> current_cell]} {
          set current_pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([\w]+)"?\s*\)} $line -> current_pin]} {
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([\d.eE+-]+)} $line -> value] && $current_pin ne ""} {
          dict set limits $current_cell/$current_pin $value
        }
      }
      close $channel
    }
    if {[dict size $limits] == 0} {
      error "eco_repair: no max_capacitance read from the slow standard cell Liberty file"
    }
  }
  if {[dict exists $limits $cell/$pin]} {
    return [dict get $limits $cell/$pin]
  }
  return ""
}

# Buffers every logic driver at its largest (or only) drive strength whose
# slew at the slow corner comes within the margin of the Liberty limit
# (default_max_transition of the slow standard-cell library). On rel12's
# ECO database g_bank[15].u_bank/_1241_, a nand4_1 of the BIST compare
# tree, drove one nor4_1 445 um along its row at 2.676 ns against 2.507
# ns in func and shift (sign-off electrical); the resizer's design repair
# found the violation in each of the three rounds and left it.
proc eco_repair::buffer_slow_slews {margin buffer prefix} {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "eco_repair: no master $buffer"
  }
  set limit [max_transition]
  set found {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![is_logic $cell]} {
      continue
    }
    set sizes [sizes $cell]
    if {[lindex $sizes end] ne $cell} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > (1.0 - $margin) * $limit} {
        lappend found [list $pin $cell $slew]
      }
    }
  }
  foreach record $found {
    lassign $record pin cell slew
    set db_pin [sta::sta_to_db_pin $pin]
    set db_net [$db_pin getNet]
    if {$db_net eq "NULL"} {
      continue
    }
    lassign [[$db_pin getInst] getLocation] x y
    incr count
    set new [odb::dbInst_create $block $master ${prefix}slew_buffer_$count]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${prefix}slew_net_$count]
    $db_pin disconnect
    $db_pin connect $feed
    [$new findITerm A] connect $feed
    [$new findITerm X] connect $db_net
    puts [format "eco_repair: %s (%s) %.3f ns slew against %.3f ns: %s" \
            [get_full_name $pin] $cell $slew $limit [$new getName]]
  }
  puts "eco_repair: [llength $found] drivers near the slew limit buffered"
  return [llength $found]
}

# default_max_transition of the slow standard-cell Liberty file, in ns
proc eco_repair::max_transition {} {
  variable max_transition
  if {![info exists max_transition]} {
    foreach lib $::env(SLOW_LIB_FILES) {
      if {![string match *sg13g2_stdcell* [file tail $lib]]} {
        continue
      }
      set channel [open $lib]
      while {[gets $channel line] >= 0} {
        if {[regexp {^\s*default_max_transition\s*:\s*([\d.eE+-]+)} $line -> value]} {
          set max_transition $value
          break
        }
      }
      close $channel
    }
    if {![info exists max_transition]} {
      error "eco_repair: no default_max_transition in the slow standard cell Liberty file"
    }
  }
  return $max_transition
}
