# ============================================================================
#  checks.mk    Scan, reset, BIST and power grid checks
# ============================================================================

POPPY         := poppy
CHECK_DIR     := build/checks
CHECK_TIMEOUT := 900
CHECK_SIM      = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads 4

# The final netlist once it exists, else the placed one. Every check names
# the netlist that it ran on. The chains are stitched at placement.
FINAL_NETLIST := $(BUILD)/final/ime.final.v
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))
SCAN_CHAINS   ?= $(firstword $(wildcard $(dir $(CHECK_NETLIST))scan_chains.txt) $(BUILD)/place/scan_chains.txt)

KIT_SRAM_MODELS  = $(filter %RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v %RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(KIT_CELL_MODELS))
KIT_GATE_MODELS  = $(filter-out $(KIT_SRAM_MODELS),$(KIT_CELL_MODELS))
KIT_SIM_MODELS   = -DFUNCTIONAL $(KIT_CELL_MODELS)

# $(call simulate,LOG,NAME,ARGUMENTS) runs one simulation and shows its
# items. It fails on an error, a time-out or a log without NAME PASS.
simulate = { \
  status=0; $(CHECK_SIM) $(3) > $(1) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|stuck cell)' $(1) || true; \
  if [ $$status -eq 124 ]; then \
    echo "FAIL  time-out after $(CHECK_TIMEOUT) s, see $(1)"; false; \
  elif grep -q '^$(2) PASS' $(1) && [ $$status -eq 0 ]; then \
    grep '^$(2) PASS' $(1); \
  else \
    grep -E '^$(2) FAIL' $(1) || tail -20 $(1); echo "FAIL  exit $$status, see $(1)"; false; \
  fi; }

# $(call need,FILE,CHECK) stops a check whose input is missing
need = { test -f $(1) || { echo "$(2) FAIL  $(1) does not exist"; exit 1; }; }

# ----------------------------------------------------------------------------
#  Scan shift
# ----------------------------------------------------------------------------
.PHONY: scan-shift
scan-shift:
	@mkdir -p $(CHECK_DIR)/scan_shift
	@$(call need,$(CHECK_NETLIST),scan-shift)
	@$(call need,$(SCAN_CHAINS),scan-shift)
	@echo "scan-shift on $(CHECK_NETLIST) with $(SCAN_CHAINS)"
	@failed=0; \
	scan=$$(grep -cE '^ *sg13g2_sdf' $(CHECK_NETLIST) || true); \
	plain=$$(grep -cE '^ *sg13g2_df' $(CHECK_NETLIST) || true); \
	listed=$$(awk '$$1 ~ /^[0-9]+$$/ {sum += $$2} END {print sum + 0}' $(SCAN_CHAINS)); \
	if [ "$$plain" -eq 0 ] && [ "$$scan" -gt 0 ] && [ "$$scan" -eq "$$listed" ]; then \
	  echo "PASS  $$scan scan flops and no other flops in the netlist, $$listed in the chain list"; \
	else \
	  echo "FAIL  $$scan scan flops and $$plain other flops in the netlist, $$listed in the chain list"; \
	  failed=1; \
	fi; \
	$(call simulate,$(CHECK_DIR)/scan_shift/scan_shift.log,scan-shift, \
	  --top scan_shift_tb checks/scan_shift_tb.sv $(CHECK_NETLIST) $(KIT_SIM_MODELS) \
	  +chains=$(SCAN_CHAINS)) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "scan-shift PASS  flop count and every chain"; \
	else echo "scan-shift FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
#  Four-state reset
# ----------------------------------------------------------------------------
# FOUR_STATE_RTL may name a changed copy of the RTL, kept under build/
FOUR_STATE_RTL    ?= $(RTL_FILES)
FOUR_STATE_ORDERS := both core_first reg_first

