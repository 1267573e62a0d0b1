# ==============================================================================
# eco.tcl   Timing, slew and antenna repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] timing_summary.tcl]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

foreach name {SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR LAYER_PARASITICS_FILE IN_ODB SPEF_DIR OUT_ODB OUT_SDC
              DRC_REPORT ANTENNA_REPORT FILL_CELLS DONT_USE_CELLS NUM_CORES DETAILED_ROUTE_END_ITERATION ECO_ROUND ECO_REROUTE MARKERS_FILE
              ECO_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set_thread_count $::env(NUM_CORES)
puts "eco: [thread_count] threads"

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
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

# The SDC's port delays count from the registers' mean clock arrival, which
# needs the parasitics first. Loads set after that query are only seen once
# the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
uplevel #0 [list source [file join [file dirname [info script]] flow.sdc]]
set_propagated_clock [all_clocks]
read_parasitics

set_dont_use $::env(DONT_USE_CELLS)
timing_summary eco_in
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Router markers of the input
# ------------------------------------------------------------------------------

# The router keeps its markers in the database, and a second routing round
# in one session lists many of them twice, so each marker counts once by
# layer and box (in database units).
proc database_markers {category} {
  set found {}
  foreach group [$category getMarkerCategories] {
    foreach marker [$group getMarkers] {
      set box [$marker getBBox]
      set layer [$marker getTechLayer]
      dict set found [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  return [dict keys $found]
}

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

# Markers with none of the input's within a micron on the same layer
proc new_markers {markers known} {
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  set new {}
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1
    set near 0
    foreach old $known {
      lassign $old old_layer old_x0 old_y0 old_x1 old_y1
      if {$layer eq $old_layer && $x0 <= $old_x1 + $reach && $old_x0 <= $x1 + $reach
          && $y0 <= $old_y1 + $reach && $old_y0 <= $y1 + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend new $marker
    }
  }
  return $new
}

# Signal nets named by the markers of a router report
proc marker_net_names {file} {
  set block [ord::get_db_block]
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set names $name 1
          }
        }
      }
    }
  }
  close $channel
  return [dict keys $names]
}

set block [ord::get_db_block]
set input_category [$block findMarkerCategory DRC]
if {$input_category eq "NULL"} {
  error "eco: $::env(IN_ODB) holds no router markers (category DRC)"
}
set markers_in [database_markers $input_category]
puts "eco: router markers of the input: [llength $markers_in] ([$input_category getMarkerCount] listed)"

# The stage runs in six rounds (Makefile, eco). The first writes the
# routed database's markers to MARKERS_FILE; the sixth judges its result
# against them, so that the stage as a whole is held to the routed database.
# Each round repairs on the extraction of the one before it: on rel9's base
# the first round's estimate of +0.151 ns read -0.064 ns once routed, the
# second's changes were an eighth as many (runs/closure.rst, section 3.15).
# A fifth round (make eco-clock) changes only the clock, and a sixth (make
# eco-hold) repairs hold only: see "Clock round" below.
if {$::env(ECO_ROUND) ni {1 2 3 4 5 6}} {
  error "eco: ECO_ROUND is '$::env(ECO_ROUND)', not 1 to 6"
}
if {$::env(ECO_ROUND) == 5 && (![info exists ::env(CLOCK_LEAF_FILE)] || ![file exists $::env(CLOCK_LEAF_FILE)])} {
  error "eco: the clock round needs CLOCK_LEAF_FILE, the list of flow/clock_leaf_pins.tcl"
}
if {$::env(ECO_ROUND) == 1} {
  set markers_file [open $::env(MARKERS_FILE) w]
  puts $markers_file [join $markers_in "\n"]
  close $markers_file
} else {
  set markers_file [open $::env(MARKERS_FILE) r]
  set markers_in [lsearch -all -inline -not [split [read $markers_file] "\n"] ""]
  close $markers_file
  puts "eco: router markers of the routed database before the first round: [llength $markers_in]"
}

# ------------------------------------------------------------------------------
# Global route of the input
# ------------------------------------------------------------------------------

