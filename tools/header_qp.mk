# ============================================================================
#  header_qp.mk    Version 2 of ime as a functional ECO
# ============================================================================

# Version 2 is the released source with eco/header_qp.patch applied, in a
# copy under build/. Its layout starts from the release database, which the
# stages of version 1 build as before.
HEADER_QP        := ime_header_qp
HEADER_QP_BUILD  := build/$(HEADER_QP)
HEADER_QP_SRC    := $(HEADER_QP_BUILD)/src
HEADER_QP_PATCH  := eco/header_qp.patch
HEADER_QP_STAMP  := $(HEADER_QP_SRC)/patch.done
HEADER_QP_RTL    := $(addprefix $(HEADER_QP_SRC)/,$(RTL_FILES))
HEADER_QP_COPIED := $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tests/unit/*))

# ----------------------------------------------------------------------------
#  Patched source
# ----------------------------------------------------------------------------
HEADER_QP_SOURCE_COMMAND = rm -rf $(HEADER_QP_SRC) && mkdir -p $(HEADER_QP_SRC) && \
  cp --parents $(HEADER_QP_COPIED) $(HEADER_QP_SRC)/ && \
  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(HEADER_QP_SRC) -i $(CURDIR)/$(HEADER_QP_PATCH) && \
  touch $(HEADER_QP_STAMP)

.PHONY: header-qp-source
header-qp-source:
	@$(call redo,$(HEADER_QP_STAMP),$(HEADER_QP_COPIED) $(HEADER_QP_PATCH) tools/header_qp.mk,,$(HEADER_QP_SOURCE_COMMAND))

# ----------------------------------------------------------------------------
#  Lint and synthesis
# ----------------------------------------------------------------------------
.PHONY: header-qp-lint
header-qp-lint: header-qp-source
	$(GATESYN) lint --top $(TOP) --rules chip -G LANES=$(LANES) \
	  $(addprefix --ours ,$(KIT_CELL_MODELS)) \
	  --gate sg13g2_slgcp_1 --blackbox RM_IHPSG13_2P_256x32_c2_bm_bist \
	  $(HEADER_QP_RTL)

HEADER_QP_SYNTH_DIR     := $(HEADER_QP_BUILD)/synth
HEADER_QP_SYNTH_NETLIST := $(HEADER_QP_SYNTH_DIR)/ime.synth.v

HEADER_QP_SYNTH_COMMAND = $(GATESYN) tools/synth.tcl $(LANES) $(HEADER_QP_SYNTH_DIR) $(HEADER_QP_RTL) \
  > $(HEADER_QP_SYNTH_DIR)/ime.synth.log 2>&1 \
  || { tail -20 $(HEADER_QP_SYNTH_DIR)/ime.synth.log; exit 1; }

.PHONY: header-qp-synth
header-qp-synth: header-qp-source
	@mkdir -p $(HEADER_QP_SYNTH_DIR)
	@$(call redo,$(HEADER_QP_SYNTH_NETLIST),$(HEADER_QP_RTL) $(SDC_FILES) $(KIT_VIEWS) tools/synth.tcl,LANES=$(LANES) $(GATESYN_VERSION),$(HEADER_QP_SYNTH_COMMAND))
	@grep -h "FLOW-040" $(HEADER_QP_SYNTH_DIR)/ime.synth.log

# ----------------------------------------------------------------------------
#  Changed cones
# ----------------------------------------------------------------------------
HEADER_QP_ECO_DIR := $(HEADER_QP_BUILD)/eco
HEADER_QP_CONES   := $(HEADER_QP_ECO_DIR)/cones.tcl
RELEASE_NETLIST   := $(BUILD)/final/ime.final.v

HEADER_QP_CONES_COMMAND = $(PYTHON_EXE) flow/eco_cones.py \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --released $(SYNTH_NETLIST) --patched $(HEADER_QP_SYNTH_NETLIST) --routed $(RELEASE_NETLIST) \
  --tcl $(HEADER_QP_CONES) --report $(HEADER_QP_ECO_DIR)/cones.txt

.PHONY: header-qp-cones
header-qp-cones: header-qp-synth final
	@mkdir -p $(HEADER_QP_ECO_DIR)
	@$(call redo,$(HEADER_QP_CONES),$(SYNTH_NETLIST) $(HEADER_QP_SYNTH_NETLIST) $(RELEASE_NETLIST) flow/eco_cones.py,,$(HEADER_QP_CONES_COMMAND))

# ----------------------------------------------------------------------------
#  ECO stage
# ----------------------------------------------------------------------------
HEADER_QP_DB := $(HEADER_QP_ECO_DIR)/ime.eco.odb

HEADER_QP_ECO_INPUTS := $(ECO_DB) $(HEADER_QP_CONES) $(CORNER_VIEWS) $(SDC_FILES) tools/header_qp.mk \
  tools/laypnr_hooks.tcl flow/header_qp_eco.tcl flow/scenes.tcl flow/parasitics.tcl

HEADER_QP_ECO_COMMAND = ECO_DIR=$(HEADER_QP_ECO_DIR) ECO_START_DB=$(ECO_DB) ECO_CONES=$(HEADER_QP_CONES) \
  $(call backend_run_log,$(ROUTE_THREADS),flow/header_qp_eco.tcl,$(HEADER_QP_ECO_DIR)/eco.log)

.PHONY: header-qp-eco
header-qp-eco: header-qp-cones
	@$(call redo,$(HEADER_QP_DB),$(HEADER_QP_ECO_INPUTS),$(LAYPNR_VERSION) threads $(ROUTE_THREADS),$(HEADER_QP_ECO_COMMAND))
	@grep -h "^eco" $(HEADER_QP_ECO_DIR)/eco.log

# ----------------------------------------------------------------------------
#  Final layout, views and abstract of version 2
# ----------------------------------------------------------------------------
# The stages of version 1 run on the version 2 database, with the ECO stage
# in place of the metal ECO, so that no stage of the release is redone.
HEADER_QP_MAKE = $(MAKE) --no-print-directory BUILD=$(HEADER_QP_BUILD) -o eco

.PHONY: header-qp-final header-qp-views
header-qp-final: header-qp-eco
	@$(HEADER_QP_MAKE) final

header-qp-views: header-qp-final
	@$(HEADER_QP_MAKE) views

# ----------------------------------------------------------------------------
#  Own checks on the version 2 layout
# ----------------------------------------------------------------------------
# Each reads the version 2 layout and the sign-off runs of version 2. The
# floorplan check reads the ECO's placement without wires and fill.
HEADER_QP_CHECKS := $(addprefix header-qp-,check-placed scan-shift four-state bist-netlist ir-density check-abstract \
  integration-figures view-changes)
HEADER_QP_CHECK_MAKE = $(HEADER_QP_MAKE) -o place -o final -o abstract CHECK_DIR=$(HEADER_QP_BUILD)/checks \
  LAYOUT_BUILD=$(HEADER_QP_BUILD)

.PHONY: header-qp-checks $(HEADER_QP_CHECKS)
header-qp-checks:
	@status=0; for check in $(HEADER_QP_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

header-qp-check-placed:
	@$(HEADER_QP_CHECK_MAKE) check-placed FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(HEADER_QP_ECO_DIR)/ime.eco.place.def

header-qp-scan-shift:
	@$(HEADER_QP_CHECK_MAKE) scan-shift CHECK_NETLIST=$(HEADER_QP_BUILD)/final/ime.final.v \
	  SCAN_CHAINS=$(HEADER_QP_ECO_DIR)/scan_chains.txt

header-qp-four-state:
	@$(HEADER_QP_CHECK_MAKE) four-state CHECK_NETLIST=$(HEADER_QP_BUILD)/final/ime.final.v \
	  FOUR_STATE_RTL="$(HEADER_QP_RTL)"

header-qp-bist-netlist:
	@$(HEADER_QP_CHECK_MAKE) bist-netlist CHECK_NETLIST=$(HEADER_QP_BUILD)/final/ime.final.v

header-qp-ir-density:
	@$(HEADER_QP_CHECK_MAKE) ir-density IR_DEF=$(HEADER_QP_BUILD)/final/ime.final.def \
	  IR_WORKLOAD=$(HEADER_QP_BUILD)/ir/workload IR_BIST=$(HEADER_QP_BUILD)/ir/bist

header-qp-check-abstract:
	@$(HEADER_QP_CHECK_MAKE) check-abstract ABSTRACT_LEF=$(HEADER_QP_BUILD)/final/ime.lef \
	  ABSTRACT_DEF=$(HEADER_QP_BUILD)/final/ime.final.def

header-qp-integration-figures:
	@$(HEADER_QP_CHECK_MAKE) integration-figures IR_DEF=$(HEADER_QP_BUILD)/final/ime.final.def \
	  IR_WORKLOAD=build/signoff/ime_header_qp/ir IR_BIST=build/signoff/ime_header_qp_bist_power/ir \
	  CHAIN_LIST=$(HEADER_QP_ECO_DIR)/scan_chains.txt \
	  BIST_LOG=build/signoff/ime_header_qp/bench/run.test=bist.log

# The timing views of version 2 against those of the release, after the
# figures above, which empty their folder first
header-qp-view-changes:
	@mkdir -p $(HEADER_QP_BUILD)/views/integration
	@$(PYTHON) checks/integration_figures.py changes --out $(HEADER_QP_BUILD)/views/integration/7_view_changes.txt \
	  $(foreach corner,slow typ fast,--before $(BUILD)/final/ime_$(corner).lib --after $(HEADER_QP_BUILD)/final/ime_$(corner).lib)
