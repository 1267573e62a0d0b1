# ==============================================================================
# ci.mk   Checks run on every landing
# ==============================================================================

# Included from the Makefile at the project root.

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/quail_aeq.toml
CI_DIR         := build/ci

.PHONY: ci ci-function ci-faults ci-size ci-early

# Bench, coverage and mutants on the RTL, with the lock and design.json
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# The planted faults of the configuration, each caught by its check
ci-faults:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only faults --out build/signoff_faults

# Mapped cells of the synthesized netlist against the ceiling; CI builds
# only the flow variant base
ci-size: $(PLACED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only size -D variant=base --out build/signoff_size

# Constraints and taps of the placed database, in every mode and corner
ci-early: $(PLACED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED) -D variant=base --out build/signoff_early

# Each step runs even when an earlier one failed; the summary counts them.
ci:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; \
	for step in ci-function bench ci-faults ci-flow ci-size check-floorplan-selftest ci-early check-scan check-xreset check-xreset-selftest check-loop check-loop-selftest; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -s $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-4s %-26s %5d s\n' $$result $$step $$(( $$(date +%s) - start )); \
	  tail -n 25 $(CI_DIR)/$$step.log | sed 's/^/     | /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
