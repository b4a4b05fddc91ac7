# ============================================================================
#  equivalence.mk    Netlists against the RTL with eqcheck
# ============================================================================

EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

EQ_INPUTS := $(RTL_FILES) $(KIT_VIEWS) tools/eqcheck.sh tools/equivalence.mk

# ----------------------------------------------------------------------------
#  Synthesized netlist
# ----------------------------------------------------------------------------
EQ_SYNTH_DIR := $(BUILD)/eqcheck/synth

EQ_SYNTH_COMMAND = GRADE=$(LAYOUT_GRADE) tools/eqcheck.sh $(SYNTH_NETLIST) $(EQ_SYNTH_DIR) $(LANES) \
  $(SYNTH_DIR)/stages $(RTL_FILES)

.PHONY: equivalence
equivalence: synth
	@$(call layout_stage,equivalence)
	@mkdir -p $(EQ_SYNTH_DIR)
	@$(call redo,$(EQ_SYNTH_DIR)/eqcheck.txt,$(EQ_INPUTS) $(SYNTH_NETLIST),LANES=$(LANES) GRADE=$(LAYOUT_GRADE) $(EQCHECK_VERSION),$(EQ_SYNTH_COMMAND) | tee $(EQ_SYNTH_DIR)/eqcheck.txt)

# ----------------------------------------------------------------------------
#  Placed netlist
# ----------------------------------------------------------------------------
# The placed netlist is proved equal to the synthesized one, which the
# target equivalence proves equal to the RTL, so the chain reaches the RTL.
# The stages of synthesis still guide the proof after scan swap and repair.
EQ_PLACE_DIR := $(BUILD)/eqcheck/place

EQ_PLACE_COMMAND = GRADE=$(LAYOUT_GRADE) EQ_GOLDEN=$(SYNTH_NETLIST) tools/eqcheck.sh $(PLACED_NETLIST) $(EQ_PLACE_DIR) $(LANES) \
  $(SYNTH_DIR)/stages $(RTL_FILES)

.PHONY: equivalence-place
equivalence-place: place equivalence
	@$(call layout_stage,equivalence-place)
	@mkdir -p $(EQ_PLACE_DIR)
	@$(call redo,$(EQ_PLACE_DIR)/eqcheck.txt,$(EQ_INPUTS) $(SYNTH_NETLIST) $(PLACED_NETLIST),LANES=$(LANES) GRADE=$(LAYOUT_GRADE) $(EQCHECK_VERSION),$(EQ_PLACE_COMMAND) | tee $(EQ_PLACE_DIR)/eqcheck.txt)
