# ==============================================================================
# timing.mk   Per-mode, per-corner timing of a routed database
# ==============================================================================

# Included from the Makefile at the project root.

TIMING_DATABASE ?= $(RESULTS)/6_final.odb
TIMING_DIR      ?= $(WORK)/signoff_timing/$(FLOW_VARIANT)
TIMING_MODES    := func shift
TIMING_CORNERS  := slow typ fast
TIMING_JOBS     ?= $(or $(NUM_CORES),4)

TIMING_SETTING_NAMES = SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES
TIMING_SETTINGS = $(shell env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) \
                    $(addprefix print-,$(TIMING_SETTING_NAMES)) 2>/dev/null \
                    | grep -E '^[A-Z_]+: ' | sed -e 's/^\([A-Z_]*\): */\1="/' -e 's/ *$$/"/')

.PHONY: signoff-timing signoff-timing-selftest tap-timing

# ------------------------------------------------------------------------------
# Extraction, then one session for each mode and corner
# ------------------------------------------------------------------------------

signoff-timing:
	test -s $(TIMING_DATABASE)
	rm -rf $(TIMING_DIR)
	mkdir -p $(TIMING_DIR)
	sha256sum $(TIMING_DATABASE) > $(TIMING_DIR)/database.sha256
	DATABASE=$(TIMING_DATABASE) SPEF_DIR=$(TIMING_DIR)/spef NUM_CORES=$(TIMING_JOBS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -5 $(TIMING_DIR)/extract.log; exit 1; }
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do echo $$mode $$corner; done; done \
	  | env $(TIMING_SETTINGS) DATABASE=$(TIMING_DATABASE) SPEF_DIR=$(TIMING_DIR)/spef \
	    xargs -P $(TIMING_JOBS) -L 1 sh -c 'mkdir -p $(TIMING_DIR)/$$0/$$1 && \
	      MODE=$$0 CORNER=$$1 SDC=constraints/$$0.sdc REPORT_DIR=$(TIMING_DIR)/$$0/$$1 \
	      $(OPENROAD) -no_init -no_splash -exit flow/signoff_timing.tcl > $(TIMING_DIR)/$$0/$$1/sta.log 2>&1 \
	      || { echo "signoff-timing: $$0 $$1 failed"; grep -h "^Error" $(TIMING_DIR)/$$0/$$1/sta.log; exit 1; }'
	grep -h "^signoff_timing " $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(TIMING_DIR)/$(mode)/$(corner)/sta.log)) | cut -d' ' -f2- | tee $(TIMING_DIR)/summary.txt
	test $$(wc -l < $(TIMING_DIR)/summary.txt) -eq $$(( 2 * $(words $(TIMING_MODES)) * $(words $(TIMING_CORNERS)) ))
# Worst slack by path group (flow/timing_groups.tcl), which make
# check-handoff-sdc compares with the hand-off SDC's: twelve lines a session.
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  test $$(wc -l < $(TIMING_DIR)/$$mode/$$corner/groups.txt) -eq 12 || { echo "signoff-timing: $$mode $$corner groups incomplete"; exit 1; }; \
	done; done

