# ============================================================================
#  backend.mk    Clock trees, routing and hand-off views with laypnr
# ============================================================================

# Detailed routing takes eight threads. The router's result depends on the
# thread count, so every layout that is judged is built with the default.
ROUTE_THREADS ?= 8

BACKEND_ENV := $(LAYOUT_ENV) LAYOUT_HOOKS=tools/laypnr_hooks.tcl
BACKEND_RUN  = $(BACKEND_ENV) $(LAYPNR) -threads $(1) -exit

# Scan stitching and the channel upkeep are sourced by the placement script
PLACE_INPUTS += flow/scan_stitch.tcl flow/spares.tcl flow/channels.tcl flow/clock_trace.tcl

CORNER_VIEWS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

CTS_DIR    := $(BUILD)/cts
GROUTE_DIR := $(BUILD)/groute
ROUTE_DIR  := $(BUILD)/route
FINAL_DIR  := $(BUILD)/final
VIEWS_DIR  := $(BUILD)/views

CTS_DB     := $(CTS_DIR)/ime.cts.odb
GROUTE_DB  := $(GROUTE_DIR)/ime.groute.odb
GROUTE_DEF := $(GROUTE_DIR)/ime.groute.def
ROUTE_DB   := $(ROUTE_DIR)/ime.route.odb
ECO_DIR    := $(BUILD)/eco
ECO_DB     := $(ECO_DIR)/ime.eco.odb
FINAL_DEF  := $(FINAL_DIR)/ime.final.def
FINAL_GDS  := $(FINAL_DIR)/ime.final.gds
FINAL_PNG  := $(FINAL_DIR)/ime.final.png

# $(call backend_run_log,THREADS,SCRIPT,LOG) runs one stage and shows the log's end if it fails
backend_run_log = $(call BACKEND_RUN,$(1)) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

ifeq ($(VARIANT),base)

