# ==============================================================================
# status_eco.tcl   Sticky STATUS bits as a functional ECO
# ==============================================================================

source [file join [file dirname [info script]] .. flow timing_summary.tcl]
source [file join [file dirname [info script]] .. flow stack_clear.tcl]

suppress_message STA 1010

foreach name {SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE IN_ODB SPEF_DIR IN_CHAINS OUT_CHAINS OUT_ODB OUT_SDC
              DRC_REPORT ANTENNA_REPORT CELL_LOG FILL_CELLS DONT_USE_CELLS NUM_CORES DETAILED_ROUTE_END_ITERATION
              MARKERS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "status_eco: $name is not set"
  }
}
set_thread_count $::env(NUM_CORES)
puts "status_eco: [thread_count] threads"

# ------------------------------------------------------------------------------
# Start database, parasitics and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_ODB)
source $::env(LAYER_PARASITICS_FILE)

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SPEF_DIR) $corner.spef]
  }
}

# Port delays count from the mean register arrival, so the parasitics go
# in before the constraints and again after them.
read_parasitics
set ::clock_tree_built 1
uplevel #0 [list source [file join [file dirname [info script]] .. flow flow.sdc]]
set_propagated_clock [all_clocks]
read_parasitics
set_dont_use $::env(DONT_USE_CELLS)
timing_summary start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Router markers and guides of the start
# ------------------------------------------------------------------------------

proc report_markers {file} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $file r]
  set found {}
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
          -> x0 y0 x1 y1 layer]} {
      dict set found [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]] 1
    }
  }
  close $report
  return [dict keys $found]
}

set markers_in {}
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "status_eco: $::env(IN_ODB) holds no router markers (category DRC)"
}
foreach group [$category getMarkerCategories] {
  foreach marker [$group getMarkers] {
    set box [$marker getBBox]
    set layer [$marker getTechLayer]
    dict set markers_in [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}
set markers_in [dict keys $markers_in]
set channel [open $::env(MARKERS_FILE) w]
puts $channel [join $markers_in "\n"]
close $channel
puts "status_eco: router markers of the start: [llength $markers_in]"

# Nets whose pins still lie in their start guides are routed in those; a
# new global route of the block takes other courses (flow/eco.tcl).
proc save_guides {} {
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

proc pins_in_guides {net guides} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside 0
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc restore_guides {saved label} {
  set restored 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $saved $name] || ![pins_in_guides $net [dict get $saved $name]]} {
      incr kept
      continue
    }
    $net clearGuides
    foreach guide [dict get $saved $name] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "status_eco: guides ($label): $restored nets in their start guides, $kept in the new global route's"
}

set start_guides [save_guides]

# Cells, places and connections of the start
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}


