# ==============================================================================
# checks.mk   Scan, reset and loop checks of the project
# ==============================================================================

# Included from the Makefile at the project root. Every check fails when its
# tools or inputs are missing, and each self-test passes only when its check
# fails on a broken copy.

CHECK_DIR     := build/checks
IVERILOG      ?= iverilog
SCAN_DATABASE ?= $(PLACED)
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.txt
BROKEN_CHAIN  := 3
LOOP_LIMIT    := 12

.PHONY: check-scan check-scan-selftest check-xreset check-xreset-selftest check-loop check-loop-selftest

# ------------------------------------------------------------------------------
# Scan shift through every chain of a stitched database
# ------------------------------------------------------------------------------

check-scan:
	mkdir -p $(CHECK_DIR)/scan
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_scan.py --iverilog $(IVERILOG) --openroad $(OPENROAD) \
	  --database $(SCAN_DATABASE) --chains $(SCAN_CHAINS) \
	  --netlist $(CHECK_DIR)/scan/quail_aeq_scan.v --work $(CHECK_DIR)/scan 2>&1 | tee $(CHECK_DIR)/scan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on a netlist with one scan connection cut, and name
# exactly that chain.
check-scan-selftest:
	rm -rf $(CHECK_DIR)/scan_selftest
	mkdir -p $(CHECK_DIR)/scan_selftest
	DATABASE=$(SCAN_DATABASE) NETLIST=$(CHECK_DIR)/scan_selftest/quail_aeq_scan.v \
	  $(OPENROAD) -no_init -no_splash -exit scripts/scan_netlist.tcl > $(CHECK_DIR)/scan_selftest/netlist.log 2>&1
	python3 scripts/break_scan.py $(CHECK_DIR)/scan_selftest/quail_aeq_scan.v $(SCAN_CHAINS) $(BROKEN_CHAIN) \
	  $(CHECK_DIR)/scan_selftest/quail_aeq_broken.v
	if PDK_ROOT=$(PDK_ROOT) python3 scripts/check_scan.py --iverilog $(IVERILOG) --chains $(SCAN_CHAINS) \
	  --netlist $(CHECK_DIR)/scan_selftest/quail_aeq_broken.v --work $(CHECK_DIR)/scan_selftest \
	  > $(CHECK_DIR)/scan_selftest.log 2>&1; then \
	  echo "check-scan-selftest: FAIL the check passed a netlist with chain $(BROKEN_CHAIN) cut"; exit 1; \
	fi; \
	grep "SCAN FAIL\|check-scan: FAIL" $(CHECK_DIR)/scan_selftest.log; \
	if ! grep -q "^check-scan: SCAN FAIL chain $(BROKEN_CHAIN) " $(CHECK_DIR)/scan_selftest.log || \
	   grep "^check-scan: SCAN FAIL chain" $(CHECK_DIR)/scan_selftest.log | grep -vq "chain $(BROKEN_CHAIN) "; then \
	  echo "check-scan-selftest: FAIL the check did not name exactly chain $(BROKEN_CHAIN)"; exit 1; \
	fi
	@echo "check-scan-selftest: PASS the check failed on chain $(BROKEN_CHAIN) and no other"

# ------------------------------------------------------------------------------
# Four-state reset of the RTL
# ------------------------------------------------------------------------------

check-xreset:
	mkdir -p $(CHECK_DIR)/xreset
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_xreset.py --iverilog $(IVERILOG) --rtl rtl --work $(CHECK_DIR)/xreset 2>&1 \
	  | tee $(CHECK_DIR)/xreset.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail on a copy of the RTL whose sym_i register has lost its