# ----------------------------------------------------------------------------
#  Clock trees and timing repair
# ----------------------------------------------------------------------------
CTS_INPUTS := $(PLACED_DB) $(CORNER_VIEWS) $(LAYOUT_SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/cts.tcl flow/scenes.tcl flow/channels.tcl flow/parasitics.tcl

.PHONY: cts
cts: place
	@$(call layout_stage,cts)
	@mkdir -p $(CTS_DIR)
	@$(call redo,$(CTS_DB),$(CTS_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(call backend_run_log,4,flow/cts.tcl,$(CTS_DIR)/cts.log))
	@grep -h "^clock arrival\|^worst slack\|^tns" $(CTS_DIR)/cts.log

# ----------------------------------------------------------------------------
#  Global routing, its repair, antennas and decap
# ----------------------------------------------------------------------------
GROUTE_INPUTS := $(CTS_DB) $(CORNER_VIEWS) $(LAYOUT_SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/groute.tcl flow/decap.tcl flow/scenes.tcl flow/channels.tcl flow/parasitics.tcl

.PHONY: groute
groute: cts
	@$(call layout_stage,groute)
	@mkdir -p $(GROUTE_DIR)
	@$(call redo,$(GROUTE_DB),$(GROUTE_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(call backend_run_log,$(ROUTE_THREADS),flow/groute.tcl,$(GROUTE_DIR)/groute.log))
	@grep -h "^global route\|^worst slack\|^tns\|^decap" $(GROUTE_DIR)/groute.log

# ----------------------------------------------------------------------------
#  Detailed routing, repair on routed wires and fill
# ----------------------------------------------------------------------------
ROUTE_INPUTS := $(GROUTE_DB) $(CORNER_VIEWS) $(LAYOUT_SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/route.tcl flow/scenes.tcl flow/parasitics.tcl

.PHONY: route
route: groute
	@$(call layout_stage,route)
	@mkdir -p $(ROUTE_DIR)
	@$(call redo,$(ROUTE_DB),$(ROUTE_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(call backend_run_log,$(ROUTE_THREADS),flow/route.tcl,$(ROUTE_DIR)/route.log))
	@grep -h "^global route\|^worst slack\|^tns\|^route" $(ROUTE_DIR)/route.log

# ----------------------------------------------------------------------------
#  Metal ECO
# ----------------------------------------------------------------------------
ECO_INPUTS := $(ROUTE_DB) $(CORNER_VIEWS) $(LAYOUT_SDC_FILES) tools/backend.mk tools/laypnr_hooks.tcl \
  flow/eco.tcl flow/scenes.tcl flow/parasitics.tcl

.PHONY: eco
eco: route
	@$(call layout_stage,eco)
	@mkdir -p $(ECO_DIR)
	@$(call redo,$(ECO_DB),$(ECO_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(call backend_run_log,$(ROUTE_THREADS),flow/eco.tcl,$(ECO_DIR)/eco.log))
	@grep -h "^eco\|^worst slack\|^tns" $(ECO_DIR)/eco.log

endif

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
	@$(call layout_stage,final)
	@mkdir -p $(FINAL_DIR)
	@$(call redo,$(FINAL_DEF),$(FINAL_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(FINAL_COMMAND))
	@grep -h "^gds" $(FINAL_DIR)/gds.log

# ----------------------------------------------------------------------------
#  Parasitics of the final layout
# ----------------------------------------------------------------------------
# One extraction a corner serves the timing views of every grade
VIEW_CORNERS := slow typ fast
FINAL_SPEF   := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/ime_$(corner).spef)
SPEF_DONE    := $(FINAL_DIR)/spef.done
SPEF_INPUTS  := $(ECO_DB) tools/backend.mk tools/laypnr_hooks.tcl flow/extract.tcl flow/corner_libraries.tcl \
  flow/parasitics.tcl $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

SPEF_COMMAND = for corner in $(VIEW_CORNERS); do \
    VIEW_CORNER=$$corner $(call backend_run_log,4,flow/extract.tcl,$(FINAL_DIR)/extract_$$corner.log); \
  done && \
  ls $(FINAL_SPEF) > $(SPEF_DONE)

.PHONY: spef
spef: eco
	@$(call layout_stage,spef)
	@mkdir -p $(FINAL_DIR)
	@$(call redo,$(SPEF_DONE),$(SPEF_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(SPEF_COMMAND))
	@cat $(SPEF_DONE)

# ----------------------------------------------------------------------------
#  Timing views and constraints of one grade
# ----------------------------------------------------------------------------
# The Liberty views and the SDC of each mode are written at GRADE into a
# folder of the grade, one corner a session. They are timed from a copy of
# the functional constraints without set_driving_cell. The copy of the grade
# table holds only that grade, so the copies time alike whatever GRADE is set
# when they are read again.
VIEW_MODES       := func capture shift
GRADE_VIEWS      := $(VIEWS_DIR)/$(GRADE)
GRADE_VIEWS_DONE := $(GRADE_VIEWS)/views.done
VIEW_SDC_DIR     := $(GRADE_VIEWS)/sdc
VIEW_ENV         := $(filter-out GRADE=% SDC_FILE=% CONSTRAINTS_DIR=%,$(BACKEND_ENV)) GRADE=$(GRADE) VIEW_DIR=$(GRADE_VIEWS)

# $(call view_run_log,SCRIPT,LOG) runs one session at GRADE
view_run_log = $(VIEW_ENV) $(LAYPNR) -threads 4 -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

TIMING_VIEWS_INPUTS := $(ECO_DB) $(FINAL_SPEF) $(CORNER_VIEWS) $(SDC_FILES) tools/backend.mk \
  flow/views.tcl flow/modes.tcl flow/corner_libraries.tcl tools/laypnr_hooks.tcl

TIMING_VIEWS_COMMAND = mkdir -p $(VIEW_SDC_DIR) && \
  cp constraints/ime_func.sdc $(VIEW_SDC_DIR)/ && \
  grep -v "^set_driving_cell" constraints/ime_ports.tcl > $(VIEW_SDC_DIR)/ime_ports.tcl && \
  grade=$$(echo 'source constraints/ime_grades.tcl; puts $$grade' | tclsh) && \
  window=$$(tclsh constraints/ime_grades.tcl $(GRADE) handshake_window) && \
  printf '\# Grade %s of constraints/ime_grades.tcl, for which the views were written\nset grade       {%s}\nset core_period %s\nset handshake_window %s\n' \
    $(GRADE) "$$grade" $(CORE_PERIOD) "$$window" > $(VIEW_SDC_DIR)/ime_grades.tcl && \
  for corner in $(VIEW_CORNERS); do \
    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC_DIR)/ime_func.sdc \
      $(call view_run_log,flow/views.tcl,$(GRADE_VIEWS)/views_$$corner.log); \
  done && \
  for mode in $(VIEW_MODES); do \
    VIEW_MODE=$$mode $(call view_run_log,flow/modes.tcl,$(GRADE_VIEWS)/modes_$$mode.log); \
  done && \
  ls $(GRADE_VIEWS)/*.lib $(GRADE_VIEWS)/*.sdc > $(GRADE_VIEWS_DONE)

.PHONY: timing-views
timing-views: spef
	@$(call grade_check,timing-views)
	@mkdir -p $(GRADE_VIEWS)
	@$(call redo,$(GRADE_VIEWS_DONE),$(TIMING_VIEWS_INPUTS),GRADE=$(GRADE) $(LAYPNR_VERSION),$(TIMING_VIEWS_COMMAND))
	@cat $(GRADE_VIEWS_DONE)

# ----------------------------------------------------------------------------
#  Spare-cell view
# ----------------------------------------------------------------------------
# Every spare cell of the final DEF with its place and region, for metal-only
# changes. The target takes FINAL_DEF as it stands and builds no layout stage.
# The old view is removed first, so that a failed run leaves none to hand off.
SPARE_VIEW         := $(VIEWS_DIR)/ime.spares.tsv
SPARE_VIEW_INPUTS   = $(FINAL_DEF) flow/spare_view.py
SPARE_VIEW_COMMAND  = rm -f $(SPARE_VIEW) && $(or $(PYTHON_EXE),python3) flow/spare_view.py $(FINAL_DEF) $(SPARE_VIEW)

.PHONY: spare-view
spare-view:
	@test -f $(FINAL_DEF) || { echo "spare-view: $(FINAL_DEF) is missing, run make final" >&2; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@$(call redo,$(SPARE_VIEW),$(SPARE_VIEW_INPUTS),,$(SPARE_VIEW_COMMAND))

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------
# The layout's own views once, and the timing views of every grade. The
# layout views are brought up to date here, so the runs for each grade take
# them as they stand.
.PHONY: views
views: final abstract spef
	@$(MAKE) --no-print-directory spare-view
	@for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -o spef timing-views GRADE=$$grade || exit 1; \
	done
	@ls $(FINAL_GDS) $(ABSTRACT_OUT) $(FINAL_DIR)/ime.final.v $(FINAL_DIR)/*.spef $(SPARE_VIEW)

# ----------------------------------------------------------------------------
#  Floorplan check of the final layout
# ----------------------------------------------------------------------------
# The spare-cell items again on the final layout, with the clock leaves,
# scan-enable and reset nets that a spare flop would join, and the decap
# items, which read the layout before detailed routing too. Runs on every
# call, like check-placed.
.PHONY: check-final
check-final: final
	@$(call layout_stage,check-final)
	@SPARES_STAGE=final SPARES_DEF=$(FINAL_DEF) GROUTE_DEF=$(GROUTE_DEF) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	  $(LAYPNR_RUN) checks/check_spares.tcl