# ------------------------------------------------------------------------------
# Queries on the start netlist
# ------------------------------------------------------------------------------

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "status_eco: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "status_eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "status_eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "status_eco: [$inst getName] is a $master, not $pattern"
  }
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest of the given nets with a free load under Liberty's fanout limit
set fanout_limit 8
set taken_loads {}
proc net_with_room {nets x y what} {
  global fanout_limit taken_loads
  set best ""
  set best_distance 0
  foreach net [lsort -unique $nets] {
    set name [$net getName]
    set loads [expr {[load_count $net] + ([dict exists $taken_loads $name] ? [dict get $taken_loads $name] : 0)}]
    if {$loads >= $fanout_limit} {
      continue
    }
    lassign [centre [driver_of $net]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "status_eco: no $what net near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has room under $fanout_limit loads"
  }
  dict incr taken_loads [$best getName]
  return $best
}

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------

set db [ord::get_db]
set added {}
proc add_cell {name master_name x y} {
  global db block added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "status_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "status_eco: cell $name could not be created"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "status_eco: net $name could not be created"
  }
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "status_eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# A gate with its output on a new net. At "near" it goes to the mean place
# of its inputs' drivers, so that a start net only gains a pin beside the
# cells it already reaches.
proc add_gate {name master x y inputs} {
  if {$x eq "near"} {
    set xs {}
    set ys {}
    foreach {pin net_in} $inputs {
      lassign [centre [driver_of $net_in]] dx dy
      lappend xs $dx
      lappend ys $dy
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  set inst [add_cell $name $master $x $y]
  set output [expr {[[[ord::get_db] findMaster $master] findMTerm X] ne "NULL" ? "X" : "Y"}]
  # The net must not take the cell's name, or the SPEF's name map gives both
  # one index and the loads lose their parasitics (run p11)
  set net [add_net "${name}_[string tolower $output]"]
  hook $inst $output $net
  foreach {pin net_in} $inputs {
    hook $inst $pin $net_in
  }
  return $net
}

# A new register shares the clock, reset and scan enable nets of start
# registers near it: a leaf of the free-running core clock (traced back to
# the port through buffers alone, no clock gate), a reset of its own module
# (no tie cell) and any scan enable net.
set start_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend start_registers [list $inst {*}[centre $inst]]
  }
}

set free_clock_nets {}
proc free_clock {net} {
  global free_clock_nets
  set name [$net getName]
  if {[dict exists $free_clock_nets $name]} {
    return [dict get $free_clock_nets $name]
  }
  set free 0
  if {[llength [$net getBTerms]] > 0} {
    set free [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
  } else {
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set free [free_clock [pin_net $driver A]]
    }
  }
  dict set free_clock_nets $name $free
  return $free
}

set new_registers {}
proc add_register {name prefix x y d_net q_name} {
  global start_registers new_registers dbu
  set reach [expr {200 * $dbu}]
  set clocks {}
  set resets {}
  set enables {}
  foreach record $start_registers {
    lassign $record inst rx ry
    if {abs($rx - $x) + abs($ry - $y) > $reach} {
      continue
    }
    lappend enables [pin_net $inst SCE]
    set clock [pin_net $inst CLK]
    if {[free_clock $clock]} {
      lappend clocks $clock
    }
    set reset [pin_net $inst RESET_B]
    if {[string first "$prefix/" [$inst getName]] == 0 && ![string match sg13g2_tie* [[[driver_of $reset] getMaster] getName]]} {
      lappend resets $reset
    }
  }
  set inst [add_cell "$prefix/$name" sg13g2_sdfrbpq_1 $x $y]
  set q [add_net "$prefix/$q_name"]
  hook $inst Q $q
  hook $inst D $d_net
  hook $inst CLK [net_with_room $clocks $x $y clock]
  hook $inst RESET_B [net_with_room $resets $x $y reset]
  hook $inst SCE [net_with_room $enables $x $y "scan enable"]
  lappend new_registers $inst
  return $q
}

proc bank_prefix {bank} {
  return [format {g_bank\[%d\].u_bank} $bank]
}

# Each bank's dropped-hit flag. The SRAM enable's next state is
# access & ~(hit_write & overflow), mapped as an a21oi whose A1 and A2 are
# the overflow and the hit write, so the flag is their AND.
set drop_flags {}
for {set bank 0} {$bank < 16} {incr bank} {
  set prefix [bank_prefix $bank]
  set enable [start_inst "$prefix/men_q\$_DFF_PN0_"]
  set next [driver_of [pin_net $enable D]]
  expect_master $next sg13g2_a21oi_*
  lassign [$enable getLocation] x y
  set drop [add_gate "$prefix/eco_drop_d" sg13g2_and2_1 $x $y \
    [list A [pin_net $next A1] B [pin_net $next A2]]]
  lappend drop_flags [add_register {hit_drop$_DFF_PN0_} $prefix $x $y $drop hit_drop]
}

# OR of the sixteen flags, one gate for each half column near its banks
proc mean_place {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

set status_flop [start_inst {u_csr/ack_level$_DFF_PN0_}]
lassign [$status_flop getLocation] csr_x csr_y
set group_outputs {}
foreach group {0 1 2 3} {
  set flags [lrange $drop_flags [expr {4 * $group}] [expr {4 * $group + 3}]]
  set drivers [lmap net $flags { driver_of $net }]
  lassign [mean_place $drivers] x y
  lappend group_outputs [add_gate "u_csr/eco_drop_or$group" sg13g2_or4_1 $x $y \
    [list A [lindex $flags 0] B [lindex $flags 1] C [lindex $flags 2] D [lindex $flags 3]]]
}
set any_drop [add_gate u_csr/eco_drop_any sg13g2_or4_1 $csr_x $csr_y \
  [list A [lindex $group_outputs 0] B [lindex $group_outputs 1] C [lindex $group_outputs 2] D [lindex $group_outputs 3]]]

# STATUS decode of the held address (0x0005)
proc regif_q {name} {
  return [pin_net [start_inst "u_regif/$name"] Q]
}
proc address_bit {bit} {
  return [regif_q [format {req_addr\[%d\]$_DFF_P_} $bit]]
}
set write       [regif_q {req_we$_DFF_P_}]
set write_data5 [regif_q {req_wdata\[5\]$_DFF_P_}]
set write_data6 [regif_q {req_wdata\[6\]$_DFF_P_}]

set high  [add_gate u_csr/eco_status_high sg13g2_nor4_1 near near \
  [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12]]]
set upper [add_gate u_csr/eco_status_upper sg13g2_nor4_1 near near \
  [list A [address_bit 11] B [address_bit 10] C [address_bit 9] D [address_bit 8]]]
set lower [add_gate u_csr/eco_status_lower sg13g2_nor4_1 near near \
  [list A [address_bit 7] B [address_bit 6] C [address_bit 5] D [address_bit 4]]]
set zeros [add_gate u_csr/eco_status_zeros sg13g2_nor2_1 near near \
  [list A [address_bit 3] B [address_bit 1]]]
set miss_high [add_gate u_csr/eco_status_miss_high sg13g2_nand3_1 near near \
  [list A $high B $upper C $lower]]
set miss_low  [add_gate u_csr/eco_status_miss_low sg13g2_nand3_1 near near \
  [list A $zeros B [address_bit 2] C [address_bit 0]]]
set selected  [add_gate u_csr/eco_status_sel sg13g2_nor2_1 near near \
  [list A $miss_high B $miss_low]]
set read_status [add_gate u_csr/eco_status_read sg13g2_nor3_1 near near \
  [list A $miss_high B $miss_low C $write]]

# Clear strobe at the acknowledge edge. finish is the read data gate's
# enable, inverted into the gate's cell.
set rdata_gate [start_inst u_csr/u_cg_rdata/_1_]
expect_master $rdata_gate sg13g2_inv_*
set finish [pin_net $rdata_gate A]
set clear [add_gate u_csr/eco_status_clear sg13g2_and3_1 near near \
  [list A $finish B $write C $selected]]

# Lock fall: update & locked & ~next. update is the lock gate's enable.
set lock_gate [start_inst u_carrier/u_cg_lock/_1_]
expect_master $lock_gate sg13g2_inv_*
set update [pin_net $lock_gate A]
set lock_flag [start_inst {u_carrier/st_locked$_DFF_PN0_}]
lassign [$lock_flag getLocation] lock_x lock_y
set held_lock [add_gate u_carrier/eco_lock_held sg13g2_nand2_1 near near \
  [list A $update B [pin_net $lock_flag Q]]]
set lock_fall [add_gate u_carrier/eco_lock_fall sg13g2_nor2_1 near near \
  [list A $held_lock B [pin_net $lock_flag D]]]

# Sticky bits: set wins over the write-one clear
set keep_lost [add_gate u_csr/eco_lock_lost_keep sg13g2_nand2_1 near near [list A $clear B $write_data5]]
set keep_sat  [add_gate u_csr/eco_hist_sat_keep sg13g2_nand2_1 near near [list A $clear B $write_data6]]
set lost_d [add_net u_csr/eco_lock_lost_d]
set sat_d  [add_net u_csr/eco_hist_sat_d]
set lock_lost [add_register {lock_lost_q$_DFF_PN0_} u_csr $csr_x $csr_y $lost_d lock_lost_q]
set hist_sat  [add_register {hist_sat_q$_DFF_PN0_} u_csr $csr_x $csr_y $sat_d hist_sat_q]
set cell [add_cell u_csr/eco_lock_lost_next sg13g2_a21o_1 $csr_x $csr_y]
hook $cell X $lost_d
hook $cell A1 $lock_lost
hook $cell A2 $keep_lost
hook $cell B1 $lock_fall
set cell [add_cell u_csr/eco_hist_sat_next sg13g2_a21o_1 $csr_x $csr_y]
hook $cell X $sat_d
hook $cell A1 $hist_sat
hook $cell A2 $keep_sat
hook $cell B1 $any_drop

# Read data bits 5 and 6: the new bit ORed into the existing D
foreach {bit flag} [list 5 $lock_lost 6 $hist_sat] {
  set register [start_inst [format {u_csr/ack_rdata\[%d\]$_SDFF_PP0_} $bit]]
  set old_d [pin_net $register D]
  lassign [$register getLocation] x y
  set cell [add_cell "u_csr/eco_status_bit$bit" sg13g2_a21o_1 $x $y]
  set new_d [add_net "u_csr/eco_status_bit${bit}_x"]
  [$register findITerm D] disconnect
  hook $register D $new_d
  hook $cell X $new_d
  hook $cell A1 $read_status
  hook $cell A2 $flag
  hook $cell B1 $old_d
}

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------

# Each new register goes into a chain just ahead of a core-clock register
# whose own predecessor is a core-clock register too, which keeps the
# lockup latches where they are. Two chains take three new registers and
# six take two, so the eight stay within one register of each other; of
# the 28 choices of the two, the one with the least scan wire is taken.
set chains {}
set channel [open $::env(IN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+)(\s+(\S+))?} $line -> first _ second]} {
    dict lappend chains $chain [list $first $second]
  }
}
close $channel
if {[dict size $chains] != 8} {
  error "status_eco: $::env(IN_CHAINS) lists [dict size $chains] chains, not 8"
}