# reset, and name sym_i alone.
check-xreset-selftest:
	rm -rf $(CHECK_DIR)/xreset_selftest
	mkdir -p $(CHECK_DIR)/xreset_selftest/rtl
	cp rtl/*.v rtl/*.vh $(CHECK_DIR)/xreset_selftest/rtl/
	sed -i '/^ *sym_i_q *<= *12.d0;/d' $(CHECK_DIR)/xreset_selftest/rtl/aeq_symbol_out.v
	test $$(diff rtl/aeq_symbol_out.v $(CHECK_DIR)/xreset_selftest/rtl/aeq_symbol_out.v | grep -c '^< ') -eq 1
	if PDK_ROOT=$(PDK_ROOT) python3 scripts/check_xreset.py --iverilog $(IVERILOG) --rtl $(CHECK_DIR)/xreset_selftest/rtl \
	  --work $(CHECK_DIR)/xreset_selftest > $(CHECK_DIR)/xreset_selftest.log 2>&1; then \
	  echo "check-xreset-selftest: FAIL the check passed the RTL without the sym_i reset"; exit 1; \
	fi; \
	grep "FAIL" $(CHECK_DIR)/xreset_selftest.log; \
	if ! grep -q "^check-xreset: FAIL unknown or not zero after reset: sym_i$$" $(CHECK_DIR)/xreset_selftest.log; then \
	  echo "check-xreset-selftest: FAIL the check did not name exactly sym_i"; exit 1; \
	fi
	@echo "check-xreset-selftest: PASS the check failed on sym_i and no other output"

# ------------------------------------------------------------------------------
# Tap-update loop latency of the RTL
# ------------------------------------------------------------------------------

check-loop:
	mkdir -p $(CHECK_DIR)/loop
	PDK_ROOT=$(PDK_ROOT) python3 scripts/check_loop.py --iverilog $(IVERILOG) --rtl rtl --work $(CHECK_DIR)/loop --limit $(LOOP_LIMIT) 2>&1 \
	  | tee $(CHECK_DIR)/loop.log; test $${PIPESTATUS[0]} -eq 0

# The check must fail at a limit of 7 cycles, one below the schedule, and on
# a copy of the RTL whose tap bank takes the error signs two symbols late.
check-loop-selftest:
	rm -rf $(CHECK_DIR)/loop_selftest
	mkdir -p $(CHECK_DIR)/loop_selftest
	if PDK_ROOT=$(PDK_ROOT) python3 scripts/check_loop.py --iverilog $(IVERILOG) --rtl rtl \
	  --work $(CHECK_DIR)/loop_selftest/limit --limit 7 > $(CHECK_DIR)/loop_selftest_limit.log 2>&1; then \
	  echo "check-loop-selftest: FAIL the check passed at a limit of 7 cycles"; exit 1; \
	fi; \
	grep "check-loop: FAIL" $(CHECK_DIR)/loop_selftest_limit.log; \
	if ! grep -q "^check-loop: FAIL loop latency [0-9]* cycles exceeds the limit of 7$$" $(CHECK_DIR)/loop_selftest_limit.log; then \
	  echo "check-loop-selftest: FAIL the check did not fail on the latency at a limit of 7"; exit 1; \
	fi
	python3 scripts/break_loop.py rtl $(CHECK_DIR)/loop_selftest/rtl
	if PDK_ROOT=$(PDK_ROOT) python3 scripts/check_loop.py --iverilog $(IVERILOG) --rtl $(CHECK_DIR)/loop_selftest/rtl \
	  --work $(CHECK_DIR)/loop_selftest/late --limit $(LOOP_LIMIT) > $(CHECK_DIR)/loop_selftest_late.log 2>&1; then \
	  echo "check-loop-selftest: FAIL the check passed the late tap update"; exit 1; \
	fi; \
	grep "check-loop: FAIL" $(CHECK_DIR)/loop_selftest_late.log; \
	if ! grep -q "^check-loop: FAIL loop latency [0-9]* cycles exceeds the limit of $(LOOP_LIMIT)$$" $(CHECK_DIR)/loop_selftest_late.log; then \
	  echo "check-loop-selftest: FAIL the check did not fail on the latency of the late tap update"; exit 1; \
	fi
	@echo "check-loop-selftest: PASS the check failed at a limit of 7 and on the late tap update"
