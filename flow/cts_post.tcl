# ==============================================================================
# cts_post.tcl   Clock schedule, constraints and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]

set block [ord::get_db_block]

# The two clocks have no common period; every such warning says the same.
suppress_message STA 1010

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# SRAM clock schedule
# ------------------------------------------------------------------------------

# Each SRAM is clocked from the net that feeds its own bank's clock gates.
# The gate and the gated subtree below it take about 0.5 ns at the slow
# corner, so the macro is clocked that much ahead of the channel registers.
# That covers half of the inputs' hold and lends the DOUT path the same time.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set bank [plan::bank_of [$inst getName]]
    if {$bank >= 0} {
      dict lappend gate_nets $bank [[$inst findITerm CLK] getNet]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan::sram_master} {
    continue
  }
  set bank [plan::bank_of [$inst getName]]
  set chosen NULL
  foreach net [dict get $gate_nets $bank] {
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout + 2 <= 8 && ($chosen eq "NULL" || $fanout < [llength [$chosen getITerms]] - 1)} {
      set chosen $net
    }
  }
  if {$chosen eq "NULL"} {
    error "clock schedule: no clock gate net of bank $bank can take two more pins"
  }
  [$inst findITerm A_CLK] connect $chosen
  [$inst findITerm A_BIST_CLK] connect $chosen
  puts "clock schedule: bank $bank SRAM on [$chosen getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# keeps it at the leaves (CTS_CLUSTER_SIZE) but not always at the top of a
# gated subtree: with the kit's views and the fitted parasitic table, the top
# buffer of lane 0's operand clock gate drove 16 buffers (run d1). The loads
# of such a net are split by place into groups of at most 8, and each group
# gets a buffer of its own at its centre, so that every load of the net gains
# the same stage.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out $iterm
    }
  }
  if {$out eq "NULL"} {
    continue
  }
  set net [$out getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $out || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm [plan::um $x] [plan::um $y]]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set sorted [lsort -real -index 1 $loads]
  puts "clock fanout: [$net getName] drives [llength $loads] pins, split into $groups groups"
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set members [lrange $sorted $start [expr {$start + $size - 1}]]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -buffer_name clock_split_$split_buffers -net_name clock_split -location [list $cx $cy]
    incr split_buffers
  }
}
puts "clock fanout: $split_buffers buffers on nets over 8 loads"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Long clock leaves
# ------------------------------------------------------------------------------

# The tree's last branches drive the few ungated registers of several
# channels directly: in run rel2 one buf_16 at the top of a column clocked
# flops of banks 2, 3 and 5 up to 600 um away, at 302 ps of slew at the
# typical corner. Sinks of such a net are grouped by place, and each group
# away from the driver gets a buffer of its own.
proc clock_groups {sinks span} {
  set groups {}
  foreach sink [lsort -real -index 2 [lsort -real -index 1 $sinks]] {
    lassign $sink iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) <= $span && abs($y - $gy) <= $span} {
        lappend members $iterm
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return $groups
}

# Port registers stay on their branch's net. A leaf buffer adds a stage to
# its sinks, and the specification holds the clock arrival of the registers
# on port paths within 0.5 ns of their mean at every corner. In rel7,
# g_lane[2].u_lane/c_r[3], a register on a port path, hung with two others
# on a leaf buffer (sg13g2_buf_8) below a sg13g2_buf_16 branch of lane 2's
# operand clock gate, and was clocked 0.537 ns after the mean (rel7 eco1
# sign-off, clocks). Port paths start at the data and scan inputs (resets,
# scan_en and test_mode aside) and end at the outputs; in rel7's tree
# database they have 147 registers at their ends (run g13).
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match rst_* $name] && $name ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_ends {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_ends [get_property $path startpoint]
}
# The timer's names have no escapes; the database's have them before brackets.
set port_registers {}
foreach pin $port_ends {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "clock leaves: [dict size $port_registers] port registers stay on their nets"
if {[dict size $port_registers] == 0} {
  error "clock leaves: no register found on a port path"
}

set clock_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_drivers $inst
  }
}
set leaf_buffers 0
set leaf_nets 0
foreach driver $clock_drivers {
  set out NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out $iterm
    }
  }
  if {$out eq "NULL"} {
    continue
  }
  set net [$out getNet]
  lassign [$driver getLocation] dx dy
  set dx [plan::um $dx]
  set dy [plan::um $dy]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $out || ![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        || [dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm [plan::um $x] [plan::um $y]]
  }
  set far 0
  foreach sink $sinks {
    if {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy) > 150.0} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  foreach group [clock_groups $sinks 40.0] {
    set members [lindex $group 2]
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      foreach sink $sinks {
        if {[lindex $sink 0] eq $iterm} {
          set sx [expr {$sx + [lindex $sink 1]}]
          set sy [expr {$sy + [lindex $sink 2]}]
        }
      }
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    if {abs($cx - $dx) + abs($cy - $dy) <= 60.0} {
      continue
    }
    set pins {}
    foreach iterm $members {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf -location [list $cx $cy]
    incr leaf_buffers
  }
  incr leaf_nets
}
puts "clock leaves: $leaf_buffers buffers on $leaf_nets long leaf nets"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register clock insertion delay
# ------------------------------------------------------------------------------