# Candidate links of each chain: a successor and its predecessor, with
# their places. A register inserted in a link costs the scan wire that it
# adds to the link.
set candidates {}
dict for {chain members} $chains {
  set previous ""
  foreach member $members {
    lassign $member name clock
    if {$name ne "lockup" && $clock eq "clk_core" && [lindex $previous 0] ne "lockup" && [lindex $previous 1] eq "clk_core"} {
      lassign [centre [start_inst $name]] x y
      lassign [centre [start_inst [lindex $previous 0]]] px py
      dict lappend candidates $chain [list $name $x $y $px $py]
    }
    set previous $member
  }
}

proc nearest_in_chain {register chain used} {
  global candidates
  lassign [centre $register] x y
  set best ""
  foreach candidate [dict get $candidates $chain] {
    lassign $candidate name cx cy px py
    if {[dict exists $used $name]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y) + abs($px - $x) + abs($py - $y) - abs($cx - $px) - abs($cy - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return $best
}

# Each chain takes two or three of the new registers (two chains three),
# which keeps the eight within one register of each other. The cost of a
# register in a chain is the scan wire that its cheapest link there adds.
# From an even start, registers swap chains, or move from a chain of three
# to one of two, while that shortens the scan wire.
set chain_names [lsort -integer [dict keys $chains]]
set cost {}
foreach register $new_registers {
  foreach chain $chain_names {
    dict set cost [$register getName] $chain [lindex [nearest_in_chain $register $chain {}] 1]
  }
}
set register_names [lmap register $new_registers { $register getName }]
set chosen {}
set counts {}
foreach chain $chain_names {
  dict set counts $chain 0
}
set index 0
foreach name $register_names {
  set chain [lindex $chain_names [expr {$index % [llength $chain_names]}]]
  dict set chosen $name $chain
  dict incr counts $chain
  incr index
}
set improved 1
while {$improved} {
  set improved 0
  foreach first $register_names {
    foreach second $register_names {
      set a [dict get $chosen $first]
      set b [dict get $chosen $second]
      if {$a == $b} {
        continue
      }
      set now [expr {[dict get $cost $first $a] + [dict get $cost $second $b]}]
      set swapped [expr {[dict get $cost $first $b] + [dict get $cost $second $a]}]
      if {$swapped < $now} {
        dict set chosen $first $b
        dict set chosen $second $a
        set improved 1
      }
    }
    set a [dict get $chosen $first]
    if {[dict get $counts $a] == 3} {
      foreach chain $chain_names {
        if {[dict get $counts $chain] == 2 && [dict get $cost $first $chain] < [dict get $cost $first $a]} {
          dict set chosen $first $chain
          dict incr counts $a -1
          dict incr counts $chain
          set improved 1
          break
        }
      }
    }
  }
}

# Successors, nearest first, each taken once
set assignment {}
set used {}
set best_total 0
foreach name [lsort -command {apply {{x y} { expr {[dict get $::cost $x [dict get $::chosen $x]] - [dict get $::cost $y [dict get $::chosen $y]]} }}} $register_names] {
  set chain [dict get $chosen $name]
  set best [nearest_in_chain [$block findInst $name] $chain $used]
  if {$best eq ""} {
    error "status_eco: no successor left in chain $chain for $name"
  }
  dict set assignment $name [list $chain [lindex $best 0]]
  dict set used [lindex $best 0] 1
  incr best_total [lindex $best 1]
}
puts "status_eco: scan wire of the insertions [expr {$best_total / double($dbu)}] um,\
  chains [join [lmap chain $chain_names { dict get $counts $chain }] {, }] new registers"

dict for {name choice} $assignment {
  lassign $choice chain successor_name
  set register [$block findInst $name]
  set successor [start_inst $successor_name]
  set scan_in [pin_net $successor SCD]
  [$successor findITerm SCD] disconnect
  set scan_out [pin_net $register Q]
  # A link far from the new register gets a buffer at each end, so that
  # neither the predecessor's net nor the register's output carries the
  # long scan wire
  lassign [centre $register] rx ry
  lassign [centre $successor] sx sy
  if {abs($rx - $sx) + abs($ry - $sy) > 150 * $dbu} {
    set scan_in [add_gate "${name}_scan_in" sg13g2_buf_2 near near [list A $scan_in]]
    set scan_out [add_gate "${name}_scan_out" sg13g2_buf_2 $rx $ry [list A $scan_out]]
    puts "status_eco: buffers at both ends of the scan link of $name"
  }
  hook $register SCD $scan_in
  hook $successor SCD $scan_out
  set members {}
  foreach member [dict get $chains $chain] {
    if {[lindex $member 0] eq $successor_name} {
      lappend members [list $name clk_core]
    }
    lappend members $member
  }
  dict set chains $chain $members
  puts "status_eco: chain $chain takes $name ahead of $successor_name"
}

set channel [open $::env(OUT_CHAINS) w]
dict for {chain members} $chains {
  set length [llength [lsearch -all -inline -not -index 0 $members lockup]]
  puts $channel "chain $chain length $length"
  foreach member $members {
    puts $channel "  [string trim [join $member { }]]"
  }
}
close $channel

# ------------------------------------------------------------------------------
# Placement of the patch
# ------------------------------------------------------------------------------

# Each new cell goes to the nearest run of abutting fillers that can hold
# it, in the row's orientation, and only the fillers under it go. Start
# cells never move, so no legalizer runs on the block.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients {}
set row_origins {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orients $y [$row getOrient]
  dict set row_origins $y $x
}
set row_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lassign [$inst getLocation] x y
    dict lappend row_fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
}
set free_runs {}
dict for {y fillers} $row_fillers {
  set runs {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  dict set free_runs $y $runs
}

set fillers_removed {}
set gap_reach [expr {150 * $dbu}]
proc place_in_gap {inst x y} {
  global block free_runs row_fillers row_orients site_width gap_reach fillers_removed
  set width [[$inst getMaster] getWidth]
  set want [expr {$x - $width / 2}]
  set best ""
  dict for {row_y runs} $free_runs {
    if {abs($row_y - $y) > $gap_reach} {
      continue
    }
    set index 0
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set px [expr {$x0 + round(double($want - $x0) / $site_width) * $site_width}]
        set px [expr {min(max($px, $x0), $x1 - $width)}]
        set distance [expr {abs($px - $want) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $index $px]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "status_eco: no free sites for [$inst getName] within [expr {$gap_reach / 1000}] um"
  }
  lassign $best distance row_y index px
  lassign [lindex [dict get $free_runs $row_y] $index] x0 x1
  set runs [lreplace [dict get $free_runs $row_y] $index $index]
  if {$px > $x0} {
    lappend runs [list $x0 $px]
  }
  if {$px + $width < $x1} {
    lappend runs [list [expr {$px + $width}] $x1]
  }
  dict set free_runs $row_y $runs
  set kept {}
  foreach filler [dict get $row_fillers $row_y] {
    lassign $filler fx0 fx1 name
    if {$fx0 < $px + $width && $px < $fx1} {
      odb::dbInst_destroy [$block findInst $name]
      dict set fillers_removed $name 1
    } else {
      lappend kept $filler
    }
  }
  dict set row_fillers $row_y $kept
  $inst setOrient [dict get $row_orients $row_y]
  $inst setLocation $px $row_y
  $inst setPlacementStatus PLACED
  return $distance
}

# New cells that are not yet on free sites: the patch, then the repair's
proc place_new_cells {label} {
  global block before placed_cells
  set count 0
  set furthest 0
  set waiting {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $placed_cells $name]} {
      lappend waiting $inst
    }
  }
  foreach inst $waiting {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set distance [place_in_gap $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
    set furthest [expr {max($furthest, $distance)}]
    dict set placed_cells $name 1
    incr count
  }
  puts "status_eco: $label: $count new cells on free sites, the furthest [expr {$furthest / double([$block getDbUnitsPerMicron])}] um\
    from its target"
}
set placed_cells {}
place_new_cells patch

# A new two-pin net longer than 700 um gets a buffer every 600 um or so
# along its course, x first, then y (the flags from the far banks)
set wire_buffers 0
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / (600.0 * $dbu))}]
  if {$length <= 700 * $dbu || $count == 0} {
    continue
  }
  set name [$net getName]
  $load disconnect
  set feed $net
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set bx [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set by $y0
    } else {
      set bx $x1
      set by [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set output [add_gate "${name}_wire$step" sg13g2_buf_4 $bx $by [list A $feed]]
    set feed $output
    incr wire_buffers
  }
  $load connect $feed
}
puts "status_eco: $wire_buffers buffers on long wires"
place_new_cells "long wires"

