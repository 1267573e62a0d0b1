# ==============================================================================
# config.mk   ORFS settings of the quail_aeq block
# ==============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = quail_aeq
export DESIGN_NICKNAME = quail_aeq
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/func.sdc
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl

# Outline, re-derived at RTL freeze; every hook reads it from here
export BLOCK_WIDTH     = 2646
export BLOCK_HEIGHT    = 1890
# Margins put the core's corner on the site and row grids (0.48 x 3.78 um)
export BLOCK_MARGIN_X  = 10.08
export BLOCK_MARGIN_Y  = 11.34

export OR_SEED         = 42
# Runs repeat exactly at a fixed thread count; rel11 and after run at 12
# (rel2 to rel10 at 8), which leaves three of the machine's 15 cores free.
export NUM_CORES       = 12

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

SRAM_NAME    = RM_IHPSG13_1P_256x64_c2_bm_bist

# Liberty views of the kit's own reference release (libs.ref): standard cells
# at revision 0.1.4, the SRAM at 1.0.4, whose A_DOUT max_capacitance is 0.064
# in the library's pF unit. The platform's copies are revision 0.1.3, and its
# SRAM views give that limit as 6.4e-14, which stopped the resizer (RSZ-0169);
# the flow no longer reads them.
KIT_ROOT     = $(or $(PDK_ROOT),/opt/pdk)
KIT_CELL_LIB = $(KIT_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_SRAM_LIB = $(KIT_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(KIT_SRAM_LIB)/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(KIT_SRAM_LIB)/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(KIT_SRAM_LIB)/$(SRAM_NAME)_typ_1p20V_25C.lib
# Synthesis maps against the slow corner, where the clock is signed off
export LIB_FILES       = $(SLOW_LIB_FILES)

# Parasitic estimate of placement, clock tree, global-route repair, the ECO
# stage and make timing: per-layer and per-cut figures fitted to this block's
# extraction (scripts/fit_rc.py, make rc-fit; record runs/rc_fit.txt), in
# place of the platform's table, a correlation over other designs.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_table.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The slang frontend reads the wrappers' immediate assertions, which the
# built-in Verilog reader rejects, and drops them from the netlist.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Every register maps to sg13g2_dfrbpq_1, which the scan swap turns into
# sg13g2_sdfrbpq_1 with the same D, CLK, RESET_B and Q. The platform's own
# list (clock gates among it) is appended; the RTL's sg13g2_slgcp_1 instances
# are placed by hand and stay, since dont_use only steers mapping and sizing.
export DONT_USE_CELLS         = sg13g2_dfrbp_1 sg13g2_dfrbpq_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export DIE_AREA  = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export CORE_AREA = $(BLOCK_MARGIN_X) $(BLOCK_MARGIN_Y) \
                   $(shell echo "$(BLOCK_WIDTH) - $(BLOCK_MARGIN_X)" | bc) \
                   $(shell echo "$(BLOCK_HEIGHT) - $(BLOCK_MARGIN_Y)" | bc)

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/guides.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pads.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# In routability mode the placer stopped near 20% overflow on this floorplan,
# with its estimate over capacity in 43% of the tiles. Without it placement
# converges to 10% overflow with about the same slack.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/connect.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE       = 8
# With no list the tree builder took sg13g2_buf_16 for every tree buffer:
# 1,951 of them took 14.4 of run d3's 53.09 mW (the sign-off's power table),
# and the workload then pushed the TopVia1 cuts under a VDD pad to 105% of
# their DC limit. On d3's placement, trees of one buffer type were built and
# repaired in the clock-tree stage alone (runs c1 to c6). sg13g2_buf_8 with
# repeaters every 300 um came out best: tree area 41,074 um2 against 92,796,
# setup after repair -0.281 ns (TNS -0.48) against -0.461 ns (TNS -1.43).
# sg13g2_buf_4 put the clk_core registers 1.1 ns later and left TNS at
# -73.7 ns.
export CTS_BUF_LIST           = sg13g2_buf_8
# Repeaters every 300 um. At 300 um the tree on run d1's placement had
# 1,559 buffers and a mean register arrival of 2.5 ns at the slow corner,
# against 2,114 and 3.2 ns at 100 um, but the top buffers of 37 gated
# subtrees drove 16 buffers each against Liberty's fanout limit of 8 (run
# d2's sign-off, electrical). flow/cts_post.tcl splits such nets into
# groups of 8 (run c5: 74 buffers on 37 nets).
export CTS_BUF_DISTANCE       = 300
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# Repair waits for the hook, which reads the constraints again with the built
# tree. SDC_FILE is no longer set by then, so the hook takes its own path.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(FLOW_DIR)/flow.sdc
# A margin of 0.1 ns (run s1) put slow delay cells on the sample paths into
# lane 2 and left setup at -1.56 ns after global route. Hold that routing
# moves (SRAM A_DIN in run rel2) is finished by the ECO stage.
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Antenna repair runs in the hook with a ratio margin, in place of the stock one
export SKIP_ANTENNA_REPAIR    = 1
# The layer settings are read at the floorplan and set again ahead of global
# routing, with the margins of the electrical repair after it (grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_pre.tcl
# Run r12 was still falling (15, then 10 at the 15th extra iteration of its
# second round) when the stock 30 iterations ran out at an overflow of 3.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_post.tcl
# Filler cells go in after detailed routing (the flow's own fill stage), so
# that the diodes of the antenna repair after routing find free sites: with
# fillers placed ahead of routing, that repair's legalization failed in runs
# r19 and rel1 (DPL-0036, 22 diodes).
# With the sparse grid joins the router fell to 8 markers by its fifth
# iteration and held 6 from the sixth to the 34th (release run rel3): each a
# Metal2 spacing between a signal and a ground via pad of the grid, at the
# same places in run s1. Passes after the tenth changed nothing, so the
# router stops there, and each of at most two rounds of antenna repair after
# it routes again with the same limit.
export DETAILED_ROUTE_END_ITERATION = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Decap cells go in ahead of detailed routing (flow/route_pre.tcl), where the
# router sees them; fill after routing uses filler cells alone.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_pre.tcl
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_post.tcl
