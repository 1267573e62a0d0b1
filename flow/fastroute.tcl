# ==============================================================================
# fastroute.tcl   Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin access and crowds first, so it keeps the most reserve.
# (0.65 and 0.50 left global routing oscillating between 2,000 and 5,000 of
# overflow around the SRAM columns in run r6.)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The SRAMs block Metal2 and Metal4 over their whole area, so the nets between
# the channels of a column climb beside it: in the spine, in the east corridor
# and west of the west column. The spine and the corridor hold few cells (soft
# blockages), so their vertical layers keep more of their tracks.
source [file join [file dirname [info script]] plan.tcl]
# Neither has rows, so no pin access takes tracks there.
foreach box [list [plan::spine_box] [plan::corridor_box]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.10
  set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.05
}
