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
  grep -E '^(PASS|FAIL|stuck cell|stream release)' $(1) || true; \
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
	scan=$$(grep -E '^ *sg13g2_sdf' $(CHECK_NETLIST) | grep -cvE '^ *\S+ +spare_c[0-9]+_' || true); \
	spare=$$(grep -cE '^ *sg13g2_sdf\S* +spare_c[0-9]+_' $(CHECK_NETLIST) || true); \
	plain=$$(grep -cE '^ *sg13g2_df' $(CHECK_NETLIST) || true); \
	listed=$$(awk '$$1 ~ /^[0-9]+$$/ {sum += $$2} END {print sum + 0}' $(SCAN_CHAINS)); \
	if [ "$$plain" -eq 0 ] && [ "$$scan" -gt 0 ] && [ "$$scan" -eq "$$listed" ]; then \
	  echo "PASS  $$scan scan flops of the function and no other flops in the netlist, $$listed in the chain list, $$spare spare flops apart"; \
	else \
	  echo "FAIL  $$scan scan flops of the function and $$plain other flops in the netlist, $$listed in the chain list, $$spare spare flops apart"; \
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
FOUR_STATE_DIR     = $(CHECK_DIR)/four_state_$(GRADE)

.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call need,$(CHECK_NETLIST),four-state)
	@echo "four-state on the RTL and on $(CHECK_NETLIST), grade $(GRADE), core period $(CORE_PERIOD) ns"
	@failed=0; \
	for order in $(FOUR_STATE_ORDERS); do \
	  echo "four-state run: RTL, $$order"; \
	  $(call simulate,$(FOUR_STATE_DIR)/rtl_$$order.log,reset-x, \
	    --top reset_x_tb checks/reset_x_tb.sv $(FOUR_STATE_RTL) $(KIT_SIM_MODELS) \
	    +order=$$order +core_period_ns=$(CORE_PERIOD)) || failed=$$((failed + 1)); \
	  echo "four-state run: netlist, $$order"; \
	  $(call simulate,$(FOUR_STATE_DIR)/netlist_$$order.log,reset-x, \
	    --top reset_x_tb checks/reset_x_tb.sv $(CHECK_NETLIST) $(KIT_SIM_MODELS) \
	    +order=$$order +core_period_ns=$(CORE_PERIOD)) || failed=$$((failed + 1)); \
	done; \
	runs=$$((2 * $(words $(FOUR_STATE_ORDERS)))); \
	if [ $$failed -eq 0 ]; then echo "four-state PASS  $$runs of $$runs runs at $(CORE_PERIOD) ns"; \
	else echo "four-state FAIL  $$failed of $$runs runs at $(CORE_PERIOD) ns"; exit 1; fi

# ----------------------------------------------------------------------------
#  Memory BIST on the netlist
# ----------------------------------------------------------------------------
# The second run replaces every macro by the project's model, which carries
# one stuck cell in BIST_STUCK_MACRO, and expects FAIL to name BIST_EXPECT.
# Both runs offer a header on the decoder stream through the run and time
# the release from the last fall of a macro BIST enable pin. No beat may be
# accepted and no functional macro access made before the sixth core cycle
# after it, and a beat must be accepted by the eighth.
BIST_EXPECT        := u_reconstruct.u_line_ram_1
BIST_STUCK_MACRO   ?= $(BIST_EXPECT)
BIST_STUCK_ADDRESS ?= 77
BIST_STUCK_BIT     ?= 13
BIST_STUCK_VALUE   ?= 1
BIST_NETLIST_DIR    = $(CHECK_DIR)/bist_netlist_$(GRADE)

.PHONY: bist-netlist
bist-netlist:
	@mkdir -p $(BIST_NETLIST_DIR)
	@$(call need,$(CHECK_NETLIST),bist-netlist)
	@echo "bist-netlist on $(CHECK_NETLIST), grade $(GRADE), core period $(CORE_PERIOD) ns"
	@failed=0; \
	$(call simulate,$(BIST_NETLIST_DIR)/kit_model.log,bist-netlist, \
	  --top bist_netlist_tb checks/bist_netlist_tb.sv $(CHECK_NETLIST) \
	  $(KIT_SIM_MODELS) +core_period_ns=$(CORE_PERIOD)) || failed=$$((failed + 1)); \
	$(call simulate,$(BIST_NETLIST_DIR)/stuck_cell.log,bist-netlist, \
	  --top bist_netlist_tb checks/bist_netlist_tb.sv checks/sram_stuck_bit.sv \
	  $(CHECK_NETLIST) $(KIT_GATE_MODELS) +core_period_ns=$(CORE_PERIOD) \
	  +stuck_macro=$(BIST_STUCK_MACRO) +stuck_address=$(BIST_STUCK_ADDRESS) \
	  +stuck_bit=$(BIST_STUCK_BIT) +stuck_value=$(BIST_STUCK_VALUE) \
	  +expect_fail=$(BIST_EXPECT)) || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "bist-netlist PASS  2 of 2 runs at $(CORE_PERIOD) ns"; \
	else echo "bist-netlist FAIL  $$failed of 2 runs at $(CORE_PERIOD) ns"; exit 1; fi

