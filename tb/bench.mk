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
              sticky_reset_reg sticky_reset_both sticky_reset_write reset_ack reset_ack_bist qam256 qam1024 \
              clear_banks tap_update
BENCH_DEFINES ?= -DSRAM_FAULT
BENCH_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_sticky_reset_both := +verilator+rand+reset+2 +verilator+seed+11

# A second build at NTAPS 20, the largest tap count accepted, for the runs
# that depend on it. The sign-off bench builds NTAPS 12 alone.
BENCH20_DIR  ?= $(BENCH_DIR)/ntaps20
BENCH20_RUNS := qam256 qam1024 registers

BENCH_BIN   := $(BENCH_DIR)/obj_dir/$(BENCH_TOP)
BENCH20_BIN := $(BENCH20_DIR)/obj_dir/$(BENCH_TOP)

.PHONY: bench bench-one bench-build bench-build-20

bench-build: $(BENCH_BIN)

bench-build-20: $(BENCH20_BIN)

# $(1) build folder, $(2) further defines
define bench_verilate
	mkdir -p $(1)
	verilator --binary --timing --assert -Wno-fatal --build-jobs $(BENCH_JOBS) -DFUNCTIONAL $(BENCH_DEFINES) $(2) \
	  --top-module $(BENCH_TOP) -I$(BENCH_INC) --Mdir $(1)/obj_dir -o $(BENCH_TOP) \
	  $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) > $(1)/build.log 2>&1 \
	  || (tail -40 $(1)/build.log; exit 1)
endef

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL)
	$(call bench_verilate,$(BENCH_DIR),)

$(BENCH20_BIN): $(BENCH_FILES) $(BENCH_RTL)
	$(call bench_verilate,$(BENCH20_DIR),-DBENCH_NTAPS=20)

# Every run of both builds, with its log in the build's folder; fails when
# any run fails
bench: $(BENCH_BIN) $(if $(BENCH20_RUNS),$(BENCH20_BIN))
	@failed=0; \
	for entry in $(addprefix 12:,$(BENCH_RUNS)) $(addprefix 20:,$(BENCH20_RUNS)); do \
	  taps=$${entry%%:*}; \
	  run=$${entry#*:}; \
	  bin=$(BENCH_BIN); \
	  dir=$(BENCH_DIR); \
	  if [ $$taps = 20 ]; then bin=$(BENCH20_BIN); dir=$(BENCH20_DIR); fi; \
	  start=$$(date +%s.%N); \
	  case $$run in \
	    reset_both) args="$(BENCH_ARGS_reset_both)";; \
	    sticky_reset_both) args="$(BENCH_ARGS_sticky_reset_both)";; \
	    *) args="";; \
	  esac; \
	  $$bin +test=$$run $$args +period_ns=$(BENCH_PERIOD) > $$dir/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$run.log | tail -1); \
	  printf '%-18s NTAPS %2s  %-12s %6.2f s\n' $$run $$taps "$${verdict:-BENCH FAIL}" $$seconds; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# A single run: make bench-one TEST=clear [SEED=3]
bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(BENCH_ARGS_$(TEST)) +period_ns=$(BENCH_PERIOD) \
	  | tee $(BENCH_DIR)/$(TEST).log

