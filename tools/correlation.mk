# ============================================================================
#  correlation.mk    Flow against sign-off timing with laypnr
# ============================================================================

# The routed database of $(BUILD) is extracted and timed at GRADE as the
# routing stage does it, one corner in each laypnr session, and joined
# endpoint by endpoint with the reports of the sign-off run of the grade in
# CORRELATION_SIGNOFF.
CORRELATION_SIGNOFF ?= build/signoff/$(LAYOUT_NAME)$(GRADE_SUFFIX)
CORRELATION_DB      ?= $(BUILD)/eco/ime.eco.odb
CORRELATION_DIR     ?= $(BUILD)/correlation_$(GRADE)
CORRELATION_COUNT   ?= 50

LAYPNR             ?= laypnr
CORRELATION_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CORRELATION_ENV     = GRADE=$(GRADE) LAYOUT_HOOKS=tools/laypnr_hooks.tcl \
  CORRELATE_DB=$(CORRELATION_DB) CORRELATE_DIR=$(CORRELATION_DIR)

.PHONY: correlation
correlation:
	@$(call grade_check,correlation)
	@test -f $(CORRELATION_DB) || { echo "correlation FAIL  $(CORRELATION_DB) does not exist"; exit 1; }
	@test -d $(CORRELATION_SIGNOFF)/timing || { echo "correlation FAIL  $(CORRELATION_SIGNOFF) holds no timing reports"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	@for corner in slow fast; do \
	  $(CORRELATION_ENV) CORRELATE_CORNER=$$corner $(LAYPNR) -threads 4 -exit flow/correlate.tcl \
	    > $(CORRELATION_DIR)/$$corner.log 2>&1 \
	    || { tail -30 $(CORRELATION_DIR)/$$corner.log; echo "correlation FAIL  laypnr at the $$corner corner"; exit 1; }; \
	done
	@$(CORRELATION_PYTHON) flow/correlate.py $(CORRELATION_DIR) $(CORRELATION_SIGNOFF) \
	  --count $(CORRELATION_COUNT) --rows $(CORRELATION_DIR)/endpoints.tsv | tee $(CORRELATION_DIR)/correlation.txt
