# ==============================================================================
# Makefile   Build, flow and checks of the quail_aeq block
# ==============================================================================

SHELL         := /bin/bash
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
OPENROAD      ?= openroad
WORK          ?= build/flow
FLOW_VARIANT  ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) FLOW_VARIANT=$(FLOW_VARIANT)

RESULTS = $(WORK)/results/ihp-sg13g2/quail_aeq/$(FLOW_VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/quail_aeq/$(FLOW_VARIANT)
PLACED  = $(WORK)/placed.odb
CHECKS  = $(WORK)/checks

# Flow settings the checks read, exported the way ORFS exports them
SETTING_NAMES = PLATFORM_DIR BLOCK_WIDTH BLOCK_HEIGHT BLOCK_MARGIN_X BLOCK_MARGIN_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
                FILL_CELLS DONT_USE_CELLS NUM_CORES DETAILED_ROUTE_END_ITERATION LAYER_PARASITICS_FILE
FLOW_SETTINGS = $(shell env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) $(addprefix print-,$(SETTING_NAMES)) 2>/dev/null \
                  | grep -E '^[A-Z_]+: ' | sed -e 's/^\([A-Z_]*\): */\1="/' -e 's/ *$$/"/')

.PHONY: all synth floorplan place cts grt route finish eco eco-build eco-round4 eco-clock eco-hold check-eco ci-flow check-constraints check-floorplan \
        check-floorplan-selftest cells timing layout-image clean

all: place

include tb/bench.mk
include ci.mk
include release.mk
include views.mk
-include checks.mk
include power.mk
include timing.mk

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement with stitched scan chains, then repair and legalization
place:
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(PLACED)

# Clock tree with the SRAM clock schedule, then setup and hold repair
cts:
	$(ORFS) cts

# Global route with repair and antenna diodes
grt:
	$(ORFS) grt

# Detailed route and filler cells
route:
	$(ORFS) route

# Final reports and the merged GDS
finish:
	$(ORFS) finish

# Repair on the routed database, as the flow variant "eco", in four repair
# rounds, a clock round and a hold round (flow/eco.tcl). Each round extracts parasitics per corner as at sign-off
# (flow/extract.tcl), repairs slew and capacitance (with the next drive
# strength for a driver near its Liberty limit), buffers single-strength
# gates that drive long nets on near-critical paths, resizes and adds hold
# buffers (flow/eco_repair.tcl), and puts diodes on nets that then break the
# antenna rule. Every round routes in the routed database's own guides
# wherever a net's pins still lie in them, and in a new global route's only
# elsewhere, and routes again in detail only the nets it touched, among the
# others' wires. Each round repairs on the parasitics of the one before:
# on rel9's base, the first round's estimate of +0.151 ns read -0.064 ns
# once routed (run s15). Then the flow's own final report and GDS. The
# stage fails on an antenna violation, or when its result has more router
# markers than the routed database, or one at a new place. The clock round
# (make eco-clock) gives each register clock pin over CLOCK_LEAF_SLEW at the
# typical corner (flow/clock_leaf_pins.tcl) a leaf buffer of its own, and
# repairs hold only; the hold round (make eco-hold) repairs hold once more on
# the clock round's extraction. Judge the stage with signoff run ... -D variant=eco.
ECO_VARIANT = eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/quail_aeq/$(ECO_VARIANT)
ECO_LOGS    = $(WORK)/logs/ihp-sg13g2/quail_aeq/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/quail_aeq/$(ECO_VARIANT)

# The settings are read without make's command line, so a thread count or
# a router iteration limit given there is passed on by hand.
ECO_OVERRIDES = $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES)) \
                $(if $(DETAILED_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION))

# The stage, then its check (make check-eco): make signoff builds the stage
# with eco-build and runs check-eco among its release steps.
eco: eco-build
	$(MAKE) --no-print-directory check-eco

check-eco:
	@test -s $(ECO_RESULTS)/eco_check.txt || { echo "check-eco: FAIL no verdict $(ECO_RESULTS)/eco_check.txt"; exit 1; }
	@cat $(ECO_RESULTS)/eco_check.txt
	@grep -q '^eco: PASS' $(ECO_RESULTS)/eco_check.txt && ! grep -q '^eco: FAIL' $(ECO_RESULTS)/eco_check.txt

