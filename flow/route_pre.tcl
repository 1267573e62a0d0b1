# ==============================================================================
# route_pre.tcl   Filler cells ahead of detailed routing
# ==============================================================================

# Fillers go in before routing, so that the router checks its wires against
# their rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
