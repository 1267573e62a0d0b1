# ==============================================================================
# timing_groups.tcl   Worst setup and hold slack of each path group
# ==============================================================================

# Sourced by flow/signoff_timing.tcl (the project's constraints on the routed
# database) and by scripts/check_handoff_sdc.tcl (the hand-off SDC on the
# hand-off netlist), so that both count the same paths in the same groups.
#
#   reg2reg  paths that start at a register's or a macro's clock pin and end
#            inside the block (every endpoint but an output port)
#   samples  paths from the sample inputs
#   symbols  paths to the symbol outputs
#   regport  paths from the register port's inputs and to its outputs
#   scan     paths from the test inputs and to the scan outputs
#   resets   paths from the two reset inputs
#
# A group with no constrained path in a mode reads "none" on both sides.

namespace eval ::timing_groups {
  variable ports {
    samples {from {smp_valid smp_i[*] smp_q[*]}}
    symbols {to {sym_valid sym_i[*] sym_q[*] sym_dec_i[*] sym_dec_q[*] sym_locked}}
    regport {from {reg_req reg_we reg_addr[*] reg_wdata[*]} to {reg_ack reg_rdata[*]}}
    scan    {from {scan_en test_mode scan_in[*]} to {scan_out[*]}}
    resets  {from {rst_core_n rst_reg_n}}
  }
  # Output ports that end paths, at most; reg2reg reads this many paths a
  # group and fails if none of them ends inside the block.
  variable reg2reg_depth 400

  proc pin_name {pin} {
    return [get_full_name $pin]
  }

  # {slack startpoint endpoint} of the worst path among paths, or {}.
  proc worst_of {paths} {
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
      }
    }
    return $worst
  }

  proc better {a b} {
    if {![llength $a]} { return $b }
    if {![llength $b]} { return $a }
    return [expr {[lindex $b 0] < [lindex $a 0] ? $b : $a}]
  }

  # Worst path from register and macro clock pins to an endpoint inside.
  proc reg2reg {delay} {
    variable reg2reg_depth
    set paths [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
                 -group_path_count $reg2reg_depth -endpoint_path_count 1 -sort_by_slack]
    set inside {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      lappend inside $path
    }
    if {![llength $inside] && [llength $paths] >= $reg2reg_depth} {
      error "timing_groups: the first $reg2reg_depth $delay paths from registers all end at ports"
    }
    return [worst_of $inside]
  }

  proc port_group {name delay} {
    variable ports
    set worst {}
    dict for {side patterns} [dict get $ports $name] {
      set objects [get_ports $patterns]
      if {![llength $objects]} {
        error "timing_groups: group $name matches no port ($patterns)"
      }
      set paths [find_timing_paths -path_delay $delay -$side $objects -group_path_count 1 -endpoint_path_count 1]
      set worst [better $worst [worst_of $paths]]
    }
    return $worst
  }

  # The count worst endpoints of each group, with the worst path to each:
  # lines "CHECK GROUP SLACK START END" (flow/grt_post.tcl writes them from
  # the global route's estimate, flow/grt_correlation.tcl reads them again).
  proc endpoints {delay count} {
    variable ports
    variable reg2reg_depth
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set lines {}
    set paths [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
                 -group_path_count $reg2reg_depth -endpoint_path_count 1 -sort_by_slack]
    set kept 0
    foreach path $paths {
      if {$kept >= $count} break
      if {[get_property [get_property $path endpoint] is_port]} continue
      lappend lines [endpoint_line $check reg2reg $path]
      incr kept
    }
    foreach name [dict keys $ports] {
      dict for {side patterns} [dict get $ports $name] {
        set paths [find_timing_paths -path_delay $delay -$side [get_ports $patterns] \
                     -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
          lappend lines [endpoint_line $check $name $path]
        }
      }
    }
    return $lines
  }

  proc endpoint_line {check name path} {
    return [format "%s %s %.4f %s %s" $check $name [get_property $path slack] \
              [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
  }

  # Worst slack of a group's paths that end at one pin, or {}.
  proc slack_at {name delay endpoint} {
    variable ports
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
      error "timing_groups: no pin or port $endpoint"
    }
    # A search frees the path ends of the one before, so each is read at once.
    if {$name eq "reg2reg"} {
      set worst [worst_of [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to $pin \
                             -group_path_count 1 -endpoint_path_count 1]]
    } else {
      set worst {}
      dict for {side patterns} [dict get $ports $name] {
        if {$side eq "from"} {
          set found [find_timing_paths -path_delay $delay -from [get_ports $patterns] -to $pin \
                       -group_path_count 1 -endpoint_path_count 1]
        } else {
          set found [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
        }
        set worst [better $worst [worst_of $found]]
      }
    }
    return [expr {[llength $worst] ? [lindex $worst 0] : {}}]
  }

  # Lines "MODE CORNER CHECK GROUP SLACK START END", SLACK in ns to 4 digits
  # or "none".
  proc report {mode corner} {
    variable ports
    set lines {}
    foreach {check delay} {setup max hold min} {
      set groups [list reg2reg [reg2reg $delay]]
      foreach name [dict keys $ports] {
        lappend groups $name [port_group $name $delay]
      }
      foreach {name worst} $groups {
        if {[llength $worst]} {
          lassign $worst slack start end
          lappend lines [format "%s %s %s %s %.4f %s %s" $mode $corner $check $name $slack $start $end]
        } else {
          lappend lines [format "%s %s %s %s none - -" $mode $corner $check $name]
        }
      }
    }
    return $lines
  }
}
