# ============================================================================
#  Makefile    Build and check entry points of ime
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif

TOP    := ime
LANES  ?= 2

# ----------------------------------------------------------------------------
#  Speed grades
# ----------------------------------------------------------------------------
# One layout serves both grades (MHz) of constraints/ime_grades.tcl, and it is
# built at LAYOUT_GRADE in BUILD: synthesis, floorplan, grid, placement, clock
# trees, routing, ECO, final layout, extraction and abstract read the
# constraints of that grade, and their content stamps hold it. GRADE is the
# grade that a check, a sign-off run or a timing view judges the layout at.
# Setting it never redoes or moves a layout stage, and every folder that a
# step of GRADE writes carries the grade in its name. Each stage prints the
# grade of the layout, and each check its own.
LAYOUT_GRADE ?= 160
GRADE        ?= 133
GRADES       := 133 160
export GRADE

grade_period = $(shell tclsh constraints/ime_grades.tcl $(1) core_period 2>/dev/null)
LAYOUT_CORE_PERIOD := $(call grade_period,$(LAYOUT_GRADE))
CORE_PERIOD        := $(call grade_period,$(GRADE))
ifeq ($(LAYOUT_CORE_PERIOD),)
$(error LAYOUT_GRADE $(LAYOUT_GRADE) is not a grade of constraints/ime_grades.tcl)
endif
ifeq ($(CORE_PERIOD),)
$(error GRADE $(GRADE) is not a grade of constraints/ime_grades.tcl)
endif

# Grade lines at the start of each stage and check
layout_stage = echo "$(1): layout grade $(LAYOUT_GRADE), core period $(LAYOUT_CORE_PERIOD) ns"
grade_check  = echo "$(1): grade $(GRADE), core period $(CORE_PERIOD) ns, layout grade $(LAYOUT_GRADE)"

# ----------------------------------------------------------------------------
#  Layouts
# ----------------------------------------------------------------------------
# VARIANT names the layout that is built and signed off. Release 1.5 is the
# metal-only ECO bist_exit (eco/bist_exit) on the routed layout of release
# 1.4, which VARIANT=base builds from the frozen RTL. The ECO's RTL is the
# frozen RTL with the ECO's patch, applied to a copy in its build folder.
# Configurations, design files, build folders and sign-off runs take the
# layout's name.
VARIANT  ?= bist_exit
VARIANTS := base bist_exit
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT $(VARIANT) is none of $(VARIANTS))
endif

LAYOUT_NAME   := $(TOP)$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
DESIGN_PREFIX := design$(if $(filter-out base,$(VARIANT)),_$(VARIANT))

# Sign-off configurations, design files and sign-off runs of the 133 MHz
# grade carry no suffix
GRADE_SUFFIX := $(if $(filter-out 133,$(GRADE)),_$(GRADE))
BUILD        := build/$(LAYOUT_NAME)
BASE_BUILD   := build/$(TOP)
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

FROZEN_RTL_FILES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_RTL_DIR      := $(BUILD)/rtl
ECO_RTL_PATCH    := eco/$(VARIANT)/rtl.patch
RTL_FILES        := $(if $(filter base,$(VARIANT)),$(FROZEN_RTL_FILES),$(addprefix $(ECO_RTL_DIR)/,$(notdir $(FROZEN_RTL_FILES))))
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# The layout of release 1.5, and the base layout of release 1.4 under it,
# were synthesized, placed, routed and repaired with the constraints of those
# releases. The layout stages read those constraints, made in LAYOUT_SDC_DIR
# from constraints/ with LAYOUT_SDC_PATCH taken back, so that a later change
# of the constraints leaves the layout as it was built. Sign-off, the timing
# views and the checks read constraints/.
LAYOUT_SDC_DIR   := build/layout_constraints
LAYOUT_SDC_PATCH := flow/layout_constraints.patch
LAYOUT_SDC_FILES := $(addprefix $(LAYOUT_SDC_DIR)/,$(notdir $(SDC_FILES)))
LAYOUT_SDC_DONE  := $(LAYOUT_SDC_DIR)/patched.txt

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/ime.synth.v
PLACED_DEF     := $(BUILD)/place/ime.place.def
PLACED_NETLIST := $(BUILD)/place/ime.place.v

