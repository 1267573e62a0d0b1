# ==============================================================================
# chain_strip.tcl   Chains of setup-repair buffers taken out again
# ==============================================================================

# The resizer's setup repair buffers a net's less critical loads behind a
# new buffer (named rebuffer*), and on later passes buffers the far side of
# that buffer again, so that a side path can end up behind a chain of
# single-fanout buffers that becomes critical itself: on run d1's clock-tree
# database, u_taps/g_tap[9].g_part[0].coef_q[5] was reached through 26
# sg13g2_buf_1 in series (2.8 ns, -0.461 ns after the tree's repair), and
# rel16's final database held chains of 7, 9 and 15. chain_strip::run removes
# every chain of at least min_length such buffers, each driving only the
# next, so that the repair that follows starts again from the gate's own
# net. Returns the number of buffers removed.

namespace eval chain_strip {}

proc chain_strip::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_strip::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_strip::is_link {inst} {
  return [expr {[string match *rebuffer* [$inst getName]]
                && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# The single load of a two-pin net, when it is a chain buffer, or NULL.
proc chain_strip::next_link {inst} {
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_link [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc chain_strip::run {label min_length} {
  set block [ord::get_db_block]
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![is_link $inst]} {
      continue
    }
    # Start only at a chain's head: its driver is no link with it as sole load
    set net [input_net $inst]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_link [$driver getInst]] && [llength [$net getITerms]] == 2} {
        continue
      }
    }
    set chain [list $inst]
    set current $inst
    while {[set next [next_link $current]] ne "NULL"} {
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      foreach link $chain {
        lappend names [$link getName]
      }
      puts "chain_strip $label: [llength $chain] buffers from [[lindex $chain 0] getName]"
    }
  }
  # remove_buffers with no argument removes every buffer, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "chain_strip $label: [llength $names] buffers in $chains chains of $min_length or more removed"
  return [llength $names]
}
