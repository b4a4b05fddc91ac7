# ============================================================================
#  layout.mk    Floorplan, grid and placement with laypnr
# ============================================================================

LAYPNR         := laypnr
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)
LAYPNR_RUN     := $(LAYPNR) -threads 4 -exit

LAYOUT_VIEWS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The stage scripts find their inputs and outputs through these. Every stage
# reads the layout constraints (Makefile, LAYOUT_SDC_DIR) at the grade of the
# layout, whatever GRADE is set.
LAYOUT_ENV := BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC_DIR)/ime_func.sdc \
  CONSTRAINTS_DIR=$(LAYOUT_SDC_DIR) GRADE=$(LAYOUT_GRADE)

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR       := $(BUILD)/pdn
PLACE_DIR     := $(BUILD)/place

FLOORPLAN_DB  := $(FLOORPLAN_DIR)/ime.floorplan.odb
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/ime.floorplan.def
PDN_DB        := $(PDN_DIR)/ime.pdn.odb
PLACED_DB     := $(PLACE_DIR)/ime.place.odb
PLACED_PNG    := $(PLACE_DIR)/ime.place.png

# $(call layout_run,SCRIPT,LOG) runs one stage and shows the log's end if it fails
layout_run = $(LAYOUT_ENV) $(LAYPNR_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The stages of the base layout. An ECO layout takes them from the base
# layout's own build (tools/eco.mk).
ifeq ($(VARIANT),base)

# ----------------------------------------------------------------------------
#  Floorplan, macros and pins
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_VIEWS) tools/layout.mk \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/straps.tcl \
  checks/released/ime_1_1.footprint

.PHONY: floorplan
floorplan: synth
	@$(call layout_stage,floorplan)
	@mkdir -p $(FLOORPLAN_DIR)
	@$(call redo,$(FLOORPLAN_DB),$(FLOORPLAN_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(call layout_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log))
	@grep -h "^outline" $(FLOORPLAN_DIR)/floorplan.log

# ----------------------------------------------------------------------------
#  Scan swap and power grid
# ----------------------------------------------------------------------------
PDN_INPUTS := $(FLOORPLAN_DB) tools/layout.mk flow/pdn.tcl flow/scan_swap.tcl flow/straps.tcl flow/clock_trace.tcl

.PHONY: pdn
pdn: floorplan
	@$(call layout_stage,pdn)
	@mkdir -p $(PDN_DIR)
	@$(call redo,$(PDN_DB),$(PDN_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(call layout_run,flow/pdn.tcl,$(PDN_DIR)/pdn.log))
	@grep -h "^scan swap" $(PDN_DIR)/pdn.log

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
PLACE_INPUTS := $(PDN_DB) $(LAYOUT_VIEWS) $(LAYOUT_SDC_FILES) tools/layout.mk tools/laypnr_hooks.tcl flow/place.tcl \
  flow/parasitics.tcl

.PHONY: place
place: pdn
	@$(call layout_stage,place)
	@mkdir -p $(PLACE_DIR)
	@$(call redo,$(PLACED_DB),$(PLACE_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),LAYOUT_HOOKS=tools/laypnr_hooks.tcl $(call layout_run,flow/place.tcl,$(PLACE_DIR)/place.log))
	@grep -h "^worst slack\|^tns\|^Design area" $(PLACE_DIR)/place.log

endif

# ----------------------------------------------------------------------------
#  Picture and floorplan check
# ----------------------------------------------------------------------------
.PHONY: picture
picture: place
	@$(call redo,$(PLACED_PNG),$(PLACED_DEF) flow/floorplan_picture.py,GRADE=$(LAYOUT_GRADE),$(PICTURE) $(PLACED_DEF) $(PLACED_PNG) > $(PLACE_DIR)/picture.log 2>&1 || { tail -30 $(PLACE_DIR)/picture.log; exit 1; })

# Runs on every call: it is short, and a check that was skipped is no pass
.PHONY: check-placed
check-placed: place
	@$(call layout_stage,check-placed)
	@status=0; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) $(LAYPNR_RUN) checks/check_placed.tcl || status=1; \
	SPARES_STAGE=placed SPARES_DEF=$(PLACED_DEF) $(LAYPNR_RUN) checks/check_spares.tcl || status=1; \
	exit $$status
