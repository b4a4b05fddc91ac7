# ============================================================================
#  unit.mk    Unit testbenches under poppy
# ============================================================================

UNIT_POPPY   := poppy
UNIT_DIR     ?= tests/unit
UNIT_OUT     ?= build/unit
UNIT_TIMEOUT := 60
UNIT_SIM      = timeout $(UNIT_TIMEOUT) $(UNIT_POPPY) sim --threads 4

# Each bench NAME_tb.sv is compiled from its file list NAME_tb.f, whose paths
# start at the project root. A bench passes on exit 0 with a TEST PASS or
# UNIT PASS line and no FAIL line. A bench without a list fails.
UNIT_BENCHES = $(sort $(wildcard $(UNIT_DIR)/*_tb.sv))

.PHONY: unit-bench
unit-bench:
	@mkdir -p $(UNIT_OUT)
	@benches="$(notdir $(basename $(UNIT_BENCHES)))"; \
	if [ -z "$$benches" ]; then echo "unit-bench FAIL  no testbench in $(UNIT_DIR)"; exit 1; fi; \
	failed=0; \
	for bench in $$benches; do \
	  list=$(UNIT_DIR)/$$bench.f; log=$(UNIT_OUT)/$$bench.log; start=$$SECONDS; \
	  if [ ! -f $$list ]; then \
	    echo "FAIL  $$bench  $$list does not exist"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; $(UNIT_SIM) -f $$list --top $$bench > $$log 2>&1 || status=$$?; \
	  figures=$$(awk '$$1 == "FIGURE" {printf "%s%s %s", separator, $$2, $$3; separator = ", "}' $$log); \
	  if [ $$status -eq 0 ] && grep -qE '^(TEST|UNIT) PASS' $$log && ! grep -qE '(TEST|UNIT) FAIL' $$log; then \
	    echo "PASS  $$bench  $$((SECONDS - start)) s  $${figures:-no figure}"; \
	  else \
	    if [ $$status -eq 124 ]; then reason="time-out after $(UNIT_TIMEOUT) s"; else reason="exit $$status"; fi; \
	    echo "FAIL  $$bench  $$reason, see $$log"; \
	    grep -m 3 -iE 'error|fail' $$log | sed 's/^/      /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$$(echo $$benches | wc -w); \
	if [ $$failed -eq 0 ]; then echo "unit-bench PASS  $$total of $$total benches"; \
	else echo "unit-bench FAIL  $$failed of $$total benches"; exit 1; fi