.PHONY: all
all: synth

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------
# $(call redo,OUTPUT,INPUTS,SETTINGS,COMMAND) runs COMMAND unless OUTPUT
# exists and OUTPUT.sha256 holds the digest of the inputs' contents and the
# settings. Dates play no part, so a checkout or a touch redoes nothing.
redo = digest=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ) && \
  if [ -f $(1) ] && [ "$$digest" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
  else \
    rm -f $(1).sha256 && ( $(4) ) && echo "$$digest" > $(1).sha256; \
  fi

# ----------------------------------------------------------------------------
#  Layout constraints
# ----------------------------------------------------------------------------
LAYOUT_SDC_COMMAND = rm -f $(LAYOUT_SDC_DIR)/*.sdc $(LAYOUT_SDC_DIR)/*.tcl && cp $(SDC_FILES) $(LAYOUT_SDC_DIR)/ && \
  patch -R --no-backup-if-mismatch --fuzz=0 -s -p2 -d $(LAYOUT_SDC_DIR) < $(LAYOUT_SDC_PATCH) && \
  ls $(LAYOUT_SDC_FILES) > $(LAYOUT_SDC_DONE)

.PHONY: layout-constraints
layout-constraints:
	@mkdir -p $(LAYOUT_SDC_DIR)
	@$(call redo,$(LAYOUT_SDC_DONE),$(SDC_FILES) $(LAYOUT_SDC_PATCH),,$(LAYOUT_SDC_COMMAND))

# ----------------------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------------------
include tools/synthesis.mk
include tools/equivalence.mk

ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
-include tools/backend.mk
-include tools/abstract.mk
-include tools/correlation.mk
ifneq ($(VARIANT),base)
include tools/eco.mk
endif
else
.PHONY: floorplan place
floorplan place:
	@echo "$@: tools/layout.mk is missing" >&2
	@exit 1
endif

# The drop check judges the 160 MHz runs, which draw the most current, with
# the macros at the traced port states of that run's power breakdown
POWER_DIR_160 := build/power_breakdown$(if $(filter-out base,$(VARIANT)),_$(VARIANT))_160
IR_TRACED     ?= $(POWER_DIR_160)/macros.tsv

-include tools/checks.mk
include tools/unit.mk

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------
# One layout serves both grades. Each grade has its own sign-off
# configuration, and the configuration of the grade judges the early checks.
SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME)$(GRADE_SUFFIX).toml

# The testbench with its mutants and coverage, and the specification checks,
# for each grade. The two runs go one after the other, since two at -j 4
# took longer than both at -j 8. The mutants of the 160 MHz grade are left
# to make signoff, whose whole run of signoff/ime_160.toml includes them,
# to keep CI near 20 minutes.
# The ECO's runs in CI check the patched RTL with the locked bench, and its
# mutants and coverage are left to make signoff.
ifeq ($(VARIANT),base)
BENCH_CHECKS     ?= lock,design,bench,mutants,coverage
BENCH_CHECKS_160 ?= lock,design,bench,coverage
else
BENCH_CHECKS     ?= lock,design,bench
BENCH_CHECKS_160 ?= lock,design,bench
endif

.PHONY: bench
bench: $(if $(filter base,$(VARIANT)),,eco-rtl)
	status=0; \
	GRADE=133 signoff run signoff/$(LAYOUT_NAME).toml -j 8 --only $(BENCH_CHECKS) --out $(BUILD)/bench || status=1; \
	GRADE=160 signoff run signoff/$(LAYOUT_NAME)_160.toml -j 8 --only $(BENCH_CHECKS_160) --out $(BUILD)/bench_160 || status=1; \
	exit $$status

# The whole sign-off of both grades on the one final layout, the BIST power
# case of each, the power breakdown of each, and the own checks of each.
# Every part runs, and any failure fails the target. The two grades' runs go
# side by side at -j 7 each (15 cores), since the design rule check, a
# single long task, takes most of each run; each run's output goes to
# build/signoff/NAME.log and is printed when both have ended. Each run and check is
# given the GRADE of its configuration, which the make commands of the
# planted faults inherit, so GRADE on the command line changes nothing here
# and no grade writes the folders of the other.
#
# What the drop check reads of the two 160 MHz power runs, and the
# breakdown's macro table, is copied beside the layout, where the copies that
# sign-off makes for its planted faults find it. The copies are recorded with
# the digests of the files that the runs read, taken before the runs.
# The drop check and the power views read the 160 MHz runs at both grades, so
# the second pass takes the power views of the first.
#
# make runs a line that names $(MAKE) even under -n, and this recipe's one
# line starts the sign-off runs, so it calls make by another name and
# make -n signoff only prints it.
STEP_MAKE       = $(MAKE)
OWN_CHECKS     := check-placed check-final scan-shift four-state bist-netlist ir-density check-abstract integration-figures
OWN_CHECKS_160 := four-state bist-netlist integration-figures
RELEASE_SOURCES = $(SYNTH_NETLIST) $(FINAL_DEF) $(SDC_FILES) $(DESIGN_PREFIX)_160.json
RELEASE_RECORD  = $(BUILD)/ir/sources.sha256

# $(call keep_power_run,RUN,FOLDER) copies what the drop check reads of a power run
keep_power_run = mkdir -p $(2)/power $(2)/activity $(2)/ir && cp $(1)/report.json $(2)/ && \
  cp $(1)/power/instances.tsv $(1)/power/macro0.lib $(2)/power/ && \
  cp $(1)/activity/activity.tcl $(2)/activity/ && cp $(1)/ir/*.csv $(2)/ir/

.PHONY: signoff
signoff: views
	status=0; \
	sources=$$(sha256sum $(RELEASE_SOURCES)); \
	mkdir -p build/signoff; \
	GRADE=133 signoff run signoff/$(LAYOUT_NAME).toml -j 7 -D layout=$(BUILD) > build/signoff/$(LAYOUT_NAME).log 2>&1 & first=$$!; \
	GRADE=160 signoff run signoff/$(LAYOUT_NAME)_160.toml -j 7 -D layout=$(BUILD) > build/signoff/$(LAYOUT_NAME)_160.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff/$(LAYOUT_NAME).log build/signoff/$(LAYOUT_NAME)_160.log; \
	GRADE=133 signoff run signoff/$(LAYOUT_NAME)_bist_power.toml -j 4 -D layout=$(BUILD) --only power,ir \
	  --out build/signoff/$(LAYOUT_NAME)_bist_power > build/signoff/$(LAYOUT_NAME)_bist_power.log 2>&1 & first=$$!; \
	GRADE=160 signoff run signoff/$(LAYOUT_NAME)_bist_power_160.toml -j 4 -D layout=$(BUILD) --only power,ir \
	  --out build/signoff/$(LAYOUT_NAME)_bist_power_160 > build/signoff/$(LAYOUT_NAME)_bist_power_160.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff/$(LAYOUT_NAME)_bist_power.log build/signoff/$(LAYOUT_NAME)_bist_power_160.log; \
	$(STEP_MAKE) power-breakdown GRADE=133 || status=1; \
	$(STEP_MAKE) power-breakdown GRADE=160 || status=1; \
	$(STEP_MAKE) decap-budget || status=1; \
	rm -rf $(BUILD)/ir && \
	$(call keep_power_run,build/signoff/$(LAYOUT_NAME)_160,$(BUILD)/ir/workload) && \
	$(call keep_power_run,build/signoff/$(LAYOUT_NAME)_bist_power_160,$(BUILD)/ir/bist) && \
	cp $(POWER_DIR_160)/macros.tsv $(BUILD)/ir/workload/ && \
	echo "$$sources" > $(RELEASE_RECORD) || status=1; \
	$(STEP_MAKE) $(OWN_CHECKS) GRADE=133 || status=1; \
	$(STEP_MAKE) $(OWN_CHECKS_160) GRADE=160 -o power-views || status=1; \
	exit $$status

# The release runs of both configurations, side by side as in make signoff.
# The release run plants the drop-check faults in copies of the files that
# make signoff keeps beside the layout, so it refuses to start without them,
# and when they were made from other files than the current layout and
# inputs.
RELEASE_NEEDS := $(BUILD)/ir/workload/report.json $(BUILD)/ir/workload/macros.tsv $(BUILD)/ir/bist/report.json \
  $(RELEASE_RECORD)

.PHONY: release release-inputs
release: release-inputs
	status=0; \
	mkdir -p build/signoff; \
	GRADE=133 signoff run signoff/$(LAYOUT_NAME).toml -j 7 -D layout=$(BUILD) --release > build/signoff/$(LAYOUT_NAME)_release.log 2>&1 & first=$$!; \
	GRADE=160 signoff run signoff/$(LAYOUT_NAME)_160.toml -j 7 -D layout=$(BUILD) --release > build/signoff/$(LAYOUT_NAME)_160_release.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff/$(LAYOUT_NAME)_release.log build/signoff/$(LAYOUT_NAME)_160_release.log; \
	exit $$status

release-inputs:
	@for file in $(RELEASE_NEEDS); do \
	  test -f $$file || { echo "release: $$file is missing, run make signoff first" >&2; exit 1; }; \
	done; \
	for folder in $(BUILD)/ir/workload $(BUILD)/ir/bist; do \
	  ls $$folder/ir/*.csv > /dev/null 2>&1 || { echo "release: $$folder/ir holds no drop tables, run make signoff first" >&2; exit 1; }; \
	done; \
	grep -q '"name": "$(LAYOUT_NAME)_160"' $(BUILD)/ir/workload/report.json && \
	grep -q '"name": "$(LAYOUT_NAME)_bist_power_160"' $(BUILD)/ir/bist/report.json || \
	  { echo "release: $(BUILD)/ir holds copies of other runs than the 160 MHz ones, run make signoff first" >&2; exit 1; }
	@sha256sum $(RELEASE_SOURCES) | diff $(RELEASE_RECORD) - >&2 || \
	  { echo "release: the copies in $(BUILD)/ir were made from other files than the current ones (above), run make signoff first" >&2; exit 1; }
	@echo "release: the copies in $(BUILD)/ir were made from the current $(FINAL_DEF) and inputs"

# Early checks judge the placed layout, or EARLY_INPUT where it is given, at
# GRADE. early-grades runs them at every grade.
EARLY_INPUT ?= $(PLACED_DEF)

.PHONY: early early-grades
early: $(if $(filter $(PLACED_DEF),$(EARLY_INPUT)),place)
	@$(call grade_check,early)
	signoff run $(SIGNOFF_CONFIG) -j 4 -D layout=$(BUILD) --early $(EARLY_INPUT) --out $(BUILD)/early_$(GRADE)

early-grades: $(if $(filter $(PLACED_DEF),$(EARLY_INPUT)),place)
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -o place early GRADE=$$grade || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------
PICTURE = $(PYTHON_EXE) flow/floorplan_picture.py \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The committed README picture is generated from the final DEF of the run in
# its title, for example make BUILD=build/r07 DOC_RUN=R07 doc-picture
DOC_RUN ?= $(notdir $(BUILD))

.PHONY: doc-picture
doc-picture:
	@test -f $(FINAL_DEF) || { echo "doc-picture: $(FINAL_DEF) is missing, run make final" >&2; exit 1; }
	$(PICTURE) --title "ime floorplan, run $(DOC_RUN)" $(FINAL_DEF) doc/images/ime_layout.png

# ----------------------------------------------------------------------------
#  Repair census
# ----------------------------------------------------------------------------
# The final layout's repair, port and tie cells by cause, each counted at the
# stage where it first stands
.PHONY: repair-census
repair-census:
	@test -f $(FINAL_DEF) || { echo "repair-census: $(FINAL_DEF) is missing, run make final" >&2; exit 1; }
	$(or $(PYTHON_EXE),python3) flow/repair_census.py \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --stage place=$(PLACED_DEF) --stage cts=$(CTS_DIR)/ime.cts.def --stage route=$(ROUTE_DIR)/ime.route.def \
	  $(FINAL_DEF)

# ----------------------------------------------------------------------------
#  Path classes
# ----------------------------------------------------------------------------
# Setup endpoints of one mode at the slow corner, within PATHS_SLACK_MAX of
# failing, by class and unit: on the final layout with the SPEF of the grade's
# sign-off run, or on a placement (PATHS_SPEF empty) with estimated wires
PATHS_DEF       ?= $(FINAL_DEF)
PATHS_SPEF      ?= build/signoff/$(LAYOUT_NAME)$(GRADE_SUFFIX)/parasitics/slow_1p08V_125C.spef
PATHS_MODE      ?= func
PATHS_SLACK_MAX ?= 0.5
PATHS_DIR       := $(BUILD)/paths_$(GRADE)

.PHONY: path-classes
path-classes:
	@$(call grade_check,path-classes)
	@test -f $(PATHS_DEF) || { echo "path-classes: $(PATHS_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(PATHS_DIR)
	PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_MODE=$(PATHS_MODE) PATHS_CORNER=slow \
	  PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_OUT=$(PATHS_DIR)/$(PATHS_MODE)_slow.tsv \
	  openroad -no_init -exit -threads 4 flow/path_classes.tcl > $(PATHS_DIR)/$(PATHS_MODE)_slow.log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$(PATHS_MODE)_slow.log; exit 1; }
	$(or $(PYTHON_EXE),python3) flow/path_classes.py $(PATHS_DIR)/$(PATHS_MODE)_slow.tsv

# ----------------------------------------------------------------------------
#  Power breakdown
# ----------------------------------------------------------------------------
# The workload power of a sign-off run by group, unit, register bank, clock
# gate and macro, with the run's own activity and corner and a cycle trace of
# the RTL workload run. Each grade has its own run, design file and folder.
POWER_SIGNOFF ?= build/signoff/$(LAYOUT_NAME)$(GRADE_SUFFIX)
POWER_DESIGN  ?= $(DESIGN_PREFIX)$(GRADE_SUFFIX).json
POWER_DIR     ?= build/power_breakdown$(if $(filter-out base,$(VARIANT)),_$(VARIANT))$(GRADE_SUFFIX)

.PHONY: power-breakdown
power-breakdown:
	@$(call grade_check,power-breakdown)
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-breakdown FAIL  $(POWER_SIGNOFF)/report.json is missing, run make signoff" >&2; exit 1; }
	$(or $(PYTHON_EXE),python3) flow/power_breakdown.py --signoff $(POWER_SIGNOFF) --design $(POWER_DESIGN) \
	  --out $(POWER_DIR) --threads 4

# The clock gates' enable duties of the breakdown, as a table for the run
# records (flow/gate_duties.py).
.PHONY: gate-duties
gate-duties:
	@test -f $(POWER_DIR)/gates.tsv || { echo "gate-duties FAIL  $(POWER_DIR)/gates.tsv is missing, run make power-breakdown" >&2; exit 1; }
	$(or $(PYTHON_EXE),python3) flow/gate_duties.py $(POWER_DIR)/gates.tsv > $(POWER_DIR)/gate_duties.rst
	@echo "gate-duties: $(POWER_DIR)/gate_duties.rst"

# The decoupling that the 160 MHz peak case needs and its first droop, from
# the 160 MHz breakdown, the final layout and its typical-corner extraction
# (flow/decap_budget.py). POWER_DIR is the 160 MHz breakdown here at every
# GRADE, since the case is that grade's.
DECAP_DEF  ?= $(FINAL_DEF)
DECAP_SPEF ?= $(FINAL_DIR)/ime_typ.spef

.PHONY: decap-budget
decap-budget: POWER_DIR = $(POWER_DIR_160)
decap-budget:
	@test -n "$(DECAP_DEF)" || { echo "decap-budget FAIL  no final DEF is named, tools/backend.mk is missing" >&2; exit 1; }
	@for file in $(POWER_DIR)/summary.txt $(POWER_DIR)/units.tsv $(POWER_DIR)/macros.tsv $(DECAP_DEF) $(DECAP_SPEF); do \
	  test -f $$file || { echo "decap-budget FAIL  $$file is missing" >&2; exit 1; }; \
	done
	@rm -f $(POWER_DIR)/decap_budget.txt
	$(or $(PYTHON_EXE),python3) flow/decap_budget.py $(POWER_DIR) --def $(DECAP_DEF) --spef $(DECAP_SPEF) \
	  --out $(POWER_DIR)/decap_budget.txt
	@echo "decap-budget: $(POWER_DIR)/decap_budget.txt"

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------
# The test command. Each step runs alone, so that no two tools share the
# cores, and a failing step does not stop the rest. A step is named with the
# layout that it checks: the base layout up to placement, and the ECO's
# patched RTL with the locked bench. The routed layouts and their checks are
# left to make signoff, to keep CI near 20 minutes.
CI_STEPS := base:rtl-lint base:bench base:unit-bench base:place base:equivalence-place base:early-grades \
  base:check-placed bist_exit:rtl-lint bist_exit:bench

.PHONY: ci
ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory VARIANT=$${step%%:*} $${step#*:}; then \
	    passed=$$((passed + 1)); echo "=== $$step: PASS ($$((SECONDS - start)) s)"; \
	  else \
	    failed="$$failed $$step"; echo "=== $$step: FAIL ($$((SECONDS - start)) s)"; \
	  fi; \
	done; \
	echo "failed:$${failed:- none}"; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

.PHONY: clean
clean:
	rm -rf $(BUILD)