# ----------------------------------------------------------------------------
#  Drop and current density at 1.25 times peak power
# ----------------------------------------------------------------------------
# Both cases start from the pin voltages and segment currents of a sign-off
# power and drop run of the 160 MHz grade, the faster of the two grades signed
# off on the one layout: the workload of its main configuration, and the BIST
# run of its variant. The sign-off power weights the macros' clock-pin tables
# by independent pin duties, which reads low. So the macros' missing power is
# solved on the layout alone, with OpenROAD, and added. The workload takes it
# from the traced port states of the power breakdown of the same run
# (IR_TRACED), the BIST run from its own activity, where each port's enables
# share one net.
# The BIST run averages the march over the whole window, while the march
# tests one group of four macros at a time. So the BIST case is solved once
# for each group of BIST_GROUPS under test and judged at the worst.
# LAYOUT_BUILD and SIGNOFF_RUNS point the figures at a snapshot of the layout
# and its sign-off runs, while their own outputs go under BUILD.
PYTHON       := $(or $(PYTHON_EXE),python3)
TECH_LEF     := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF     := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF     := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GRID_SOLVER  := openroad
LAYOUT_BUILD ?= $(BUILD)
SIGNOFF_RUNS ?= build/signoff
IR_DEF       ?= $(LAYOUT_BUILD)/final/ime.final.def
IR_WORKLOAD  ?= $(SIGNOFF_RUNS)/$(LAYOUT_NAME)_160
IR_BIST      ?= $(SIGNOFF_RUNS)/$(LAYOUT_NAME)_bist_power_160
IR_TRACED    ?= $(POWER_DIR)/macros.tsv

# March groups, each as GROUP:PREFIX,PREFIX (specification, section 3.2)
BIST_GROUPS  := 0:u_input.u_coefficient_ram_ \
                1:u_input.u_pixel_ram_ \
                2:u_reconstruct.u_line_ram_,u_output.u_fifo_ram_
BIST_GROUP_NAMES := $(foreach group,$(BIST_GROUPS),$(firstword $(subst :, ,$(group))))

# A cell LEF beside the copies of the power runs takes the kit's place, so
# that a planted fault can take a pin shape out of it
IR_CELL_LEF = $(firstword $(wildcard $(dir $(IR_WORKLOAD))cells.lef) $(CELL_LEF))

IR_ARGUMENTS  = --lef $(TECH_LEF) --macro-lef $(SRAM_LEF) --cell-lef $(IR_CELL_LEF) --def $(IR_DEF) \
  --case workload $(IR_WORKLOAD) --traced workload $(IR_TRACED) --case bist $(IR_BIST) \
  $(foreach group,$(BIST_GROUPS),--group bist $(subst :, ,$(group))) \
  $(foreach lef,$(filter %.lef,$(LAYOUT_VIEWS)),--grid-lef $(lef)) --solver $(GRID_SOLVER)

.PHONY: ir-density
ir-density:
	@echo "ir-density on $(IR_DEF) with the power runs $(IR_WORKLOAD) and $(IR_BIST) and the cell LEF $(IR_CELL_LEF), whatever GRADE"
	@$(PYTHON) checks/power_grid_check.py $(IR_ARGUMENTS) --work $(CHECK_DIR)/ir_density

# The same judgement, and for each case a folder of tables and a drop map
POWER_VIEWS ?= $(BUILD)/views/power

.PHONY: power-views
power-views:
	@rm -rf $(POWER_VIEWS)/workload $(POWER_VIEWS)/bist $(POWER_VIEWS)/bist_group_* $(POWER_VIEWS)/added
	@mkdir -p $(POWER_VIEWS)
	@echo "power-views on $(IR_DEF) with the power runs $(IR_WORKLOAD) and $(IR_BIST), whatever GRADE"
	@$(PYTHON) checks/power_grid_check.py $(IR_ARGUMENTS) --work $(POWER_VIEWS)/added --views $(POWER_VIEWS)

