# ==============================================================================
# eco.tcl   Timing repair on the routed database (a scripted ECO stage)
# ==============================================================================

# Reads the flow's final database with its extracted parasitics, repairs setup
# by resizing and pin swaps only, then hold with delay buffers, legalizes,
# removes the wires of every net whose pins were resized, added or moved,
# routes those nets again and fills. The result is written as the fill-stage
# database of another flow variant, so that the flow's own final report and
# GDS stages run on it (make eco).
#
# Buffering moves are left out of setup repair: on the routed database they
# need the global route of each net, which the final database no longer
# has, and repair_timing stopped with RSZ-0074 (run r21, runs/route.rst).

source [file join [file dirname [info script]] timing_summary.tcl]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

foreach name {SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR IN_ODB IN_SDC IN_SPEF OUT_ODB OUT_SDC
              DRC_REPORT FILL_CELLS DONT_USE_CELLS NUM_CORES DETAILED_ROUTE_END_ITERATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_ODB)
read_sdc $::env(IN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
timing_summary eco_in

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
# The incremental global route needs a route of every net to start from.
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 60
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF)
global_route -start_incremental

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells resized, added or moved; [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_ODB)
write_sdc $::env(OUT_SDC)