# ------------------------------------------------------------------------------
# Timing of the patch
# ------------------------------------------------------------------------------

proc load_new_nets {} {
  global block start_nets dbu
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_load [expr {$length * 0.173072e-3 * 1.2}] [sta::find_net [$net getName]]
  }
}

read_parasitics
load_new_nets
timing_summary patched
# Hold at the patch's register pins and at the scan inputs it rewired: a
# delay cell goes in front of each pin short of the margin, on its own net,
# so that no start net gets a buffer
set hold_margin 0.05
set hold_pins {}
foreach register $new_registers {
  lappend hold_pins [$register getName]/D [$register getName]/SCD
}
dict for {name choice} $assignment {
  lappend hold_pins "[lindex $choice 1]/SCD"
}

proc hold_slack {pin_name} {
  set worst ""
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "status_eco: no pin $pin_name in the timer"
  }
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set delay_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set short {}
  foreach pin_name $hold_pins {
    set slack [hold_slack $pin_name]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short [list $pin_name $slack]
    }
  }
  puts "status_eco: hold pass $pass, [llength $short] pins short of $hold_margin ns"
  if {[llength $short] == 0} {
    break
  }
  foreach item $short {
    lassign $item pin_name slack
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    set delayed [add_gate "${inst_name}_${pin}_hold$pass" sg13g2_dlygate4sd3_1 $x $y [list A $net]]
    $iterm connect $delayed
    puts "status_eco: delay cell in front of $pin_name (hold [format %.3f $slack] ns)"
    incr delay_cells
  }
  place_new_cells "hold pass $pass"
  read_parasitics
  load_new_nets
}
puts "status_eco: $delay_cells delay cells for hold"