# ----------------------------------------------------------------------------
#  Hand-off views in a fresh timing session
# ----------------------------------------------------------------------------
# Each SDC view and each Liberty view of GRADE is loaded on its own with the
# final netlist. Any warning or error in a log fails the check. The views
# must have been written for the core period of GRADE: the grade table
# copied beside them, and core_clk of the func and capture views, must give
# it. Shift runs at the tester's 50 MHz in every grade.
STA_RUN            := sta -no_init -no_splash -threads 4 -exit
VIEW_GRADE_DIR     ?= $(LAYOUT_BUILD)/views/$(GRADE)
VIEW_CHECK_DIR     ?= $(BUILD)/views/$(GRADE)/check
VIEW_CHECK_MODES   ?= func capture shift
VIEW_CHECK_CORNERS ?= slow typ fast
VIEW_NETLIST        = $(LAYOUT_BUILD)/final/ime.final.v
VIEW_GRADE_ENV      = VIEW_CORE_PERIOD=$(CORE_PERIOD) VIEW_GRADE_RECORD=$(VIEW_GRADE_DIR)/sdc/ime_grades.tcl

# $(call judge_log,LOG,WHAT) passes a log that ends its script and holds no warning or error
judge_log = \
  if grep -qiE 'warning|error' $(1) || ! grep -q '^$(2) done' $(1); then \
    grep -iE 'warning|error' $(1) | head -5; echo "FAIL  $(1)"; false; \
  fi

.PHONY: view-check
view-check:
	@$(call grade_check,view-check)
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(call need,$(VIEW_NETLIST),view-check)
	@$(call need,$(VIEW_GRADE_DIR)/sdc/ime_grades.tcl,view-check)
	@{ for mode in $(VIEW_CHECK_MODES); do \
	  view=$(VIEW_GRADE_DIR)/ime_$$mode.sdc; log=$(VIEW_CHECK_DIR)/sdc_$$mode.log; \
	  if [ ! -f $$view ]; then echo "FAIL  $$view does not exist"; continue; fi; \
	  if [ $$mode = shift ]; then period=; else period=$(CORE_PERIOD); fi; \
	  VIEW_KIND=sdc VIEW_FILE=$$view VIEW_CORNER=slow VIEW_NETLIST=$(VIEW_NETLIST) VIEW_CLOCK_PERIOD=$$period \
	    VIEW_SPEF=$(LAYOUT_BUILD)/final/ime_slow.spef $(VIEW_GRADE_ENV) $(STA_RUN) flow/view_check.tcl > $$log 2>&1 || true; \
	  if $(call judge_log,$$log,view check); then \
	    echo "PASS  $$view loads without a warning ($$(grep -h 'worst slack' $$log | paste -sd, -))"; \
	  fi; \
	done; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  view=$(VIEW_GRADE_DIR)/ime_$$corner.lib; log=$(VIEW_CHECK_DIR)/liberty_$$corner.log; \
	  if [ ! -f $$view ]; then echo "FAIL  $$view does not exist"; continue; fi; \
	  VIEW_KIND=liberty VIEW_FILE=$$view VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEW_NETLIST) \
	    $(VIEW_GRADE_ENV) $(STA_RUN) flow/view_check.tcl > $$log 2>&1 || true; \
	  if $(call judge_log,$$log,view check); then \
	    echo "PASS  $$view loads without a warning ($$(grep -h '^view .*: ' $$log | sed 's/^view [^:]*: //'))"; \
	  fi; \
	done; } | tee $(VIEW_CHECK_DIR)/view_check.txt; \
	passed=$$(grep -c '^PASS' $(VIEW_CHECK_DIR)/view_check.txt || true); \
	views=$$(( $(words $(VIEW_CHECK_MODES)) + $(words $(VIEW_CHECK_CORNERS)) )); \
	if [ $$passed -eq $$views ]; then echo "view-check PASS  $$views views of grade $(GRADE) on $(VIEW_NETLIST)"; \
	else echo "view-check FAIL  $$((views - passed)) of $$views views of grade $(GRADE)"; exit 1; fi

# ----------------------------------------------------------------------------
#  Integration figures
# ----------------------------------------------------------------------------
# One text file for each figure of the integration notes at GRADE, measured
# on the final layout in LAYOUT_BUILD, its views of the grade and the grade's
# sign-off run in SIGNOFF_RUNS. The clock figures are timed with the
# constraints of the grade and set beside the sign-off run's. The BIST run
# time is counted in core cycles of the grade, from its own bench run.
INTEGRATION_DIR ?= $(BUILD)/views/$(GRADE)/integration
CHAIN_LIST      ?= $(LAYOUT_BUILD)/place/scan_chains.txt
GRADE_SIGNOFF   ?= $(SIGNOFF_RUNS)/$(LAYOUT_NAME)$(GRADE_SUFFIX)
BIST_LOG        ?= $(GRADE_SIGNOFF)/bench/run.test=bist.log
KIT_LIBERTY      = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(corner).lib)
FIGURES          = $(PYTHON) checks/integration_figures.py

