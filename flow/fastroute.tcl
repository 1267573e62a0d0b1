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

# No region adjustments. The spine and the corridor once had their own (0.10
# on Metal2, 0.05 on Metal4, runs r11 to r17), meant to keep more of their
# tracks; the router instead derated them below the layer setting (4,086 fewer
# Metal2 tracks in all), and the row of global-route cells across the spine's
# top edge came out with a vertical capacity of 5 tracks a cell. The bank bus
# then reached its channels by detours of up to 5 mm around the columns
# (runs r15 and r18, runs/route.rst).
