# ==============================================================================
# grt_pre.tcl   Ahead of global routing: layer reserve and repair margins
# ==============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# The electrical repair after global routing (the flow's repair_design, with
# global-route parasitics) keeps a margin of 20% below Liberty's slew and
# capacitance limits, as the repair after the clock tree does. Up to release
# 1.0.1 it worked to half of those limits, because the platform's RC table
# read nets that detour round a bank's SRAM at about half their extracted
# capacitance (rel5: g_bank[9].u_bank/_0525_, 1,081 um routed for pins 352 um
# apart, 0.12 pF estimated against 0.254 pF at maximum RC, 3.53 ns of slew
# against 2.507 at sign-off). The estimate now reads the table fitted to
# this block's extraction (flow/rc_table.tcl, runs/rc_fit.txt: Metal5 0.227
# fF/um against the platform's 0.086; the twelve most detoured nets across a
# bank within -1% to +16% of their extracted capacitance), so the margin
# covers only the detailed router's changes. With the half-limit margins and
# the fitted table, the repair buffered 769 nets and the repair of timing
# after it left global routing congested (run d1, GRT-0116).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