.PHONY: integration-figures
.NOTPARALLEL: integration-figures
integration-figures: power-views view-check
	@$(call grade_check,integration-figures)
	@mkdir -p $(INTEGRATION_DIR)
	@failed=0; out=$(INTEGRATION_DIR); rm -f $$out/*.txt $$out/clocks.tmp; \
	{ echo "Clock insertion delay and port flop skew in the func mode (constraints/ime_func.sdc), grade $(GRADE)"; \
	  echo "Netlist $(VIEW_NETLIST), parasitics $(LAYOUT_BUILD)/final/ime_CORNER.spef, flow/clock_report.tcl"; \
	  echo; } > $$out/1_clocks.txt; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  log=$$out/clock_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_NETLIST=$(VIEW_NETLIST) CLOCK_SPEF=$(LAYOUT_BUILD)/final/ime_$$corner.spef \
	    CLOCK_SDC=constraints/ime_func.sdc $(STA_RUN) flow/clock_report.tcl > $$log 2>&1 || true; \
	  if $(call judge_log,$$log,clock report); then grep -E "^(corner|$$corner) " $$log >> $$out/clocks.tmp; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	awk '!(/^corner / && seen++)' $$out/clocks.tmp >> $$out/1_clocks.txt; rm -f $$out/clocks.tmp; \
	for corner in $(VIEW_CHECK_CORNERS); do grep -h "^port flops" $$out/clock_$$corner.log; done \
	  >> $$out/1_clocks.txt || failed=$$((failed + 1)); \
	cat $$out/1_clocks.txt; \
	$(FIGURES) signoff-clocks --out $$out/1_clocks.txt --append --signoff $(GRADE_SIGNOFF) \
	  --grade '$(GRADE)' --core-period '$(CORE_PERIOD)' || failed=$$((failed + 1)); \
	$(FIGURES) taps --out $$out/2_supply_taps.txt \
	  --case workload $(POWER_VIEWS)/workload \
	  $(foreach group,$(BIST_GROUP_NAMES),--case bist_group_$(group) $(POWER_VIEWS)/bist_group_$(group)) \
	  || failed=$$((failed + 1)); \
	{ echo "View check (make view-check, logs in $(VIEW_CHECK_DIR))"; echo; \
	  cat $(VIEW_CHECK_DIR)/view_check.txt; echo; } > $$out/3_views.txt; \
	$(FIGURES) liberty --out $$out/3_views.txt --append \
	  $(foreach file,$(KIT_LIBERTY) $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_GRADE_DIR)/ime_$(corner).lib),--liberty $(file)) \
	  || failed=$$((failed + 1)); \
	$(FIGURES) fill --out $$out/4_fill_decap.txt --def $(IR_DEF) --cell-lef $(CELL_LEF) || failed=$$((failed + 1)); \
	$(FIGURES) scan --out $$out/5_scan_time.txt --chains $(CHAIN_LIST) \
	  --shift-sdc constraints/ime_shift.sdc || failed=$$((failed + 1)); \
	$(FIGURES) bist --out $$out/6_bist.txt --bench-log '$(BIST_LOG)' \
	  --grade '$(GRADE)' --core-period '$(CORE_PERIOD)' || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "integration-figures PASS  six items of grade $(GRADE) in $$out"; \
	else echo "integration-figures FAIL  $$failed items"; exit 1; fi

# ----------------------------------------------------------------------------
#  Timing view changes against a release
# ----------------------------------------------------------------------------
# RELEASED_VIEWS names a folder with the Liberty views of an earlier release,
# for example the final folder of release 1.2 built from its commit, which
# are compared with the views of GRADE
RELEASED_VIEWS ?=

.PHONY: view-changes
view-changes:
	@$(call grade_check,view-changes)
	@test -n "$(RELEASED_VIEWS)" || { echo "view-changes FAIL  RELEASED_VIEWS names no folder"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	@$(PYTHON) checks/integration_figures.py changes --out $(INTEGRATION_DIR)/7_view_changes.txt \
	  $(foreach corner,slow typ fast,--before $(RELEASED_VIEWS)/ime_$(corner).lib --after $(VIEW_GRADE_DIR)/ime_$(corner).lib)