# The input's guides are those that its wires were routed in. A new global
# route of the whole block takes another course at the east end of channel
# 5: on rel7's routed database, with the wires removed, it gave
# g_bank[10].u_bank/chain_word[58] and chain_word[42] guides from x 1,771 um
# to 2,635 um (2,880 um of guides against 562 in the input, run g13), and
# the ECO's first round, which routed from such guides, lengthened bank 10's
# chain words from 207 to 284 um to 2.8 mm. Its second round kept the wires
# of untouched nets while their guides were the new route's, and stalled in
# the same place (sections 3.11 and 3.12 of runs/closure.rst). So every net
# whose pins all lie in its input guides is routed in those; only the others
# (new nets, and nets whose cells moved out of their guides) take the new
# global route's.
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

# A pin counts as inside when its shapes' box meets a guide. The router
# reaches a pin from the global-route cell that holds its access point, and
# many pins straddle a cell's edge (on rel7's routed database, 8,975 nets
# had a pin whose centre lay up to half a micrometre outside its guides).
proc pins_in_guides {net guides} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    set inside 0
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      if {$px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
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

# Puts the input's guides back on every net whose pins they still cover.
# Returns the counts of nets given their input guides and of nets left with
# the new global route's.
proc restore_guides {saved label} {
  set block [ord::get_db_block]
  set restored 0
  set kept 0
  foreach net [$block getNets] {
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
  puts "eco: guides ($label): $restored nets in their input guides, $kept in the new global route's"
  return [list $restored $kept]
}

set input_guides [save_guides]
puts "eco: input guides of [dict size $input_guides] nets saved"
if {[dict size $input_guides] == 0} {
  error "eco: $::env(IN_ODB) holds no global route guides"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only the filler cells go. remove_fillers takes every CORE SPACER cell, the
# decaps placed before routing too (5,976 in rel3), and the fill at the end
# puts back no decap.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed filler cells removed"

set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y \
    [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
}

# The incremental global route needs a route of every net to start from.
# Buffering moves in setup repair are left out: on the routed database they
# stopped with RSZ-0074 (run r21).
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 60
read_parasitics
global_route -start_incremental

# A new cell's output net has no parasitics in the SPEF, so the timer would
# see bare pins. On rel2, a fanout buf_1 that repair_design put on a ret_sel
# tree looked free and drove 0.18 pF (0.9 ns) once routed. Each such net
# gets a wire load from its half perimeter at the platform's signal wire
# capacitance plus 20%, the median excess of rel2's routed nets over 600 um.
proc load_new_nets {before} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set loaded 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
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
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
      set_load [expr {$length * 0.173072e-3 * 1.2}] [sta::find_net [$net getName]]
      incr loaded
    }
  }
  puts "eco: wire loads on $loaded new nets"
}

# Setup margin of both rounds. The repair is estimated on the input's
# parasitics and the touched nets are routed again afterwards: on rel9 the
# first round's estimate of -0.017 ns read -0.191 ns once routed, and the
# second round's +0.058 ns read -0.160 ns (runs/closure.rst, section 3.15).
set setup_margin 0.15
source [file join [file dirname [info script]] eco_repair.tcl]

# ------------------------------------------------------------------------------
# Clock round
# ------------------------------------------------------------------------------

# Each register clock pin that flow/clock_leaf_pins.tcl listed (over its
# slew target at the typical corner, where the sign-off judges clock-pin
# slew) gets a buffer of its own, placed on the register and legalized
# beside it, so that the trunk net it hung on drives one buffer input in
# its place and the pin sees a short net. On n3 the two such registers had
# setup slack of 0.33 ns and more and hold slack of 0.22 ns and more at
# their pins, so the buffer's delay (their clock arrives later) is left to
# the hold repair that follows. No other repair runs in this round.
#
# That hold repair works on the input's parasitics, with estimated loads on
# the new nets. On n4 it read +0.050 ns of hold at the fast corner, and the
# routed result -0.016 ns on u_symout/sym_valid's scan input: the new
# buffer's input hangs at the far end of the trunk net, and its arc read
# 0.193 ns once extracted. So a sixth round repairs hold again, on the
# clock round's own extraction.
proc clock_leaf_buffers {file cell prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  set count 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: clock pin $name of $file is not in the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set trunk [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name ${prefix}$count -net_name ${prefix}net$count
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || $leaf eq $trunk} {
      error "eco: no leaf buffer was put ahead of $name"
    }
    $leaf setSigType CLOCK
    puts "eco: clock leaf buffer ${prefix}$count ($cell) at $location for $name, was on [$trunk getName]"
    incr count
  }
  puts "eco: $count clock leaf buffers"
  return $count
}

