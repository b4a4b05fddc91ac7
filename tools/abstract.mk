# ============================================================================
#  abstract.mk    Abstract LEF with laypnr and its check
# ============================================================================

# ABSTRACT_DB and ABSTRACT_OUT may point at a snapshot. The ECO stage runs
# only for the default database, and the final stage only for the default DEF.
ABSTRACT_DB  ?= $(BUILD)/eco/ime.eco.odb
ABSTRACT_OUT ?= $(BUILD)/final/ime.lef
ABSTRACT_DEF ?= $(BUILD)/final/ime.final.def
ABSTRACT_LEF ?= $(ABSTRACT_OUT)

# Pins and obstructions must equal those of the released abstract
ABSTRACT_RELEASED ?= checks/released/ime_1_1.footprint

ABSTRACT_DIR      = $(patsubst %/,%,$(dir $(ABSTRACT_OUT)))
ABSTRACT_LOG      = $(ABSTRACT_DIR)/abstract.log
ABSTRACT_READ_LOG = $(ABSTRACT_DIR)/abstract_read.log
ABSTRACT_TECH    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

ABSTRACT_INPUTS = $(ABSTRACT_DB) $(ABSTRACT_TECH) tools/abstract.mk flow/abstract.tcl

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------
# A fresh session reads the abstract back on the technology LEF, and any
# warning or error fails the target.
ABSTRACT_COMMAND = \
  GRADE=$(LAYOUT_GRADE) ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_OUT=$(ABSTRACT_OUT) $(LAYPNR) -threads 4 -exit flow/abstract.tcl \
    > $(ABSTRACT_LOG) 2>&1 || { tail -30 $(ABSTRACT_LOG); exit 1; } && \
  $(LAYPNR) -threads 1 -exit <(printf 'read_lef %s\nread_lef %s\n' $(ABSTRACT_TECH) $(ABSTRACT_OUT)) \
    > $(ABSTRACT_READ_LOG) 2>&1 || { tail -30 $(ABSTRACT_READ_LOG); exit 1; } && \
  if grep -E '^\[(WARNING|ERROR)' $(ABSTRACT_READ_LOG) || \
     ! grep -q 'LEF file: $(ABSTRACT_OUT), created 1 library cells' $(ABSTRACT_READ_LOG); then \
    echo "abstract: $(ABSTRACT_OUT) does not read back cleanly, see $(ABSTRACT_READ_LOG)"; exit 1; \
  fi

.PHONY: abstract
abstract: $(if $(filter $(BUILD)/eco/ime.eco.odb,$(ABSTRACT_DB)),eco)
	@$(call layout_stage,abstract)
	@test -f $(ABSTRACT_DB) || { echo "abstract: $(ABSTRACT_DB) does not exist"; exit 1; }
	@mkdir -p $(ABSTRACT_DIR)
	@$(call redo,$(ABSTRACT_OUT),$(ABSTRACT_INPUTS),GRADE=$(LAYOUT_GRADE) $(LAYPNR_VERSION),$(ABSTRACT_COMMAND))
	@grep -h "^abstract" $(ABSTRACT_LOG)

# ----------------------------------------------------------------------------
#  Check
# ----------------------------------------------------------------------------
# ABSTRACT_LEF may name another abstract, which is then checked as it is.
# Runs on every call, since a check that was skipped is no pass.
.PHONY: check-abstract
check-abstract: $(if $(filter $(ABSTRACT_OUT),$(ABSTRACT_LEF)),abstract) \
                $(if $(filter $(BUILD)/final/ime.final.def,$(ABSTRACT_DEF)),final)
	@python3 checks/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --released $(ABSTRACT_RELEASED)
