# ==============================================================================
# tap_timing.tcl   Worst setup slack into the tap bank, slow corner
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The sign-off's SPEF names its hierarchy with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Registers of each group, then the worst path into each
set groups [list \
  "tap coefficients" [get_pins -hierarchical u_taps/g_tap*coef_q*/D] \
  "tap steps"        [get_pins -hierarchical u_taps/steps_q*/D] \
  "all registers"    [all_registers -data_pins]]

foreach {label pins} $groups {
  if {[llength $pins] == 0} {
    error "tap_timing: no pin in the group $label"
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  puts [format "tap_timing %-18s %8.3f ns  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
