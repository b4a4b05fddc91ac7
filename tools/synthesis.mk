# ============================================================================
#  synthesis.mk    Lint, synthesis and lane counts with gatesyn
# ============================================================================

GATESYN         := gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

KIT_CELL_MODELS := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

KIT_VIEWS := \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

SYNTH_INPUTS := $(RTL_FILES) $(LAYOUT_SDC_FILES) $(KIT_VIEWS) tools/synth.tcl tools/synthesis.mk

# ----------------------------------------------------------------------------
#  Lint
# ----------------------------------------------------------------------------
# The kit's models are trusted and not judged. The macro stays a black box,
# since its behavioural model cannot be built.
.PHONY: rtl-lint
rtl-lint:
	$(GATESYN) lint --top $(TOP) --rules chip -G LANES=$(LANES) \
	  $(addprefix --ours ,$(KIT_CELL_MODELS)) \
	  --gate sg13g2_slgcp_1 --blackbox RM_IHPSG13_2P_256x32_c2_bm_bist \
	  $(RTL_FILES)

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
# A line of the constraints that gatesyn cannot run is only a warning
# (SDC-002), so any such warning fails the stage.
SYNTH_COMMAND = GRADE=$(LAYOUT_GRADE) CONSTRAINTS_DIR=$(LAYOUT_SDC_DIR) $(GATESYN) tools/synth.tcl $(LANES) $(SYNTH_DIR) $(RTL_FILES) \
  > $(SYNTH_DIR)/ime.synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/ime.synth.log; exit 1; } && \
  if grep "SDC-002" $(SYNTH_DIR)/ime.synth.log; then exit 1; fi

.PHONY: synth
synth: layout-constraints
	@$(call layout_stage,synth)
	@mkdir -p $(SYNTH_DIR)
	@$(call redo,$(SYNTH_NETLIST),$(SYNTH_INPUTS),LANES=$(LANES) GRADE=$(LAYOUT_GRADE) $(GATESYN_VERSION),$(SYNTH_COMMAND))
	@grep -h "^grade\|FLOW-040" $(SYNTH_DIR)/ime.synth.log

# ----------------------------------------------------------------------------
#  Lane counts
# ----------------------------------------------------------------------------
# One full synthesis per lane count. They run one after another to stay
# within four threads.
LANES_DIR    := $(BUILD)/lanes
LANES_COUNTS := $(LANES_DIR)/counts.txt

LANES_COMMAND = for lanes in 2 3 4; do \
    mkdir -p $(LANES_DIR)/lanes_$$lanes; \
    GRADE=$(LAYOUT_GRADE) CONSTRAINTS_DIR=$(LAYOUT_SDC_DIR) $(GATESYN) tools/synth.tcl $$lanes $(LANES_DIR)/lanes_$$lanes $(RTL_FILES) \
      > $(LANES_DIR)/lanes_$$lanes/ime.synth.log 2>&1 \
      || { tail -20 $(LANES_DIR)/lanes_$$lanes/ime.synth.log; exit 1; }; \
    if grep "SDC-002" $(LANES_DIR)/lanes_$$lanes/ime.synth.log; then exit 1; fi; \
  done; \
  { printf '%-6s %8s %10s %16s\n' lanes cells registers logic_area_um2; \
    for lanes in 2 3 4; do \
      awk -v lanes=$$lanes '$$1 == "cells" {c = $$2} $$1 == "registers" {r = $$2} $$1 == "area" {a = $$2} \
          $$3 ~ /^RM_IHPSG13/ {m += $$2} \
        END {if (c == "" || m == 0) exit 1; printf "%-6s %8s %10s %16.0f\n", lanes, c, r, a - m}' \
        $(LANES_DIR)/lanes_$$lanes/ime.results.rpt $(LANES_DIR)/lanes_$$lanes/ime.cells.rpt || exit 1; \
    done; } > $(LANES_COUNTS)

.PHONY: lanes
lanes: layout-constraints
	@$(call layout_stage,lanes)
	@mkdir -p $(LANES_DIR)
	@$(call redo,$(LANES_COUNTS),$(SYNTH_INPUTS),GRADE=$(LAYOUT_GRADE) $(GATESYN_VERSION),$(LANES_COMMAND))
	@cat $(LANES_COUNTS)