# New cells with a small pin under a grid via pad are mirrored
stack_clear::run status_eco
load_new_nets
timing_summary repaired
foreach register $new_registers {
  report_checks -to [sta::find_pin [$register getName]/D] -path_delay min_max -format end
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [$inst getLocation] x y
    set record [dict get $before $name]
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
    if {[lrange $record 0 3] eq [list [[$inst getMaster] getName] $x $y [$inst getOrient]] && [lindex $record 4] eq $nets} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $record 4] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name 1
      }
    }
  }
}
# Only the touched nets are routed again, so only they can break the
# antenna rule. Their diodes need free sites beside the gates, so the
# fillers within 15 um of each gate they drive give way now: destroying
# cells between detailed routes in one session left a database that could
# not be read back (runs p8 and p9).
set spots {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend spots [list [expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}] $x $y]
    }
  }
}
set spot_bins {}
foreach spot $spots {
  lassign $spot bx by x y
  dict lappend spot_bins "$bx,$by" [list $x $y]
}
set reach_x [expr {15 * $dbu}]
set reach_y [expr {4 * $dbu}]
set diode_room 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    continue
  }
  lassign [$inst getLocation] fx fy
  set bx [expr {$fx / (20 * $dbu)}]
  set by [expr {$fy / (20 * $dbu)}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {$near || ![dict exists $spot_bins $key]} {
        continue
      }
      foreach spot [dict get $spot_bins $key] {
        lassign $spot x y
        if {abs($fx - $x) <= $reach_x && abs($fy - $y) <= $reach_y} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    dict set fillers_removed [$inst getName] 1
    odb::dbInst_destroy $inst
    incr diode_room
  }
}
puts "status_eco: $diode_room filler cells give way beside [llength $spots] gates of touched nets"

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "status_eco: [dict size $touched] nets touched, $destroyed wires removed"

