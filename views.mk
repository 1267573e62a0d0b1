# ==============================================================================
# views.mk   Hand-off views of the routed block
# ==============================================================================

VIEWS_DATABASE ?= $(RESULTS)/6_final.odb
VIEWS_DIR      ?= build/views
VIEWS_GDS      ?= $(dir $(VIEWS_DATABASE))6_final.gds
VIEWS_THREADS  ?= 3
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_COMMITTED := views
VIEWS_CORNERS  := slow typ fast
EXTRACT_SCRIPT := flow/extract.tcl

# Outputs of make activity and make ir-virus
VIEWS_ACTIVITY ?= $(ACTIVITY_SAIF)
VIEWS_IR       ?= $(IR_DIR)/ir_virus.txt

ABSTRACT_LEF   ?= $(VIEWS_DIR)/quail_aeq.lef
ABSTRACT_PAD   := 30
ABSTRACT_TEST  := $(VIEWS_WORK)/abstract_selftest

# Typical Liberty files, which the flow itself never reads
TYP_LIB_FILES_SETTING = $(shell env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
                          DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) print-TYP_LIB_FILES 2>/dev/null \
                          | sed -n 's/^TYP_LIB_FILES: *//p')

.PHONY: views views-database views-gds views-layout views-spef views-liberty views-sdc views-power views-update \
        check-abstract check-abstract-selftest check-handoff-sdc check-handoff-sdc-selftest

views: views-gds views-layout views-liberty views-sdc views-power
	@echo "views: every view of $(VIEWS_DATABASE) is in $(VIEWS_DIR)"
	@ls -l $(VIEWS_DIR) | grep -v ' work$$'

views-database:
	@test -s $(VIEWS_DATABASE) || { echo "views: FAIL no routed database $(VIEWS_DATABASE)"; exit 1; }
	mkdir -p $(VIEWS_WORK)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

views-gds: views-database
	@test -s $(VIEWS_GDS) || { echo "views: FAIL no merged GDS $(VIEWS_GDS) beside the database (make finish writes it)"; exit 1; }
	cp $(VIEWS_GDS) $(VIEWS_DIR)/quail_aeq.gds

views-layout: views-database
	env $(FLOW_SETTINGS) DATABASE=$(VIEWS_DATABASE) LEF=$(VIEWS_DIR)/quail_aeq.lef \
	  NETLIST=$(VIEWS_DIR)/quail_aeq.v PG_NETLIST=$(VIEWS_DIR)/quail_aeq.pg.v PIN_ORDER=$(VIEWS_DIR)/quail_aeq.pins \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_layout.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/layout.log; test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Parasitics and timing models
# ------------------------------------------------------------------------------

# One extraction gives every corner, as sign-off extracts them
views-spef: views-database
	@test -s $(EXTRACT_SCRIPT) || { echo "views: FAIL no extraction script $(EXTRACT_SCRIPT)"; exit 1; }
	rm -rf $(VIEWS_WORK)/spef
	env $(FLOW_SETTINGS) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(VIEWS_THREADS) DATABASE=$(VIEWS_DATABASE) SPEF_DIR=$(VIEWS_WORK)/spef \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(EXTRACT_SCRIPT) 2>&1 \
	  | tee $(VIEWS_WORK)/spef.log; test $${PIPESTATUS[0]} -eq 0
	@for corner in $(VIEWS_CORNERS); do \
	  test -s $(VIEWS_WORK)/spef/$$corner.spef || { echo "views: FAIL $(EXTRACT_SCRIPT) wrote no $$corner.spef"; exit 1; }; \
	done
	cp $(VIEWS_WORK)/spef/slow.spef $(VIEWS_DIR)/quail_aeq_rcmax.spef
	cp $(VIEWS_WORK)/spef/fast.spef $(VIEWS_DIR)/quail_aeq_rcmin.spef

