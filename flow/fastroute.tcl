# ==============================================================================
# fastroute.tcl   Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin access and crowds first, so it keeps the most reserve.
# (0.65 and 0.50 left global routing oscillating between 2,000 and 5,000 of
# overflow around the SRAM columns in run r6.)
# The horizontal layers keep less: the east end of channel 5 (readout gates
# of banks 10 and 11, the chain's stage beside it, the high bits of both
# banks' sums) was the last place of overflow in every global route since
# rel3, which cleared it only by detours of up to 2 mm (the guides of
# g_bank[11].u_bank/_0197_ ran west to x 1,800 and back through the
# corridor), and the ECO's reroute overflowed there. With Metal3 at 0.30 and
# Metal5 at 0.10 instead of 0.40 and 0.15, rel3's netlist after global-route
# repair routed globally with no overflow after 20 extra iterations, against
# 7 left, and with 1.6% less wire (runs px-base and px-m3).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# No region adjustments. The spine and the corridor once had their own (0.10
# on Metal2, 0.05 on Metal4, runs r11 to r17), meant to keep more of their
# tracks; the router instead derated them below the layer setting (4,086 fewer
# Metal2 tracks in all), and the row of global-route cells across the spine's
# top edge came out with a vertical capacity of 5 tracks a cell. The bank bus
# then reached its channels by detours of up to 5 mm around the columns
# (runs r15 and r18, runs/route.rst).