# Mode shift drives both clock pins from one tester clock and times the
# crossings between them, so clk_reg gets delay cells at its root until its
# registers are clocked with those of clk_core.
set core_pins [register_clock_pins clk_core]
set reg_pins [register_clock_pins clk_reg]
set port_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set port_x [plan::um [$port_box xMin]]
set port_y [plan::um [$port_box yMin]]

set stage_delay 0.3
set gap [expr {[mean_arrival $core_pins] - [mean_arrival $reg_pins]}]
puts [format "clock schedule: clk_reg registers %.3f ns before clk_core registers" $gap]
for {set stage 0} {$gap > $stage_delay / 2.0 && $stage < 16} {incr stage} {
  insert_buffer -net clk_reg -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name clk_reg_delay_$stage -net_name clk_reg_delay \
    -location [list [expr {$port_x + 4.8 * $stage}] [expr {$port_y - 20.0}]]
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_arrival $core_pins] - [mean_arrival $reg_pins]}]
  set stage_delay [expr {$previous - $gap}]
  puts [format "clock schedule: delay cell %d, clk_reg registers %.3f ns before clk_core registers" $stage $gap]
}

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Placement saw scan_en as a constant and left its net unbuffered, so the
# electrical repair runs again now that the pin is released. Each scan chain
# ends where its band of the placement ends, up to 1.8 mm from its port on
# the south edge, and nothing had buffered that wire (run r2: scan_out[7]
# at -0.637 ns in the func budget, 0.53 pF on one register's Q). A wire
# length limit of 1 mm makes repair split such nets. The margins keep DOUT
# and chain nets clear of the limits once routing lengthens them (run rel2:
# 18 capacitance misses, up to 371 fF on DOUT registers).
log_cmd repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20 -verbose -match_cell_footprint
estimate_parasitics -placement
timing_summary tree

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] stack_clear.tcl]
stack_clear::run cts
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_summary repair

# ------------------------------------------------------------------------------
# Clock tree and hold cell report
# ------------------------------------------------------------------------------

report_clock_skew -setup
report_clock_latency

# Cells added by repair, counted against the bank whose pins they finally
# drive, through chains of other added cells.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
set per_bank {}
dict for {name inst} $added {
  set owner other
  set frontier [list $inst]
  for {set depth 0} {$depth < 32 && [llength $frontier] && $owner eq "other"} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $cell} {
            continue
          }
          if {[dict exists $added [$load_inst getName]]} {
            lappend next $load_inst
          } elseif {[plan::bank_of [$load_inst getName]] >= 0} {
            set owner "bank [plan::bank_of [$load_inst getName]]"
          }
        }
      }
    }
    set frontier $next
  }
  dict incr per_bank $owner
}
foreach owner [lsort -dictionary [dict keys $per_bank]] {
  puts [format "repair cells: %-8s %5d" $owner [dict get $per_bank $owner]]
}

# SRAM clock arrival against the mean of its bank's registers, slow corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan::sram_master} {
    continue
  }
  set bank [plan::bank_of [$inst getName]]
  set bank_pins {}
  foreach pin $core_pins {
    if {[plan::bank_of [get_full_name $pin]] == $bank} {
      lappend bank_pins $pin
    }
  }
  set sram_arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"] arrival_max_rise]
  puts [format "clock schedule: bank %2d SRAM at %.3f ns, its %3d registers at %.3f ns, %.3f ns ahead" \
    $bank $sram_arrival [llength $bank_pins] [mean_arrival $bank_pins] [expr {[mean_arrival $bank_pins] - $sram_arrival}]]
}
