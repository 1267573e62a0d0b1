# ==============================================================================
# grt_pre.tcl   Ahead of global routing: layer reserve and repair margins
# ==============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# The electrical repair after global routing (the flow's repair_design, with
# global-route parasitics) works to half of Liberty's slew and capacitance
# limits. On rel5's routed database, nets that cross a bank's SRAM detour
# over it (g_bank[9].u_bank/_0525_: pins 352 um apart, 1,081 um routed, 741
# of it on Metal5 and 331 on Metal4). The platform's RC table gives those
# layers 0.086 and 0.166 fF/um, about 0.12 pF for that route, where
# extraction at maximum RC reads 0.254 pF: the net showed no violation after
# global routing and 3.53 ns of slew against 2.507 at sign-off. The ECO
# stage's repair with parasitics did not mend such nets (rel5: 22 slew pins
# left). Placement keeps the flow's default margins, since its estimate has
# no detours and the utilization target leaves little area.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 50
