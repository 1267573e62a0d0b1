# ==============================================================================
# power.mk   Workload activity, power and IR drop sign-off
# ==============================================================================

# Included from the Makefile at the project root.

POWER_DIR     ?= build/power
POWER_JOBS    ?= 4
IR_DATABASE   ?= $(RESULTS)/6_final.odb
IR_SPEF       ?= $(basename $(IR_DATABASE)).spef
IR_SDC        ?= $(basename $(IR_DATABASE)).sdc
IR_SCALE      ?= 1.25
IR_LIMIT_MV   ?= 24
IR_DIR        ?= $(POWER_DIR)/ir
IR_MAPS       ?= $(if $(IR_RECORD),runs,$(IR_DIR))

ACTIVITY_DIR     := $(POWER_DIR)/activity
ACTIVITY_NETLIST := $(ACTIVITY_DIR)/quail_aeq_final.v
ACTIVITY_SIM     := $(ACTIVITY_DIR)/obj_dir/workload_saif
ACTIVITY_SAIF    := $(ACTIVITY_DIR)/quail_aeq_workload.saif.gz
ACTIVITY_PINS    := $(ACTIVITY_DIR)/pin_activity.txt
ACTIVITY_CELLS   := $(ACTIVITY_DIR)/kit_cells.v

# Typical corner and technology LEF of the flow, read once
POWER_FLOW = $(shell env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) print-$(1) 2>/dev/null \
               | sed -n 's/^$(1): *//p')
TYP_LIBS      = $(eval TYP_LIBS := $$(call POWER_FLOW,TYP_LIB_FILES))$(TYP_LIBS)
TECH_LEF_FILE = $(eval TECH_LEF_FILE := $$(call POWER_FLOW,TECH_LEF))$(TECH_LEF_FILE)

.PHONY: activity activity-selftest ir-virus ir-virus-selftest FORCE

# ------------------------------------------------------------------------------
# Workload activity on the final netlist
# ------------------------------------------------------------------------------

# The netlist is written again whenever IR_DATABASE names another file.
$(ACTIVITY_DIR)/database: FORCE
	mkdir -p $(@D)
	echo "$(abspath $(IR_DATABASE))" | cmp -s - $@ || echo "$(abspath $(IR_DATABASE))" > $@

$(ACTIVITY_NETLIST): $(IR_DATABASE) $(ACTIVITY_DIR)/database scripts/final_netlist.tcl
	DATABASE=$(IR_DATABASE) NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit scripts/final_netlist.tcl \
	  > $(ACTIVITY_DIR)/netlist.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/netlist.log; exit 1)

# The kit's cell models without the flip-flops and latches of netlist_cells.v
$(ACTIVITY_CELLS): $(CELL_VERILOG)/sg13g2_stdcell.v scripts/netlist_cells.v
	mkdir -p $(@D)
	names="$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' scripts/netlist_cells.v)"; \
	awk -v names="$$names" 'BEGIN { split(names, list, " "); for (i in list) model[list[i]] = 1 } \
	  /^module / { name = $$2; sub(/\(.*/, "", name); drop = (name in model); removed += drop } \
	  !drop { print } \
	  /^endmodule/ { drop = 0 } \
	  END { if (removed != length(model)) { print "kit model lacks a module of netlist_cells.v" > "/dev/stderr"; exit 1 } }' \
	  $< > $@

$(ACTIVITY_SIM): $(ACTIVITY_NETLIST) $(ACTIVITY_CELLS) $(BENCH_FILES) scripts/workload_saif.sv scripts/netlist_cells.v
	verilator --binary --timing --assert -Wno-fatal --build-jobs $(POWER_JOBS) -DFUNCTIONAL --trace-saif \
	  --top-module workload_saif -I$(BENCH_INC) --Mdir $(ACTIVITY_DIR)/obj_dir -o workload_saif \
	  scripts/workload_saif.sv $(BENCH_FILES) $(ACTIVITY_NETLIST) \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CELL_VERILOG)/sg13g2_udp.v $(ACTIVITY_CELLS) scripts/netlist_cells.v \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || (tail -40 $(ACTIVITY_DIR)/build.log; exit 1)