eco-build:
	test -s $(RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/clock_period.txt $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/spef_in \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/spef_in \
	  ECO_ROUND=1 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  OUT_ODB=$(ECO_RESULTS)/eco_round1.odb OUT_SDC=$(ECO_RESULTS)/eco_round1.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_round1_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_round1_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_round1.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(ECO_RESULTS)/eco_round1.odb SPEF_DIR=$(ECO_RESULTS)/spef_round1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract_round1.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(ECO_RESULTS)/eco_round1.odb SPEF_DIR=$(ECO_RESULTS)/spef_round1 \
	  ECO_ROUND=2 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  OUT_ODB=$(ECO_RESULTS)/eco_round2.odb OUT_SDC=$(ECO_RESULTS)/eco_round2.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_round2_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_round2_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_round2.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(ECO_RESULTS)/eco_round2.odb SPEF_DIR=$(ECO_RESULTS)/spef_round2 \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract_round2.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(ECO_RESULTS)/eco_round2.odb SPEF_DIR=$(ECO_RESULTS)/spef_round2 \
	  ECO_ROUND=3 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  OUT_ODB=$(ECO_RESULTS)/eco_round3.odb OUT_SDC=$(ECO_RESULTS)/eco_round3.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_round3_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_round3_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_round3.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory eco-round4

# The fourth round, on the third round's database, then the clock round
eco-round4:
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(ECO_RESULTS)/eco_round3.odb SPEF_DIR=$(ECO_RESULTS)/spef_round3 \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract_round3.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(ECO_RESULTS)/eco_round3.odb SPEF_DIR=$(ECO_RESULTS)/spef_round3 \
	  ECO_ROUND=4 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  OUT_ODB=$(ECO_RESULTS)/eco_round4.odb OUT_SDC=$(ECO_RESULTS)/eco_round4.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_round4_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_round4_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_round4.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory eco-clock

# The clock round. The slew target is four fifths of the sign-off's 150 ps
# clock-pin limit at the typical corner, as the ECO's own route may change
# the trunk nets' wires (on n3's database, flow/extract.tcl's parasitics
# read both failing pins within 0.1 ps of the sign-off's own).
CLOCK_LEAF_SLEW ?= 0.120
eco-clock:
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(ECO_RESULTS)/eco_round4.odb SPEF_DIR=$(ECO_RESULTS)/spef_round4 \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract_round4.log; test $${PIPESTATUS[0]} -eq 0
	env TYP_LIB_FILES="$(TYP_LIB_FILES_SETTING)" DATABASE=$(ECO_RESULTS)/eco_round4.odb SPEF=$(ECO_RESULTS)/spef_round4/typ.spef \
	  SDC=constraints/func.sdc CLOCK_LEAF_SLEW=$(CLOCK_LEAF_SLEW) OUT=$(ECO_RESULTS)/clock_leaf_pins.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/clock_leaf_pins.tcl 2>&1 | tee $(ECO_LOGS)/clock_leaf_pins.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(ECO_RESULTS)/eco_round4.odb SPEF_DIR=$(ECO_RESULTS)/spef_round4 \
	  ECO_ROUND=5 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  CLOCK_LEAF_FILE=$(ECO_RESULTS)/clock_leaf_pins.txt \
	  OUT_ODB=$(ECO_RESULTS)/eco_round5.odb OUT_SDC=$(ECO_RESULTS)/eco_round5.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_round5_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_round5_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_round5.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory eco-hold

# Hold repair again, on the clock round's extraction, then the final report
# and GDS
eco-hold:
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) DATABASE=$(ECO_RESULTS)/eco_round5.odb SPEF_DIR=$(ECO_RESULTS)/spef_round5 \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco_extract_round5.log; test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) $(ECO_OVERRIDES) IN_ODB=$(ECO_RESULTS)/eco_round5.odb SPEF_DIR=$(ECO_RESULTS)/spef_round5 \
	  ECO_ROUND=6 ECO_REROUTE=touched MARKERS_FILE=$(ECO_RESULTS)/markers_routed.txt ECO_CHECK=$(ECO_RESULTS)/eco_check.txt \
	  OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt ANTENNA_REPORT=$(ECO_REPORTS)/eco_antennas.rpt \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) \
	  FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
# The flow's finish copies the routed stage's SDC to 6_final.sdc; the ECO
# variant has no routed stage, so its own SDC is copied (the power and IR
# steps read 6_final.sdc; rel9's release run failed there without it).
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci-flow: place
	$(MAKE) --no-print-directory check-constraints check-floorplan

check-constraints:
	mkdir -p $(CHECKS)
	env $(FLOW_SETTINGS) DATABASE=$(PLACED) MODE=func SDC=constraints/func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit flow/ci_checks.tcl 2>&1 | tee $(CHECKS)/func.log; \
	  test $${PIPESTATUS[0]} -eq 0
	env $(FLOW_SETTINGS) DATABASE=$(PLACED) MODE=shift SDC=constraints/shift.sdc \
	  $(OPENROAD) -no_init -no_splash -exit flow/ci_checks.tcl 2>&1 | tee $(CHECKS)/shift.log; \
	  test $${PIPESTATUS[0]} -eq 0

check-floorplan:
	mkdir -p $(CHECKS)
	env $(FLOW_SETTINGS) DATABASE=$(PLACED) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on a copy with one bank rotated and on one with a
# sample pin moved to the south edge.
check-floorplan-selftest:
	mkdir -p $(CHECKS)
	for fault in rotated_macro moved_pin keepout_wire topmetal2_wire; do \
	  env $(FLOW_SETTINGS) DATABASE=$(PLACED) FAULT=$$fault BROKEN=$(CHECKS)/broken_$$fault.odb \
	    $(OPENROAD) -no_init -no_splash -exit flow/break_floorplan.tcl > $(CHECKS)/break_$$fault.log 2>&1 || exit 1; \
	  if env $(FLOW_SETTINGS) DATABASE=$(CHECKS)/broken_$$fault.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/selftest_$$fault.log 2>&1; then \
	    echo "check-floorplan-selftest: the check passed a database with a $$fault"; exit 1; \
	  fi; \
	  grep -h "^FAIL" $(CHECKS)/selftest_$$fault.log; \
	done
	@echo "check-floorplan-selftest: the check failed on every broken copy"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

cells: $(RESULTS)/1_synth.odb
	env $(FLOW_SETTINGS) DATABASE=$(RESULTS)/1_synth.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/cell_count.tcl 2>&1 | tee $(REPORTS)/cell_count.txt

$(RESULTS)/1_synth.odb:
	$(ORFS) synth

timing:
	env $(FLOW_SETTINGS) DATABASE=$(PLACED) SDC=constraints/func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl 2>&1 | tee $(REPORTS)/timing_placed.txt

# Picture of the furthest database, reduced to a small palette
LAYOUT_STAGE ?= $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))

layout-image:
	mkdir -p runs
	DATABASE=$(LAYOUT_STAGE) IMAGE=$(abspath $(WORK))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl
	convert $(WORK)/layout_full.png -colors 48 runs/layout.png

clean:
	rm -rf build/flow build/scratch_flow
