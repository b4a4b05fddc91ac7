# ============================================================================
#  backend.mk    Clock trees, routing and hand-off views with laypnr
# ============================================================================

# Detailed routing takes eight threads. The router's result depends on the
# thread count, so every layout that is judged is built with the default.
ROUTE_THREADS ?= 8

BACKEND_ENV := $(LAYOUT_ENV) LAYOUT_HOOKS=tools/laypnr_hooks.tcl
BACKEND_RUN  = $(BACKEND_ENV) $(LAYPNR) -threads $(1) -exit

# Scan stitching and the channel upkeep are sourced by the placement script
PLACE_INPUTS += flow/scan_stitch.tcl flow/channels.tcl flow/clock_trace.tcl

CORNER_VIEWS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views

CTS_DB     := $(CTS_DIR)/ime.cts.odb
ROUTE_DB   := $(ROUTE_DIR)/ime.route.odb
ECO_DIR    := $(BUILD)/eco
ECO_DB     := $(ECO_DIR)/ime.eco.odb
FINAL_DEF  := $(FINAL_DIR)/ime.final.def
FINAL_GDS  := $(FINAL_DIR)/ime.final.gds
FINAL_PNG  := $(FINAL_DIR)/ime.final.png
VIEWS_DONE := $(VIEWS_DIR)/views.done

# $(call backend_run_log,THREADS,SCRIPT,LOG) runs one stage and shows the log's end if it fails
backend_run_log = $(call BACKEND_RUN,$(1)) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# ----------------------------------------------------------------------------
#  Clock trees and timing repair
# ----------------------------------------------------------------------------
CTS_INPUTS := $(PLACED_DB) $(CORNER_VIEWS) $(SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/cts.tcl flow/scenes.tcl flow/channels.tcl flow/parasitics.tcl

.PHONY: cts
cts: place
	@mkdir -p $(CTS_DIR)
	@$(call redo,$(CTS_DB),$(CTS_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION),$(call backend_run_log,4,flow/cts.tcl,$(CTS_DIR)/cts.log))
	@grep -h "^clock arrival\|^worst slack\|^tns" $(CTS_DIR)/cts.log

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
ROUTE_INPUTS := $(CTS_DB) $(CORNER_VIEWS) $(SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/route.tcl flow/scenes.tcl flow/channels.tcl flow/parasitics.tcl

.PHONY: route
route: cts
	@mkdir -p $(ROUTE_DIR)
	@$(call redo,$(ROUTE_DB),$(ROUTE_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(call backend_run_log,$(ROUTE_THREADS),flow/route.tcl,$(ROUTE_DIR)/route.log))
	@grep -h "^global route\|^worst slack\|^tns\|^route" $(ROUTE_DIR)/route.log

# ----------------------------------------------------------------------------
#  Metal ECO
# ----------------------------------------------------------------------------
ECO_INPUTS := $(ROUTE_DB) $(CORNER_VIEWS) $(SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/eco.tcl flow/scenes.tcl flow/parasitics.tcl

.PHONY: eco
eco: route
	@mkdir -p $(ECO_DIR)
	@$(call redo,$(ECO_DB),$(ECO_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(call backend_run_log,$(ROUTE_THREADS),flow/eco.tcl,$(ECO_DIR)/eco.log))
	@grep -h "^eco\|^worst slack\|^tns" $(ECO_DIR)/eco.log

# ----------------------------------------------------------------------------
#  Final layout and netlists
# ----------------------------------------------------------------------------
# KLayout merges the kit's cell and macro layouts into the GDS, since laypnr
# writes none.
FINAL_INPUTS := $(ECO_DB) tools/backend.mk flow/finish.tcl flow/gds_merge.py flow/floorplan_picture.py

FINAL_COMMAND = $(call backend_run_log,4,flow/finish.tcl,$(FINAL_DIR)/finish.log) && \
  $(PYTHON_EXE) flow/gds_merge.py $(FINAL_DEF) $(FINAL_GDS) > $(FINAL_DIR)/gds.log 2>&1 \
    || { tail -30 $(FINAL_DIR)/gds.log; exit 1; } && \
  $(PICTURE) $(FINAL_DEF) $(FINAL_PNG) > $(FINAL_DIR)/picture.log 2>&1 \
    || { tail -30 $(FINAL_DIR)/picture.log; exit 1; }

.PHONY: final
final: eco
	@mkdir -p $(FINAL_DIR)
	@$(call redo,$(FINAL_DEF),$(FINAL_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION),$(FINAL_COMMAND))
	@grep -h "^gds" $(FINAL_DIR)/gds.log

# ----------------------------------------------------------------------------
#  Timing views, parasitics and constraints by mode
# ----------------------------------------------------------------------------
# The views are timed from a copy of the functional constraints without
# set_driving_cell, one corner a session. The copy of the grade table holds
# only the grade of the build, so the copies time alike whatever GRADE is
# set when they are read again.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func capture shift
VIEW_SDC_DIR := $(VIEWS_DIR)/sdc

VIEWS_INPUTS := $(ECO_DB) $(CORNER_VIEWS) $(SDC_FILES) tools/backend.mk \
  flow/views.tcl flow/modes.tcl flow/parasitics.tcl tools/laypnr_hooks.tcl \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEWS_COMMAND = mkdir -p $(VIEW_SDC_DIR) && \
  cp constraints/ime_func.sdc $(VIEW_SDC_DIR)/ && \
  grep -v "^set_driving_cell" constraints/ime_ports.tcl > $(VIEW_SDC_DIR)/ime_ports.tcl && \
  grade=$$(echo 'source constraints/ime_grades.tcl; puts $$grade' | tclsh) && \
  printf '\# Grade %s of constraints/ime_grades.tcl, for which the views were written\nset grade       {%s}\nset core_period %s\n' \
    $(GRADE) "$$grade" $(CORE_PERIOD) > $(VIEW_SDC_DIR)/ime_grades.tcl && \
  for corner in $(VIEW_CORNERS); do \
    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC_DIR)/ime_func.sdc \
      $(call backend_run_log,4,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log); \
  done && \
  for mode in $(VIEW_MODES); do \
    VIEW_MODE=$$mode $(call backend_run_log,4,flow/modes.tcl,$(VIEWS_DIR)/modes_$$mode.log); \
  done && \
  ls $(FINAL_DIR)/*.lib $(FINAL_DIR)/*.spef $(VIEWS_DIR)/*.sdc > $(VIEWS_DONE)

.PHONY: views
views: final abstract
	@mkdir -p $(VIEWS_DIR)
	@$(call redo,$(VIEWS_DONE),$(VIEWS_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION),$(VIEWS_COMMAND))
	@ls $(FINAL_DIR)/*.lib $(FINAL_DIR)/*.spef $(VIEWS_DIR)/*.sdc
