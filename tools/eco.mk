# ============================================================================
#  eco.mk    Metal-only ECO on the routed base layout with laypnr
# ============================================================================

# ----------------------------------------------------------------------------
#  Patched RTL
# ----------------------------------------------------------------------------
# The frozen RTL is copied into the ECO's build folder and patched there
ECO_RTL_DONE := $(ECO_RTL_DIR)/patched.txt

ECO_RTL_COMMAND = rm -f $(ECO_RTL_DIR)/*.sv && cp $(FROZEN_RTL_FILES) $(ECO_RTL_DIR)/ && \
  patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(BUILD) < $(ECO_RTL_PATCH) && \
  ls $(RTL_FILES) > $(ECO_RTL_DONE)

.PHONY: eco-rtl
eco-rtl:
	@mkdir -p $(ECO_RTL_DIR)
	@$(call redo,$(ECO_RTL_DONE),$(FROZEN_RTL_FILES) $(ECO_RTL_PATCH),,$(ECO_RTL_COMMAND))

synth rtl-lint four-state: eco-rtl

# ----------------------------------------------------------------------------
#  Base layout
# ----------------------------------------------------------------------------
# The base layout is built by a make call of its own. The checks that read
# its earlier stages find copies of them beside the ECO layout, which the ECO
# leaves as they are.
BASE_COPIES := floorplan/ime.floorplan.def place/ime.place.def place/scan_chains.txt groute/ime.groute.def

.PHONY: base floorplan pdn place cts groute route
base:
	@$(MAKE) --no-print-directory VARIANT=base final
	@for file in $(BASE_COPIES); do \
	  mkdir -p $(BUILD)/$$(dirname $$file); \
	  cmp -s $(BASE_BUILD)/$$file $(BUILD)/$$file || cp $(BASE_BUILD)/$$file $(BUILD)/$$file || exit 1; \
	done

floorplan pdn place cts groute route: base

# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------
# The ECO script reads the base layout's final database and DEF and writes
# the ECO's routed database, which the final stage takes as it takes the
# base layout's. Its held-net route runs at ROUTE_THREADS.
ECO_SCRIPTS := $(sort $(wildcard eco/$(VARIANT)/*.tcl eco/$(VARIANT)/*.py))
ECO_INPUTS  := $(BASE_BUILD)/eco/ime.eco.odb $(BASE_BUILD)/final/ime.final.def $(LAYOUT_VIEWS) $(CORNER_VIEWS) \
  $(LAYOUT_SDC_FILES) $(ECO_SCRIPTS) tools/eco.mk tools/laypnr_hooks.tcl flow/scenes.tcl flow/parasitics.tcl
SPARES_USED := $(ECO_DIR)/spares_used.tsv

.PHONY: eco
eco: base
	@$(call layout_stage,eco)
	@mkdir -p $(ECO_DIR)
	@$(call redo,$(ECO_DB),$(ECO_INPUTS),VARIANT=$(VARIANT) GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),BASE_DIR=$(BASE_BUILD) ROUTE_THREADS=$(ROUTE_THREADS) $(call backend_run_log,$(ROUTE_THREADS),eco/$(VARIANT)/eco.tcl,$(ECO_DIR)/eco.log))
	@grep -h "^eco" $(ECO_DIR)/eco.log

# Sign-off compares the ECO netlist with the patched RTL synthesized again
views: synth

# ----------------------------------------------------------------------------
#  ECO reports
# ----------------------------------------------------------------------------
# The masks that the ECO changed, with the nets on each, and the slack of the
# stream ready path before and after it at both grades, for the run record
ECO_REPORTS := $(ECO_DIR)/mask_changes.rpt $(ECO_DIR)/slack_report.txt

.PHONY: eco-report
eco-report: final spef
	@$(call layout_stage,eco-report)
	@$(MAKE) --no-print-directory VARIANT=base spef
	$(PYTHON_EXE) eco/$(VARIANT)/mask_changes.py $(BASE_BUILD)/final/ime.final.gds $(FINAL_GDS) \
	  $(BASE_BUILD)/final/ime.final.def $(FINAL_DEF) $(ECO_DIR)/mask_changes.rpt
	BASE_DIR=$(BASE_BUILD) BUILD_DIR=$(BUILD) eco/$(VARIANT)/slack_report.sh $(ECO_DIR)/slack_report.txt

signoff: eco-report

# ----------------------------------------------------------------------------
#  Stream release cycles
# ----------------------------------------------------------------------------
# The cycles of the stream release after a BIST run and a core reset on the
# frozen RTL (release 1.4) and the patched RTL (release 1.5), at both core
# periods and two register clock phases, against the figures that the
# specification gives (tests/release_cycles)
CYCLES_DIR    := $(CHECK_DIR)/release_cycles
CYCLES_PHASES := 3.3 16.6

.PHONY: release-cycles
release-cycles: eco-rtl
	@mkdir -p $(CYCLES_DIR)
	@failed=0; \
	for release in 1.4 1.5; do \
	  if [ $$release = 1.4 ]; then files="$(FROZEN_RTL_FILES)"; else files="$(RTL_FILES)"; fi; \
	  for grade in $(GRADES); do \
	    period=$$(tclsh constraints/ime_grades.tcl $$grade core_period); \
	    for phase in $(CYCLES_PHASES); do \
	      log=$(CYCLES_DIR)/r$${release}_$${period}_p$$phase.log; \
	      timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads 4 --top release_cycles_tb \
	        tests/release_cycles/release_cycles_tb.sv $$files $(KIT_SIM_MODELS) \
	        +release=$$release +core_period_ns=$$period +reg_phase_ns=$$phase > $$log 2>&1 || failed=$$((failed + 1)); \
	      grep -E '^release-cycles (PASS|FAIL)' $$log || { echo "FAIL  no verdict in $$log"; failed=$$((failed + 1)); }; \
	    done; \
	  done; \
	done; \
	$(PYTHON) tests/release_cycles/table.py $(CYCLES_DIR) | tee $(CYCLES_DIR)/table.txt || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "release-cycles PASS  both releases at both periods"; \
	else echo "release-cycles FAIL  $$failed runs"; exit 1; fi
