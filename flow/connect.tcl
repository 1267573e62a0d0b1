# ==============================================================================
# connect.tcl   Supply connection of cells added by repair
# ==============================================================================

# Buffers and resized cells from repair come without supply connections.
global_connect