if {$::env(ECO_ROUND) == 5} {
  clock_leaf_buffers $::env(CLOCK_LEAF_FILE) sg13g2_buf_4 eco_clock_leaf_
  load_new_nets $before
  repair_timing -hold -hold_margin 0.05 -verbose
  load_new_nets $before
  timing_summary eco_repaired
  report_check_types -max_slew -max_capacitance -violators
} elseif {$::env(ECO_ROUND) == 6} {
  repair_timing -hold -hold_margin 0.05 -verbose
  load_new_nets $before
  timing_summary eco_repaired
  report_check_types -max_slew -max_capacitance -violators
} else {

repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_repair::upsize_loaded_drivers 0.10
load_new_nets $before
# A buffer costs about 0.22 ns at the slow corner: on s15's first round a
# nand3_1 at 0.30 ns and 17 fF gained nothing from one, while the o21ai_1
# at 0.66 ns and 42 fF gained about 0.25 ns.
eco_repair::buffer_weak_drivers $setup_margin 0.4 25 sg13g2_buf_4 eco$::env(ECO_ROUND)_
load_new_nets $before
# The last round also buffers a heavily loaded driver at a lower slew on a
# path that still fails: on n2 a nand2_2 drove 70 fF at 0.35 ns into the
# last hop of lane 2's worst path, -0.021 ns after three rounds, where
# sizing gained 2 ps.
if {$::env(ECO_ROUND) == 4} {
  eco_repair::buffer_weak_drivers 0.0 0.3 50 sg13g2_buf_4 eco$::env(ECO_ROUND)_
  load_new_nets $before
}
eco_repair::buffer_slow_slews 0.10 sg13g2_buf_4 eco$::env(ECO_ROUND)_
load_new_nets $before
# Resizing only. Pin swaps are left out: the SPEF names each load by its pin,
# so after a swap the timer reads the parasitics of the other pin's net, and
# on rel9 the second round's 12 swaps on the tap update's worst path were
# estimated as a gain and read 0.05 ns worse once routed.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup" -verbose
repair_timing -hold -hold_margin 0.05 -verbose
load_new_nets $before
timing_summary eco_repaired
report_check_types -max_slew -max_capacitance -violators
}

