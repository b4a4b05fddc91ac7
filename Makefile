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
BUILD  := build/$(TOP)
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_FILES := rtl/ime_pkg.sv $(filter-out rtl/ime_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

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
#  Stages
# ----------------------------------------------------------------------------
include tools/synthesis.mk
include tools/equivalence.mk

ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
-include tools/backend.mk
-include tools/abstract.mk
else
.PHONY: floorplan place
floorplan place:
	@echo "$@: tools/layout.mk is missing" >&2
	@exit 1
endif

-include tools/checks.mk

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/ime.toml

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/bench

# The whole sign-off on the final layout, the BIST power case, and the
# project's own checks. Every part runs, and any failure fails the target.
.PHONY: signoff
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	signoff run signoff/ime_bist_power.toml -j 4 --only power,ir || status=1; \
	$(MAKE) check-placed scan-shift four-state bist-netlist ir-density || status=1; \
	exit $$status

# Early checks judge the placed layout, or EARLY_INPUT where it is given
EARLY_INPUT ?= $(PLACED_DEF)

.PHONY: early
early: $(if $(filter $(PLACED_DEF),$(EARLY_INPUT)),place)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(EARLY_INPUT) --out $(BUILD)/early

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
#  Continuous integration
# ----------------------------------------------------------------------------
# The steps run one after another, so that no two tools share the cores
.PHONY: ci
.NOTPARALLEL: ci
ci: rtl-lint bench synth place equivalence-place early check-placed

.PHONY: clean
clean:
	rm -rf $(BUILD)
