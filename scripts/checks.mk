# LAYOUT LIMITS
# From the specification, section Layout limits. Times in ps, shares in % and the aspect ratio
# as core width over height. Skew and insertion delay are those of clk at every corner.
LAYOUT_MAX_SKEW := 60
LAYOUT_MAX_INSERTION := 380
LAYOUT_MAX_SLVT := 25
LAYOUT_SLVT_CELLS := *_ASAP7_75t_SL
LAYOUT_MAX_UTILIZATION := 62
LAYOUT_ASPECT := 1.25
LAYOUT_ASPECT_TOLERANCE := 1

# INPUTS
LAYOUT_DB ?= $(FLOW_DIR)/final/$(DESIGN_TOP).odb
LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_CORNERS := SS TT FF
LAYOUT_CLOCK := clk
LAYOUT_SDC := constraints/reproject_func.sdc
LAYOUT_MODES := func=constraints/reproject_func.sdc shift=constraints/reproject_shift.sdc
LAYOUT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Set to estimate for a database that is not routed yet.
LAYOUT_PARASITICS ?= extract
LAYOUT_MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

export LAYOUT_DB LAYOUT_CLOCK LAYOUT_SDC LAYOUT_RULES LAYOUT_PARASITICS
export LAYOUT_MAX_SKEW LAYOUT_MAX_INSERTION LAYOUT_MAX_SLVT LAYOUT_SLVT_CELLS
export LAYOUT_MAX_UTILIZATION LAYOUT_ASPECT LAYOUT_ASPECT_TOLERANCE

# CHECKS
# Every check runs and writes its report, and the target fails at the end if one of them did.
# A database named on the command line is taken as it is, without rebuilding its stage.
layout_check = { $(2) && echo "$(1) $(or $(3),PASS)" >> $(LAYOUT_CHECKS_DIR)/summary.txt \
  || { echo "$(1) FAIL, log in $(LAYOUT_CHECKS_DIR)/$(1).log" >> $(LAYOUT_CHECKS_DIR)/summary.txt; false; }; }
layout_tool = LAYOUT_REPORT=$(LAYOUT_CHECKS_DIR)/$(1).txt $(PNR_RUN) -log $(LAYOUT_CHECKS_DIR)/$(1).log $(2) > /dev/null
clock_check = LAYOUT_CORNER=$(1) LAYOUT_LIBS="$(call corner_libs,$(1)) $(LAYOUT_MACRO_LIBS)" \
  $(call layout_tool,clock_$(1),scripts/layout_clock.tcl)

.PHONY: layout-checks
layout-checks: $(if $(filter command line,$(origin LAYOUT_DB)),,$(LAYOUT_DB))
	@rm -rf $(LAYOUT_CHECKS_DIR)
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@status=0; \
	 $(foreach corner,$(LAYOUT_CORNERS),$(call layout_check,clock_$(corner),$(call clock_check,$(corner))) || status=1;) \
	 $(call layout_check,slvt,$(call layout_tool,slvt,scripts/layout_vt.tcl)) || status=1; \
	 $(call layout_check,area,$(call layout_tool,area,scripts/layout_area.tcl)) || status=1; \
	 $(call layout_check,unloaded,UNLOADED_DB=$(LAYOUT_DB) UNLOADED_LIMIT=0 UNLOADED_REPORT=$(LAYOUT_CHECKS_DIR)/unloaded.txt \
	   $(PNR_RUN) -log $(LAYOUT_CHECKS_DIR)/unloaded.log scripts/unloaded_cells.tcl > /dev/null) || status=1; \
	 $(call layout_check,slew,python3 scripts/layout_slew.py --report $(LAYOUT_CHECKS_DIR)/slew.txt \
	   $(LAYOUT_MODES) > $(LAYOUT_CHECKS_DIR)/slew.log 2>&1,no clock transition limit in the SDC so nothing checked) || status=1; \
	 for check in $(foreach corner,$(LAYOUT_CORNERS),clock_$(corner)) slvt area unloaded slew summary; do \
	   echo "== $$check"; cat $(LAYOUT_CHECKS_DIR)/$$check.txt 2>/dev/null || echo "no report"; \
	 done; \
	 exit $$status

# FLOORPLAN CHECK ON FAULTY COPIES
# The floorplan check must fail, on the judgement named, on a copy of its DEF with a flop of
# chain 3 taken off its chain and on one with a spare flop clocked by the clock net of a
# functional flop. The stitching record must be the one that the DEF was stitched by.
FLOORPLAN_FAULT_DIR ?= build/floorplan_faults
FLOORPLAN_FAULT_CHAINS ?= $(FLOW_DIR)/global_place/scan_chains.txt
# $(call floorplan_fault,FAULT,JUDGEMENT)
floorplan_fault = python3 tests/netlist/break_def.py $(CHECK_DEF) $(FLOORPLAN_FAULT_DIR)/$(1).def $(1) \
  --chains $(FLOORPLAN_FAULT_CHAINS) && \
  { CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/$(1).def openroad -no_init -no_splash -exit -threads $(THREADS) \
      -log $(FLOORPLAN_FAULT_DIR)/$(1).log scripts/check_floorplan.tcl > /dev/null || true; } && \
  grep -E '^FAIL|^check_floorplan:' $(FLOORPLAN_FAULT_DIR)/$(1).log && \
  if grep -qE '^FAIL $(2) ' $(FLOORPLAN_FAULT_DIR)/$(1).log; then echo "check-floorplan failed on $(1).def, as it must"; \
  else echo "check-floorplan did not fail $(2) on $(1).def"; false; fi

.PHONY: floorplan-faults
floorplan-faults:
	@rm -rf $(FLOORPLAN_FAULT_DIR)
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@$(call floorplan_fault,unchain,chained_flops)
	@$(call floorplan_fault,spare-clock,spare_flops)

include scripts/handoff.mk