# The bench must pass on the netlist, or its activity is not the workload's.
$(ACTIVITY_PINS): $(ACTIVITY_SIM) scripts/workload_activity.py
	rm -f $@ $(ACTIVITY_SAIF)
	timeout 3600 $(ACTIVITY_SIM) +test=workload +period_ns=$(BENCH_PERIOD) +saif=$(ACTIVITY_DIR)/workload.saif \
	  > $(ACTIVITY_DIR)/workload.log 2>&1; status=$$?; \
	  tail -8 $(ACTIVITY_DIR)/workload.log; \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(ACTIVITY_DIR)/workload.log | tail -1)" = "BENCH PASS"
	cycles=$$(sed -n 's/^FIGURE cycles \([0-9]*\)$$/\1/p' $(ACTIVITY_DIR)/workload.log); test -n "$$cycles" && \
	python3 scripts/workload_activity.py --saif $(ACTIVITY_DIR)/workload.saif --scope workload_saif/bench/dut \
	  --design quail_aeq --cycles $$cycles --period $(BENCH_PERIOD) --handoff $(ACTIVITY_SAIF) --pins $@.part
	mv $@.part $@

# Hand-off SAIF of the workload and the power by group at the typical corner
activity: $(ACTIVITY_PINS)
	env DATABASE=$(IR_DATABASE) SPEF=$(IR_SPEF) SDC=$(IR_SDC) LIB_FILES="$(TYP_LIBS)" PIN_ACTIVITY=$(ACTIVITY_PINS) \
	  $(OPENROAD) -no_init -no_splash -threads $(POWER_JOBS) -exit scripts/workload_power.tcl \
	  > $(ACTIVITY_DIR)/power.log 2>&1; status=$$?; \
	  grep -v "^\[WARNING STA-1212\]" $(ACTIVITY_DIR)/power.log | sed -n '/^Group/,$$p' | tee $(ACTIVITY_DIR)/power.txt; \
	  test $$status -eq 0 || (tail -20 $(ACTIVITY_DIR)/power.log; exit 1)
	@echo "activity: $(ACTIVITY_SAIF), $$(stat -c %s $(ACTIVITY_SAIF)) bytes, \
	$$(sed -n 's/^FIGURE cycles //p' $(ACTIVITY_DIR)/workload.log) core cycles of +test=workload on $(IR_DATABASE)"

# The power must fail on a table without the clock buffers' pins and on one
# with a pin that the database lacks.
ACTIVITY_SELFTEST := $(ACTIVITY_DIR)/selftest

activity-selftest: $(ACTIVITY_PINS)
	rm -rf $(ACTIVITY_SELFTEST)
	mkdir -p $(ACTIVITY_SELFTEST)
	grep -v '^pin clkbuf_' $(ACTIVITY_PINS) > $(ACTIVITY_SELFTEST)/clock_missing.txt
	test $$(grep -c '^pin clkbuf_' $(ACTIVITY_PINS)) -gt 0
	(cat $(ACTIVITY_PINS); echo "pin u_nowhere/_0_/Y 1e6 0.5") > $(ACTIVITY_SELFTEST)/stray_pin.txt
	for fault in clock_missing stray_pin; do \
	  if env DATABASE=$(IR_DATABASE) SPEF=$(IR_SPEF) SDC=$(IR_SDC) LIB_FILES="$(TYP_LIBS)" \
	    PIN_ACTIVITY=$(ACTIVITY_SELFTEST)/$$fault.txt $(OPENROAD) -no_init -no_splash -threads $(POWER_JOBS) \
	    -exit scripts/workload_power.tcl > $(ACTIVITY_SELFTEST)/$$fault.log 2>&1; then \
	    echo "activity-selftest: FAIL the power passed the table with $$fault"; exit 1; \
	  fi; \
	  grep "^power: FAIL" $(ACTIVITY_SELFTEST)/$$fault.log; \
	done
	grep -q "^power: FAIL [0-9]* pins have no simulated activity" $(ACTIVITY_SELFTEST)/clock_missing.log
	grep -q "^power: FAIL 1 pins of the activity table are not in the database, first u_nowhere/_0_/Y" \
	  $(ACTIVITY_SELFTEST)/stray_pin.log
	@echo "activity-selftest: PASS the power failed without the clock buffers' activity and on a stray pin"

# ------------------------------------------------------------------------------
# Static IR drop at IR_SCALE times the workload power
# ------------------------------------------------------------------------------

