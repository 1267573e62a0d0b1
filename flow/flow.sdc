# ==============================================================================
# flow.sdc   Implementation constraints for both modes at once
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Repair sees one set of constraints, so the mode pins are released here and
# the shift paths and both reset routes are timed with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Each sign-off mode holds both pins constant, so no path starts at them.
set_false_path -from [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Hold between the clocks
# ------------------------------------------------------------------------------

# Mode shift clocks clk_core and clk_reg in phase and keeps the hold check on
# every path between them, so the hold exceptions of mode func are lifted.
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