# The models are written from the functional constraints without their
# driving cell, since write_timing_model counts the clock port's driver into
# every arc, and each corner gets a session of its own.
views-liberty: views-spef
	grep -v '^ *set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/func_model.sdc
	@if grep -q set_driving_cell $(VIEWS_WORK)/func_model.sdc; then \
	  echo "views: FAIL a driving cell is left in $(VIEWS_WORK)/func_model.sdc"; exit 1; \
	fi
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: timing model at the $$corner corner"; \
	  env $(FLOW_SETTINGS) TYP_LIB_FILES="$(TYP_LIB_FILES_SETTING)" CORNER=$$corner DATABASE=$(VIEWS_DATABASE) \
	    SPEF=$(VIEWS_WORK)/spef/$$corner.spef SDC=$(VIEWS_WORK)/func_model.sdc LIBERTY=$(VIEWS_DIR)/quail_aeq_$$corner.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_timing.tcl \
	    > $(VIEWS_WORK)/liberty_$$corner.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/liberty_$$corner.log; exit 1; }; \
	  if grep -q '^\[ERROR\|^Error' $(VIEWS_WORK)/liberty_$$corner.log; then \
	    grep '^\[ERROR\|^Error' $(VIEWS_WORK)/liberty_$$corner.log; exit 1; \
	  fi; \
	  tail -n 1 $(VIEWS_WORK)/liberty_$$corner.log; \
	done

# ------------------------------------------------------------------------------
# Constraints, power and the committed views
# ------------------------------------------------------------------------------

# Plain SDC for each mode at the slow and fast corners, the corners of the
# handed-off parasitics (rcmax and rcmin), each written in a session of its
# own that loads the database as make signoff-timing does (flow/views_sdc.tcl).
# The project's constraints source the sign-off command's helper, so they are
# never copied out.
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= slow fast

views-sdc: views-spef
	rm -f $(VIEWS_DIR)/quail_aeq_*.sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done \
	  | env $(FLOW_SETTINGS) TYP_LIB_FILES="$(TYP_LIB_FILES_SETTING)" DATABASE=$(VIEWS_DATABASE) SPEF_DIR=$(VIEWS_WORK)/spef \
	    xargs -P $(VIEWS_THREADS) -L 1 sh -c 'MODE=$$0 CORNER=$$1 SDC=constraints/$$0.sdc OUT=$(VIEWS_DIR)/quail_aeq_$$0_$$1.sdc \
	      $(OPENROAD) -no_init -no_splash -exit flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$$0_$$1.log 2>&1 \
	      || { echo "views: FAIL hand-off SDC of $$0 at $$1"; tail -n 5 $(VIEWS_WORK)/sdc_$$0_$$1.log; exit 1; }; \
	      grep "^views_sdc:" $(VIEWS_WORK)/sdc_$$0_$$1.log'
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(VIEWS_DIR)/quail_aeq_$${mode}_$$corner.sdc || { echo "views: FAIL no quail_aeq_$${mode}_$$corner.sdc"; exit 1; }; \
	done; done

views-power: views-database
	@test -s $(VIEWS_ACTIVITY) || { echo "views: FAIL no power-virus activity $(VIEWS_ACTIVITY) (make activity writes it)"; exit 1; }
	@test -s $(VIEWS_IR) || { echo "views: FAIL no IR report $(VIEWS_IR) (make ir-virus writes it)"; exit 1; }
	cp $(VIEWS_ACTIVITY) $(VIEWS_IR) $(VIEWS_DIR)/

# The abstract and the timing models are committed, and sign-off holds them
# to the ones that make views builds.
views-update:
	@for view in quail_aeq.lef $(patsubst %,quail_aeq_%.lib,$(VIEWS_CORNERS)); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views-update: FAIL no $(VIEWS_DIR)/$$view (make views builds it)"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/quail_aeq.lef $(patsubst %,$(VIEWS_DIR)/quail_aeq_%.lib,$(VIEWS_CORNERS)) $(VIEWS_COMMITTED)/

# ------------------------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------------------------

check-abstract:
	env $(FLOW_SETTINGS) bash -c 'python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --config $(SIGNOFF_CONFIG) \
	  --macro quail_aeq --width "$$BLOCK_WIDTH" --height "$$BLOCK_HEIGHT" --pad $(ABSTRACT_PAD)'

