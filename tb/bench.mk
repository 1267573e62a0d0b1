# ==============================================================================
# bench.mk   Top-level testbench build and runs
# ==============================================================================

# Included from the Makefile at the project root.

BENCH_DIR    ?= build/bench
BENCH_TOP    := quail_aeq_tb
BENCH_PERIOD := 7.518
BENCH_JOBS   ?= 2

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_FILES  := tb/quail_aeq_tb.sv model/aeq_model.v
BENCH_RTL    ?= $(filter-out %.vh,$(wildcard rtl/*.v))
BENCH_INC    ?= rtl
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_VERILOG)/sg13g2_udp.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v

# One entry per run. design.json lists all but bist_fault, which forces an
# SRAM pin inside the design and is built only with SRAM_FAULT.
BENCH_RUNS := workload mbist cma dd clear bist overflow phase registers reset_core reset_reg \
              reset_both bist_fault sticky sticky_race lock_bounce hist_sat sticky_reset_core \
              sticky_reset_reg sticky_reset_both sticky_reset_write
BENCH_DEFINES ?= -DSRAM_FAULT
BENCH_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_sticky_reset_both := +verilator+rand+reset+2 +verilator+seed+11

BENCH_BIN := $(BENCH_DIR)/obj_dir/$(BENCH_TOP)

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal --build-jobs $(BENCH_JOBS) -DFUNCTIONAL $(BENCH_DEFINES) \
	  --top-module $(BENCH_TOP) -I$(BENCH_INC) --Mdir $(BENCH_DIR)/obj_dir -o $(BENCH_TOP) \
	  $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Every run, with its log in BENCH_DIR; fails when any run fails
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run $(BENCH_ARGS_$$run) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %-12s %6.2f s\n' $$run "$${verdict:-BENCH FAIL}" $$seconds; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# A single run: make bench-one TEST=clear [SEED=3]
bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(BENCH_ARGS_$(TEST)) +period_ns=$(BENCH_PERIOD) \
	  | tee $(BENCH_DIR)/$(TEST).log