# Only new and resized cells may move, so that few wires have to go.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# New and resized cells with a small pin under a grid via pad are mirrored
# (flow/stack_clear.tcl); their nets count as touched below.
source [file join [file dirname [info script]] stack_clear.tcl]
stack_clear::run eco
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# A net is routed again when one of its cells was resized, added, moved or
# removed.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $stack_clear::mirrored {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed
  foreach net_name [lindex $record 3] {
    if {$net_name ne ""} {
      dict set touched $net_name 1
    }
  }
}
# The nets of the router markers that the round before left (listed beside
# its database) are routed again too: a marker of a net that no later
# round touches stays (s15: a Metal2 short of g_bank[11].u_bank/_0242_ at
# 2,525.2, 864.7 um outlived the second round's antenna reroute).
set marker_nets_file [file rootname $::env(IN_ODB)].marker_nets
if {[file exists $marker_nets_file]} {
  set channel [open $marker_nets_file]
  set marker_nets [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  set found 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name of $marker_nets_file is not in the database"
    }
    dict set touched $name 1
    incr found
  }
  puts "eco: $found nets of the input's router markers routed again"
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $changed cells resized, added or moved, $removed removed; [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# Routing from the input's guides (see above). With ECO_REROUTE = all, every
# signal wire goes and the detailed router routes the block again from those
# guides, as the flow's own detailed route did; with touched, the other wires
# stay, and the touched nets are routed among them.
# (Earlier forms of this stage routed every net from a new global route:
# on rel3 and rel7 that route detoured nets at the east end of channel 5,
# and where the other wires were kept, their guides no longer matched them
# and the router stalled there; runs e1 to e8, rel7's rounds and e12.)
restore_guides $input_guides reroute
if {$::env(ECO_REROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every signal wire removed ($cleared more)"
} elseif {$::env(ECO_REROUTE) ne "touched"} {
  error "eco: ECO_REROUTE is '$::env(ECO_REROUTE)', not all or touched"
}

set route_arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc $::env(DRC_REPORT) {*}$route_arguments
set last_drc $::env(DRC_REPORT)
set markers_routed [report_markers $::env(DRC_REPORT)]
puts "eco: router markers after the reroute: [llength $markers_routed]"

# No wide rip-up follows. Removing the wires of every net whose guides came
# within 20 um of a marker and routing them again left more markers than
# before in each of three tries, all at the east end of channel 5: 192 to
# 285 (run e12), 11 to 101 (e13t) and 27 to 48 (e13a); the markers there sat
# on the grid's via stacks, which flow/stack_gap.tcl now leaves out. Only
# the nets that a marker names are routed again, in the next round.
set markers_before_antennas [llength $markers_routed]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Only the violating nets get diodes, with a margin so that the next route
# keeps them below the limit. Every other cell is locked while the diodes
# are legalized, so that no other cell moves.
set antenna_nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
if {![string is integer -strict $antenna_nets]} {
  error "eco: check_antennas returned '$antenna_nets'"
}
set round 0
while {$antenna_nets > 0 && $round < 2} {
  incr round
  puts "eco: antenna round $round, $antenna_nets nets"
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
  restore_guides $input_guides antenna$round
  set antenna_drc [file rootname $::env(DRC_REPORT)]_antenna$round.rpt
  detailed_route -output_drc $antenna_drc {*}$route_arguments
  set last_drc $antenna_drc
  set markers_routed [report_markers $antenna_drc]
  puts "eco: router markers after antenna round $round: [llength $markers_routed]"
  set antenna_nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
}

# No retry of the markers' nets follows. Routing the nets that a marker
# names again, among unchanged wires, kept every marker in six tries (run
# s16: 15, 15 and 15 in its first round, 5, 5 and 5 in its second), took 5
# to 30 minutes each, and a seventh (third round) stood at 9 markers from 4
# when the run was stopped; the second round's reroute, with other nets
# changed around them, cleared the first round's 15. So the nets of the
# markers left are routed again in the next round only.

# ------------------------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)
write_sdc -no_timestamp $::env(OUT_SDC)

# The nets of the markers left, for the next round
set marker_nets [marker_net_names $last_drc]
set channel [open [file rootname $::env(OUT_ODB)].marker_nets w]
puts -nonewline $channel [join $marker_nets "\n"]
close $channel
puts "eco: [llength $marker_nets] nets of router markers listed for the next round"

# ------------------------------------------------------------------------------
# Stage check
# ------------------------------------------------------------------------------

# The router's markers of this block lie at a few places along the ground
# straps, where each route leaves a different share of them. The stage may
# leave no more of them than the input had, and none at a new place.
set markers_new [new_markers $markers_routed $markers_in]
puts "eco: antenna nets $antenna_nets, router markers [llength $markers_routed], [llength $markers_new] at new places\
  (input [llength $markers_in], before antenna repair $markers_before_antennas)"
foreach marker $markers_new {
  puts "eco: new router marker $marker"
}
# The earlier rounds' markers and antennas are judged with the last round's
# result, whose antenna rounds also take the nets that the others left
# (rel5: 107 nets after the first round's reroute, 6 after one antenna
# round, 1 after two).
if {$::env(ECO_ROUND) < 6} {
  exit 0
}
# The verdict goes to ECO_CHECK, which make check-eco reads after the
# stage's final report and GDS, so that a failing stage still leaves its
# database to the sign-off's own checks in make signoff.
set failures {}
if {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets break the antenna rule ($::env(ANTENNA_REPORT))"
}
if {[llength $markers_routed] > [llength $markers_in] || [llength $markers_new] > 0} {
  lappend failures "[llength $markers_routed] router markers, [llength $markers_new] of them at new places,\
    against [llength $markers_in] in the input ($last_drc)"
}
set channel [open $::env(ECO_CHECK) w]
if {[llength $failures] == 0} {
  puts $channel "eco: PASS no antenna net, [llength $markers_routed] router markers against\
    [llength $markers_in] in the routed database, none at a new place"
} else {
  foreach failure $failures {
    puts $channel "eco: FAIL $failure"
  }
}
close $channel