# Worst setup slack into the tap coefficients, the tap steps and all
# registers, func mode at the slow corner, on the parasitics above
tap-timing:
	test -s $(TIMING_DIR)/spef/slow.spef
	env $(TIMING_SETTINGS) DATABASE=$(TIMING_DATABASE) SPEF=$(TIMING_DIR)/spef/slow.spef \
	  $(OPENROAD) -no_init -no_splash -exit flow/tap_timing.tcl > $(TIMING_DIR)/tap_timing.log 2>&1 \
	  || { tail -5 $(TIMING_DIR)/tap_timing.log; exit 1; }
	grep "^tap_timing " $(TIMING_DIR)/tap_timing.log | tee $(TIMING_DIR)/tap_timing.txt
	test $$(wc -l < $(TIMING_DIR)/tap_timing.txt) -eq 3

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The session must stop when a loaded net has no parasitics. A copy of the
# typical SPEF loses the first net section with two or more connections.
signoff-timing-selftest:
	test -s $(TIMING_DIR)/spef/typ.spef
	rm -rf $(TIMING_DIR)/selftest
	mkdir -p $(TIMING_DIR)/selftest/spef
	awk '/^\*D_NET / { held = ""; pins = 0; inside = 1 } \
	  inside { held = held $$0 "\n"; pins += /^\*[IP] /; if (/^\*END/) { inside = 0; if (pins > 1 && !cut) cut = 1; else printf "%s", held }; next } \
	  { print }' \
	  $(TIMING_DIR)/spef/typ.spef > $(TIMING_DIR)/selftest/spef/typ.spef
	if env $(TIMING_SETTINGS) DATABASE=$(TIMING_DATABASE) SPEF_DIR=$(TIMING_DIR)/selftest/spef \
	  MODE=func CORNER=typ SDC=constraints/func.sdc REPORT_DIR=$(TIMING_DIR)/selftest \
	  $(OPENROAD) -no_init -no_splash -exit flow/signoff_timing.tcl > $(TIMING_DIR)/selftest/sta.log 2>&1; then \
	  echo "signoff-timing-selftest: the session passed a SPEF with a net left out"; exit 1; \
	fi
	grep "^Error.*loaded drivers without" $(TIMING_DIR)/selftest/sta.log
	@echo "signoff-timing-selftest: the session failed on the SPEF with a net left out"

# ------------------------------------------------------------------------------
# Global-route estimate against extraction
# ------------------------------------------------------------------------------

# The worst setup endpoints of each path group as the global route's repair
# left them (flow/grt_post.tcl: reports 5_1_grt_endpoints.txt of the base
# flow), against the same endpoints on the base flow's routed database with
# the parasitics that the ECO stage extracted from it (slow corner, maximum
# RC), both under the flow's constraints. Run after make eco-build.
CORRELATION_BASE   = $(WORK)/results/ihp-sg13g2/quail_aeq/base
CORRELATION_OUT   ?= $(WORK)/grt_correlation.txt

.PHONY: grt-correlation rc-fit

grt-correlation:
	test -s $(WORK)/reports/ihp-sg13g2/quail_aeq/base/5_1_grt_endpoints.txt
	test -s $(WORK)/results/ihp-sg13g2/quail_aeq/$(ECO_VARIANT)/spef_in/slow.spef
	env $(TIMING_SETTINGS) DATABASE=$(CORRELATION_BASE)/6_final.odb SDC=$(CORRELATION_BASE)/6_final.sdc \
	  SPEF=$(WORK)/results/ihp-sg13g2/quail_aeq/$(ECO_VARIANT)/spef_in/slow.spef \
	  ENDPOINTS=$(WORK)/reports/ihp-sg13g2/quail_aeq/base/5_1_grt_endpoints.txt OUT=$(CORRELATION_OUT) \
	  sh -c 'LIB_FILES="$$SLOW_LIB_FILES" $(OPENROAD) -no_init -no_splash -exit flow/grt_correlation.tcl' > $(WORK)/grt_correlation.log 2>&1 \
	  || { tail -5 $(WORK)/grt_correlation.log; exit 1; }
	cat $(CORRELATION_OUT)

# ------------------------------------------------------------------------------
# Parasitic estimate
# ------------------------------------------------------------------------------

# Fits flow/rc_table.tcl (and its record runs/rc_fit.txt) to a routed
# database of the record and the sign-off's maximum-RC SPEF of it. The
# rebuild reads the committed table and never runs this target. Give the
# run's name, its final DEF and the SPEF:
#   make rc-fit RC_RUN=rel16 RC_DEF=.../eco/6_final.def RC_SPEF=.../slow_1p08V_125C.spef
RC_RUN  ?=
RC_DEF  ?=
RC_SPEF ?=

rc-fit:
	test -n "$(RC_RUN)" && test -s "$(RC_DEF)" && test -s "$(RC_SPEF)"
	$(or $(PYTHON_EXE),python3) scripts/fit_rc.py --def $(RC_DEF) --spef $(RC_SPEF) \
	  --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --sram-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --run $(RC_RUN) --table flow/rc_table.tcl --report runs/rc_fit.txt
