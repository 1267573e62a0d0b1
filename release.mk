# ==============================================================================
# release.mk   make signoff: every stage to GDS, the sign-off and the project checks
# ==============================================================================

# Included from the Makefile at the project root. `make signoff` rebuilds the
# block from the committed files (synthesis to the merged GDS), runs the whole
# sign-off on the routed database and then every project check on it. Each
# step runs even when an earlier one failed; the summary counts them, and the
# target fails when any step failed. The sign-off verdict is the last line of
# build/release/signoff.log.

RELEASE_DIR    := build/release
RELEASE_VARIANT := eco
FINAL_ODB      = $(WORK)/results/ihp-sg13g2/quail_aeq/$(RELEASE_VARIANT)/6_final.odb
UTIL_TARGET    := 54
UTIL_TOLERANCE := 1

# The steps after the flow run on the ECO stage's result. The views and the
# power-virus files come first, since the sign-off compares the committed
# views with them.
RELEASE_STEPS := check-eco activity ir-virus ir-virus-selftest views signoff-run signoff-platform signoff-timing tap-timing \
                 grt-correlation check-handoff-sdc \
                 check-handoff-sdc-selftest bench-netlist \
                 check-abstract check-abstract-selftest check-floorplan-final check-utilization \
                 check-utilization-selftest check-scan-final check-scan-selftest-final check-xreset \
                 check-xreset-selftest check-loop check-loop-selftest check-floorplan-selftest

.PHONY: signoff release-flow signoff-run signoff-platform check-floorplan-final check-utilization check-utilization-selftest \
        check-scan-final check-scan-selftest-final

signoff:
	@mkdir -p $(RELEASE_DIR)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory release-flow > $(RELEASE_DIR)/flow.log 2>&1; then \
	  echo "PASS release-flow $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "FAIL release-flow $$(( $$(date +%s) - start )) s"; tail -n 40 $(RELEASE_DIR)/flow.log; exit 1; \
	fi
	@passed=0; failed=0; \
	for step in $(RELEASE_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -s $$step FLOW_VARIANT=$(RELEASE_VARIANT) > $(RELEASE_DIR)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-4s %-28s %6d s\n' $$result $$step $$(( $$(date +%s) - start )); \
	  tail -n 12 $(RELEASE_DIR)/$$step.log | sed 's/^/     | /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Synthesis to the merged GDS, then the ECO stage on the routed database; the
# placed copy feeds the placement-stage checks. The ECO stage's own check
# (router markers and antennas) is the first release step, check-eco, so
# that a failing stage still gets the whole sign-off.
release-flow:
	$(MAKE) --no-print-directory place
	$(ORFS) finish
	$(MAKE) --no-print-directory eco-build

# The whole sign-off: every group, both modes, both corners. SIGNOFF OPEN
# (every failure pending) exits 0, SIGNOFF FAIL exits 1. A release run gives
# SIGNOFF_RUN_FLAGS=--release: the release bars, under which nothing may be
# open. A release compares its figures with runs/signoff.csv, which a
# sign-off of its own writes beforehand (signoff run ... --record); the
# command refuses --record together with --release (rel12: SIGNOFF ERROR).
SIGNOFF_RUN_FLAGS ?=

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) 2>&1 | tee $(RELEASE_DIR)/signoff.log; test $${PIPESTATUS[0]} -eq 0

# The same database timed with the flow platform's Liberty views (standard
# cells 0.1.3), which a chip built on that platform reads: the sign-off's
# slack, clocks and electrical checks, in a folder of their own. A run with
# --only ends in SIGNOFF PARTIAL when every check it ran passed, and in
# SIGNOFF FAIL (exit 1) otherwise.
SIGNOFF_PLATFORM_OUT := build/signoff_platform

signoff-platform:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D views=platform --only slack,clocks,electrical --out $(SIGNOFF_PLATFORM_OUT) \
	  2>&1 | tee $(RELEASE_DIR)/signoff_platform.log; test $${PIPESTATUS[0]} -eq 0
	tail -n 1 $(RELEASE_DIR)/signoff_platform.log | grep -qx "SIGNOFF PARTIAL.*"

check-floorplan-final:
	mkdir -p $(CHECKS)
	env $(FLOW_SETTINGS) DATABASE=$(FINAL_ODB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

check-utilization:
	env $(FLOW_SETTINGS) DATABASE=$(FINAL_ODB) UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_utilization.tcl 2>&1 | tee $(RELEASE_DIR)/utilization.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The check must fail on the same database against a target of 40%.
check-utilization-selftest:
	if env $(FLOW_SETTINGS) DATABASE=$(FINAL_ODB) UTIL_TARGET=40 UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_utilization.tcl > $(RELEASE_DIR)/utilization_selftest.txt 2>&1; then \
	  echo "check-utilization-selftest: FAIL the check passed against a target of 40%"; exit 1; \
	fi
	grep "check-utilization: FAIL utilization" $(RELEASE_DIR)/utilization_selftest.txt
	@echo "check-utilization-selftest: PASS the check failed against a target of 40%"

check-scan-final:
	$(MAKE) --no-print-directory check-scan SCAN_DATABASE=$(FINAL_ODB)

check-scan-selftest-final:
	$(MAKE) --no-print-directory check-scan-selftest SCAN_DATABASE=$(FINAL_ODB)