.PHONY: four-state
four-state:
	@mkdir -p $(CHECK_DIR)/four_state
	@$(call need,$(CHECK_NETLIST),four-state)
	@echo "four-state on the RTL and on $(CHECK_NETLIST)"
	@failed=0; \
	for order in $(FOUR_STATE_ORDERS); do \
	  echo "four-state run: RTL, $$order"; \
	  $(call simulate,$(CHECK_DIR)/four_state/rtl_$$order.log,reset-x, \
	    --top reset_x_tb checks/reset_x_tb.sv $(FOUR_STATE_RTL) $(KIT_SIM_MODELS) \
	    +order=$$order) || failed=$$((failed + 1)); \
	  echo "four-state run: netlist, $$order"; \
	  $(call simulate,$(CHECK_DIR)/four_state/netlist_$$order.log,reset-x, \
	    --top reset_x_tb checks/reset_x_tb.sv $(CHECK_NETLIST) $(KIT_SIM_MODELS) \
	    +order=$$order) || failed=$$((failed + 1)); \
	done; \
	runs=$$((2 * $(words $(FOUR_STATE_ORDERS)))); \
	if [ $$failed -eq 0 ]; then echo "four-state PASS  $$runs of $$runs runs"; \
	else echo "four-state FAIL  $$failed of $$runs runs"; exit 1; fi

# ----------------------------------------------------------------------------
#  Memory BIST on the netlist
# ----------------------------------------------------------------------------
# The second run replaces every macro by the project's model, which carries
# one stuck cell in BIST_STUCK_MACRO, and expects FAIL to name BIST_EXPECT.
BIST_EXPECT        := u_reconstruct.u_line_ram_1
BIST_STUCK_MACRO   ?= $(BIST_EXPECT)
BIST_STUCK_ADDRESS ?= 77
BIST_STUCK_BIT     ?= 13
BIST_STUCK_VALUE   ?= 1

.PHONY: bist-netlist
bist-netlist:
	@mkdir -p $(CHECK_DIR)/bist_netlist
	@$(call need,$(CHECK_NETLIST),bist-netlist)
	@echo "bist-netlist on $(CHECK_NETLIST)"
	@failed=0; \
	$(call simulate,$(CHECK_DIR)/bist_netlist/kit_model.log,bist-netlist, \
	  --top bist_netlist_tb checks/bist_netlist_tb.sv $(CHECK_NETLIST) \
	  $(KIT_SIM_MODELS)) || failed=$$((failed + 1)); \
	$(call simulate,$(CHECK_DIR)/bist_netlist/stuck_cell.log,bist-netlist, \
	  --top bist_netlist_tb checks/bist_netlist_tb.sv checks/sram_stuck_bit.sv \
	  $(CHECK_NETLIST) $(KIT_GATE_MODELS) \
	  +stuck_macro=$(BIST_STUCK_MACRO) +stuck_address=$(BIST_STUCK_ADDRESS) \
	  +stuck_bit=$(BIST_STUCK_BIT) +stuck_value=$(BIST_STUCK_VALUE) \
	  +expect_fail=$(BIST_EXPECT)) || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "bist-netlist PASS  2 of 2 runs"; \
	else echo "bist-netlist FAIL  $$failed of 2 runs"; exit 1; fi

# ----------------------------------------------------------------------------
#  Drop and current density at 1.25 times peak power
# ----------------------------------------------------------------------------
# Both cases read the segment currents of a sign-off power and drop run: the
# workload of the main configuration, and the BIST run of its variant.
PYTHON      := $(or $(PYTHON_EXE),python3)
TECH_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_LEF    := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IR_DEF      ?= $(BUILD)/final/ime.final.def
IR_WORKLOAD ?= build/signoff/ime/ir
IR_BIST     ?= build/signoff/ime_bist_power/ir

.PHONY: ir-density
ir-density:
	@$(PYTHON) checks/power_grid_check.py --lef $(TECH_LEF) --macro-lef $(SRAM_LEF) \
	  --def $(IR_DEF) --case workload $(IR_WORKLOAD) --case bist $(IR_BIST)
