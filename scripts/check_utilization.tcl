# ==============================================================================
# check_utilization.tcl   Utilization by the plan's definition
# ==============================================================================

# Standard cells and macros, without fill, decap or tap, over the core less
# the keep-out square in the south-west corner (specification, Floorplan).
# Fails when the figure lies outside UTIL_TARGET +- UTIL_TOLERANCE percent.
#
#   DATABASE=X.odb UTIL_TARGET=54 UTIL_TOLERANCE=1 openroad -exit check_utilization.tcl

foreach name {DATABASE UTIL_TARGET UTIL_TOLERANCE BLOCK_WIDTH BLOCK_HEIGHT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-utilization: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(DATABASE)]} {
  puts "check-utilization: FAIL no database $::env(DATABASE)"
  exit 1
}

read_db $::env(DATABASE)
source [file join [file dirname [info script]] .. flow plan.tcl]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]] \
              && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macros != 16} {
  puts "check-utilization: FAIL found $cells standard cells and $macros macros, expected cells and 16 SRAMs"
  exit 1
}

set keepout [plan::dbu $plan::keepout]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set ko_x [expr {max(0, min($keepout, [$core xMax]) - [$core xMin])}]
set ko_y [expr {max(0, min($keepout, [$core yMax]) - [$core yMin])}]
set usable [expr {$core_area - $ko_x * $ko_y}]
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]

puts [format "check-utilization: %d cells %.0f um2, 16 macros %.0f um2, core less keep-out %.0f um2 (core %.0f, keep-out %.0f)" \
  $cells [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$usable / $scale}] \
  [expr {$core_area / $scale}] [expr {$ko_x * $ko_y / $scale}]]
set low [expr {$::env(UTIL_TARGET) - $::env(UTIL_TOLERANCE)}]
set high [expr {$::env(UTIL_TARGET) + $::env(UTIL_TOLERANCE)}]
if {$utilization < $low || $utilization > $high} {
  puts [format "check-utilization: FAIL utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization $low $high]
  exit 1
}
puts [format "check-utilization: PASS utilization %.2f%% within %.1f%% to %.1f%%" $utilization $low $high]