# Guides of every net from a global route of the patched block; the start's
# guides then go back on every net whose pins still lie in them. Fillers go
# before this, never while the router keeps an incremental route.
source [file join [file dirname [info script]] .. flow fastroute.tcl]
global_route -congestion_iterations 60
restore_guides $start_guides reroute

set route_arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc $::env(DRC_REPORT) {*}$route_arguments
set last_drc $::env(DRC_REPORT)
set markers_routed [report_markers $::env(DRC_REPORT)]
puts "status_eco: router markers after the reroute: [llength $markers_routed]"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
if {![string is integer -strict $antenna_nets]} {
  error "status_eco: check_antennas returned '$antenna_nets'"
}
set round 0
while {$antenna_nets > 0 && $round < 3} {
  incr round
  puts "status_eco: antenna round $round, $antenna_nets nets"
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas -ratio_margin 40 -iterations 3 -diode_only
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  restore_guides $start_guides antenna$round
  set last_drc [file rootname $::env(DRC_REPORT)]_antenna$round.rpt
  detailed_route -output_drc $last_drc {*}$route_arguments
  set markers_routed [report_markers $last_drc]
  puts "status_eco: router markers after antenna round $round: [llength $markers_routed]"
  set antenna_nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
}

# ------------------------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------------------------

filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)

# ------------------------------------------------------------------------------
# Cell log and stage check
# ------------------------------------------------------------------------------

set log [open $::env(CELL_LOG) w]
set counts {added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set fill [expr {$master in $::env(FILL_CELLS)}]
  if {![dict exists $before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    puts $log [format "added    %-48s %-20s %10.3f %10.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {$old_master ne $master} {
    dict incr counts resized
    puts $log [format "resized  %-48s %-20s from %s" $name $master $old_master]
  }
  if {$old_x != $x || $old_y != $y} {
    dict incr counts moved
    puts $log [format "moved    %-48s %-20s %10.3f %10.3f from %10.3f %10.3f" $name $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}]]
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    set fill [expr {[lindex $record 0] in $::env(FILL_CELLS)}]
    dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
    puts $log [format "removed  %-48s %-20s %10.3f %10.3f" $name [lindex $record 0] \
      [expr {[lindex $record 1] / double($dbu)}] [expr {[lindex $record 2] / double($dbu)}]]
  }
}
puts $log "summary  [join [lmap {key value} $counts { list $key $value }] {, }]"
close $log
puts "status_eco: cells [join [lmap {key value} $counts { list $key $value }] {, }]"

set markers_new 0
foreach marker $markers_routed {
  if {$marker ni $markers_in} {
    incr markers_new
  }
}
set failures {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [load_count $net] > $fanout_limit} {
    lappend failures "net $name has [load_count $net] loads, over Liberty's fanout limit of $fanout_limit"
  }
}
if {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets break the antenna rule"
}
if {[llength $markers_routed] > [llength $markers_in]} {
  lappend failures "[llength $markers_routed] router markers against [llength $markers_in] in the start ($last_drc)"
}
if {[dict get $counts added] > 200} {
  lappend failures "[dict get $counts added] cells added, against the specification's 200"
}
if {[dict get $counts removed] > 0 || [dict get $counts moved] > 0} {
  lappend failures "start cells removed or moved ($::env(CELL_LOG))"
}
set channel [open [file rootname $::env(CELL_LOG)]_check.txt w]
if {[llength $failures] == 0} {
  puts $channel "status_eco: PASS [dict get $counts added] cells added, no antenna net, [llength $markers_routed] router\
    markers against [llength $markers_in] in the start, no start cell moved or removed"
} else {
  foreach failure $failures {
    puts $channel "status_eco: FAIL $failure"
  }
}
close $channel