# The check must pass on the built abstract, and fail on a copy with a feed
# pad moved and on one with an obstruction in the keep-out.
check-abstract-selftest:
	rm -rf $(ABSTRACT_TEST)
	mkdir -p $(ABSTRACT_TEST)
	$(MAKE) --no-print-directory check-abstract > $(ABSTRACT_TEST)/clean.log 2>&1 || \
	  { cat $(ABSTRACT_TEST)/clean.log; echo "check-abstract-selftest: FAIL the check fails on $(ABSTRACT_LEF)"; exit 1; }
	@for fault in moved_pad keepout_obstruction; do \
	  python3 scripts/break_abstract.py $(ABSTRACT_LEF) $$fault $(ABSTRACT_TEST)/$$fault.lef || exit 1; \
	  if $(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(ABSTRACT_TEST)/$$fault.lef > $(ABSTRACT_TEST)/$$fault.log 2>&1; then \
	    echo "check-abstract-selftest: FAIL the check passed the abstract with a $$fault"; exit 1; \
	  fi; \
	  grep "check-abstract: FAIL" $(ABSTRACT_TEST)/$$fault.log; \
	done
	@grep -q "FAIL feed pad VDD at .* is missing" $(ABSTRACT_TEST)/moved_pad.log || \
	  { echo "check-abstract-selftest: FAIL the check did not miss the moved VDD pad"; exit 1; }
	@grep -q "FAIL OBS on Metal2 at (100 100) (120 120) .* lies in the PLL keep-out" $(ABSTRACT_TEST)/keepout_obstruction.log || \
	  { echo "check-abstract-selftest: FAIL the check did not find the obstruction in the keep-out"; exit 1; }
	@echo "check-abstract-selftest: PASS the check passed $(ABSTRACT_LEF) and failed on the moved pad and the keep-out obstruction"

# ------------------------------------------------------------------------------
# Hand-off SDC check
# ------------------------------------------------------------------------------

# Each hand-off SDC, in a fresh OpenSTA session with the hand-off netlist, the
# corner's handed-off SPEF and the kit's reference Liberty views (libs.ref),
# which the flow and the sign-off read (never the helper),
# must give the worst setup and hold slack of every path group within
# HANDOFF_TOLERANCE of make signoff-timing on the same database
# (scripts/check_handoff_sdc.tcl). Run it after make views and make
# signoff-timing.
STA                ?= sta
HANDOFF_SDC_DIR    ?= $(VIEWS_DIR)
HANDOFF_LOG_DIR    ?= $(VIEWS_WORK)/handoff_check
HANDOFF_TOLERANCE  := 0.005
HANDOFF_CELL_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_SRAM_LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_LIBS_slow  := $(HANDOFF_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_LIBS_fast  := $(HANDOFF_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
HANDOFF_SPEF_slow  := $(VIEWS_DIR)/quail_aeq_rcmax.spef
HANDOFF_SPEF_fast  := $(VIEWS_DIR)/quail_aeq_rcmin.spef
HANDOFF_JOBS       ?= 4

check-handoff-sdc:
	@which $(STA) > /dev/null || { echo "check-handoff-sdc: FAIL no OpenSTA ($(STA))"; exit 1; }
	rm -rf $(HANDOFF_LOG_DIR)
	mkdir -p $(HANDOFF_LOG_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'case $$1 in slow) libs="$(HANDOFF_LIBS_slow)"; spef=$(HANDOFF_SPEF_slow);; \
	      fast) libs="$(HANDOFF_LIBS_fast)"; spef=$(HANDOFF_SPEF_fast);; *) echo "no corner $$1"; exit 1;; esac; \
	    NETLIST=$(VIEWS_DIR)/quail_aeq.v SPEF=$$spef LIB_FILES="$$libs" SDC=$(HANDOFF_SDC_DIR)/quail_aeq_$$0_$$1.sdc \
	    MODE=$$0 CORNER=$$1 REFERENCE=$(TIMING_DIR)/$$0/$$1/groups.txt DIGEST=$(TIMING_DIR)/database.sha256 \
	    TOLERANCE=$(HANDOFF_TOLERANCE) $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl \
	    > $(HANDOFF_LOG_DIR)/$$0_$$1.log 2>&1; grep "^check-handoff-sdc:" $(HANDOFF_LOG_DIR)/$$0_$$1.log; true'
	@passed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  if grep -q "^check-handoff-sdc: PASS $$mode $$corner:" $(HANDOFF_LOG_DIR)/$${mode}_$$corner.log \
	     && ! grep -q "^check-handoff-sdc: FAIL" $(HANDOFF_LOG_DIR)/$${mode}_$$corner.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "check-handoff-sdc: FAIL $$mode $$corner (log $(HANDOFF_LOG_DIR)/$${mode}_$$corner.log)"; \
	    grep -v "^check-handoff-sdc:" $(HANDOFF_LOG_DIR)/$${mode}_$$corner.log | grep -i "error" | head -n 5; \
	  fi; \
	done; done; \
	total=$$(( $(words $(HANDOFF_MODES)) * $(words $(HANDOFF_CORNERS)) )); \
	if [ $$passed -ne $$total ]; then echo "check-handoff-sdc: FAIL $$passed of $$total sessions passed"; exit 1; fi; \
	echo "check-handoff-sdc: PASS $$passed of $$total sessions: every group within $(HANDOFF_TOLERANCE) ns of signoff-timing"

# The check must fail on a copy of the func slow SDC with the source line put
# back, and on one with the -max input delay of the port that starts the worst
# setup path of the samples group raised by 0.5 ns.
HANDOFF_TEST := $(VIEWS_WORK)/handoff_selftest

check-handoff-sdc-selftest:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	@port=$$(awk '$$1 == "func" && $$2 == "slow" && $$3 == "setup" && $$4 == "samples" { print $$6 }' $(TIMING_DIR)/func/slow/groups.txt); \
	test -n "$$port" || { echo "check-handoff-sdc-selftest: FAIL no samples setup path in $(TIMING_DIR)/func/slow/groups.txt"; exit 1; }; \
	for fault in source_line input_delay; do \
	  mkdir -p $(HANDOFF_TEST)/$$fault; \
	  python3 scripts/break_handoff_sdc.py $(HANDOFF_SDC_DIR)/quail_aeq_func_slow.sdc $$fault "$$port" \
	    $(HANDOFF_TEST)/$$fault/quail_aeq_func_slow.sdc || exit 1; \
	  if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_MODES=func HANDOFF_CORNERS=slow \
	       HANDOFF_SDC_DIR=$(HANDOFF_TEST)/$$fault HANDOFF_LOG_DIR=$(HANDOFF_TEST)/$$fault/logs > $(HANDOFF_TEST)/$$fault.log 2>&1; then \
	    echo "check-handoff-sdc-selftest: FAIL the check passed the copy with the $$fault fault"; exit 1; \
	  fi; \
	  grep "^check-handoff-sdc: FAIL" $(HANDOFF_TEST)/$$fault.log; \
	done
	@grep -q "FAIL func slow: line [0-9]* is a source command" $(HANDOFF_TEST)/source_line.log || \
	  { echo "check-handoff-sdc-selftest: FAIL the check did not find the source line"; exit 1; }
	@grep -q "FAIL func slow: the session holds the sign-off command's helper" $(HANDOFF_TEST)/source_line.log || \
	  { echo "check-handoff-sdc-selftest: FAIL the session did not see the helper loaded"; exit 1; }
	@grep -Eq "FAIL func slow: setup samples differs by -(499\.[89]|500\.[01]) ps" $(HANDOFF_TEST)/input_delay.log || \
	  { echo "check-handoff-sdc-selftest: FAIL the check did not see the samples setup slack move by 0.5 ns"; exit 1; }
	@echo "check-handoff-sdc-selftest: PASS the check failed on the SDC with the source line and on the one with an input delay 0.5 ns later"