# make ir-virus [IR_DATABASE=... IR_RECORD=1 puts the drop maps in runs/]
ir-virus: $(ACTIVITY_PINS)
	mkdir -p $(IR_DIR) $(IR_MAPS)
	python3 scripts/ir_virus.py --config $(SIGNOFF_CONFIG) --database $(IR_DATABASE) --spef $(IR_SPEF) --sdc $(IR_SDC) \
	  --libs "$(TYP_LIBS)" --pin-activity $(ACTIVITY_PINS) --tech-lef $(TECH_LEF_FILE) --openroad $(OPENROAD) \
	  --scale $(IR_SCALE) --limit-mv $(IR_LIMIT_MV) --threads $(POWER_JOBS) --out $(IR_DIR) --maps $(IR_MAPS) \
	  2>&1 | tee $(IR_DIR)/ir_virus.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail at a limit of 1 mV, and on a configuration that lacks
# the first VDD feed pad, each for that reason alone.
IR_SELFTEST := $(POWER_DIR)/ir_selftest

ir-virus-selftest: $(ACTIVITY_PINS)
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)
	sed -E '/^sources\.VDD/ s/\["TopMetal1", [0-9.]+, [0-9.]+\], //' $(SIGNOFF_CONFIG) > $(IR_SELFTEST)/one_pad_removed.toml
	test $$(diff $(SIGNOFF_CONFIG) $(IR_SELFTEST)/one_pad_removed.toml | grep -c '^< ') -eq 1
	for fault in limit pad; do \
	  if [ $$fault = limit ]; then config=$(SIGNOFF_CONFIG); limit=1; else config=$(IR_SELFTEST)/one_pad_removed.toml; limit=$(IR_LIMIT_MV); fi; \
	  if python3 scripts/ir_virus.py --config $$config --database $(IR_DATABASE) --spef $(IR_SPEF) --sdc $(IR_SDC) \
	    --libs "$(TYP_LIBS)" --pin-activity $(ACTIVITY_PINS) --tech-lef $(TECH_LEF_FILE) --openroad $(OPENROAD) \
	    --scale $(IR_SCALE) --limit-mv $$limit --threads $(POWER_JOBS) --out $(IR_SELFTEST)/$$fault \
	    --maps $(IR_SELFTEST)/$$fault > $(IR_SELFTEST)/$$fault.log 2>&1; then \
	    echo "ir-virus-selftest: FAIL the check passed with the $$fault fault"; exit 1; \
	  fi; \
	  grep "FAIL" $(IR_SELFTEST)/$$fault.log; \
	done
	grep -q "^ir-virus: FAIL VDD drop .* exceeds 1.0 mV" $(IR_SELFTEST)/limit.log
	grep -q "^ir-virus: FAIL VSS drop .* exceeds 1.0 mV" $(IR_SELFTEST)/limit.log
	! grep "FAIL" $(IR_SELFTEST)/limit.log | grep -v "exceeds 1.0 mV\|FAIL worst drop VDD and VSS"
	grep -q "^ir-virus: FAIL VDD pin on TopMetal1 at .* has no source" $(IR_SELFTEST)/pad.log
	! grep "FAIL" $(IR_SELFTEST)/pad.log | grep -v "has no source\|before the analysis ended"
	@echo "ir-virus-selftest: PASS the check failed at a limit of 1 mV and without the first VDD pad"

# ------------------------------------------------------------------------------
# Memory BIST on the final netlist
# ------------------------------------------------------------------------------

# The fault-free BIST run, the planted SRAM fault and the runs of the sticky
# STATUS bits on the netlist that the activity runs on, with the same cell
# models.
NETLIST_BENCH_DIR ?= $(POWER_DIR)/bench_netlist

NETLIST_STICKY_RUNS := sticky sticky_race lock_bounce hist_sat sticky_reset_core sticky_reset_reg sticky_reset_both \
                       sticky_reset_write

.PHONY: bench-netlist

bench-netlist: $(ACTIVITY_NETLIST) $(ACTIVITY_CELLS)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(NETLIST_BENCH_DIR) BENCH_RUNS="mbist bist_fault $(NETLIST_STICKY_RUNS)" BENCH20_RUNS= \
	  BENCH_RTL=$(ACTIVITY_NETLIST) BENCH_DEFINES="-DSRAM_FAULT -DNETLIST_FINAL" BENCH_JOBS=$(POWER_JOBS) \
	  BENCH_MODELS="$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(CELL_VERILOG)/sg13g2_udp.v $(ACTIVITY_CELLS) scripts/netlist_cells.v"
