# ==============================================================================
# connect.tcl   Supply connection of cells added by repair
# ==============================================================================

# Buffers and resized cells from repair come without supply connections.
global_connect

# Cells with a small pin under a grid via pad are mirrored (flow/stack_clear.tcl).
source [file join [file dirname [info script]] stack_clear.tcl]
stack_clear::run detail_place
