# ==============================================================================
# cell_count.tcl   Synthesized cells per unit of the plan
# ==============================================================================

read_db $::env(DATABASE)
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# {label patterns module}: the units of the plan's size table.
set units {
  {u_input          {u_input}                     aeq_input}
  {g_lane*.u_lane   {g_lane*.u_lane}              aeq_ffe_lane}
  {u_taps           {u_taps}                      aeq_taps}
  {u_ffe_sum        {u_ffe_sum}                   aeq_ffe_sum}
  {u_derotator      {u_derotator}                 aeq_derotator}
  {u_nco            {u_nco}                       aeq_nco}
  {u_carrier        {u_carrier}                   aeq_carrier}
  {u_slicer         {u_slicer}                    aeq_slicer}
  {u_error          {u_error}                     aeq_error}
  {u_raster         {u_raster}                    aeq_raster}
  {g_bank*.u_bank   {g_bank*.u_bank}              aeq_bank}
  {u_mbist          {u_mbist}                     aeq_mbist}
  {u_regif+u_csr    {u_regif u_csr}               {aeq_regif, aeq_csr}}
  {u_symout         {u_symout}                    aeq_symbol_out}
  {{reset syncs}    {u_rst_core_sync u_rst_reg_sync} aeq_reset_sync}
  {{top level}      {}                            quail_aeq}
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return buffer
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    return flop
  }
  return logic
}

set counts {}
set area {}
set lanes {}
foreach inst [$block getInsts] {
  set unit [plan::unit_of [$inst getName]]
  set label "top level"
  foreach entry $units {
    lassign $entry name patterns
    foreach pattern $patterns {
      if {$unit ne "" && [string match $pattern $unit]} {
        set label $name
      }
    }
  }
  set master [$inst getMaster]
  set kind [kind_of $master]
  dict incr counts "$label,$kind"
  if {$kind ne "macro"} {
    dict set area $label [expr {([dict exists $area $label] ? [dict get $area $label] : 0.0) +
      [$master getWidth] * double([$master getHeight]) / 1e6}]
  }
  if {[string match g_lane* $unit] && $kind ne "buffer" && $kind ne "tie"} {
    dict incr lanes $unit
  }
}

proc count {label kind} {
  global counts
  return [expr {[dict exists $counts "$label,$kind"] ? [dict get $counts "$label,$kind"] : 0}]
}

puts [format "%-16s %-20s %8s %7s %8s %6s %10s" unit module logic flops buffers ties "area um2"]
set totals {logic 0 flop 0 buffer 0 tie 0}
foreach entry $units {
  lassign $entry name patterns module
  set logic [expr {[count $name logic] + [count $name flop]}]
  puts [format "%-16s %-20s %8d %7d %8d %6d %10.0f" $name $module $logic [count $name flop] \
    [count $name buffer] [count $name tie] [expr {[dict exists $area $name] ? [dict get $area $name] : 0}]]
  foreach kind {logic flop buffer tie} {
    dict incr totals $kind [count $name $kind]
  }
}
puts [format "%-16s %-20s %8d %7d %8d %6d" total "" [expr {[dict get $totals logic] + [dict get $totals flop]}] \
  [dict get $totals flop] [dict get $totals buffer] [dict get $totals tie]]
puts ""
puts "logic counts every cell but buffers, delay cells, ties and macros (flops included)"
dict for {lane cells} $lanes {
  puts [format "  %-14s %6d logic cells" $lane $cells]
}
