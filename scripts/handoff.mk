# HAND-OFF VIEWS
# Views of a finished layout for the level above, and their check against the layout and its
# sign-off run. The layout is taken as it stands: its stages are never rebuilt from here, so a
# signed-off flow folder stays as sign-off read it (make gds builds one).
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= $(FLOW_DIR)/final/$(DESIGN_TOP).def
HANDOFF_GDS ?= $(FLOW_DIR)/final/$(DESIGN_TOP).gds
HANDOFF_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func=constraints/reproject_func.sdc shift=constraints/reproject_shift.sdc
# The models are written from the func SDC less its driving cells, which are read back later
# only to compare the budget reference with sign-off's.
HANDOFF_SDC := constraints/reproject_func.sdc
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/run/$(DESIGN_TOP)_model.sdc
HANDOFF_DRIVERS = $(HANDOFF_DIR)/run/$(DESIGN_TOP)_drivers.sdc
# The whole sign-off run of this layout, whose port slacks the models must reproduce
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
# Parasitics on which each corner's clock trees are timed for the check: sign-off's own
# extraction of the corner, or the flow's where sign-off has none
handoff_parasitics = $(or $(wildcard $(HANDOFF_SIGNOFF)/parasitics/$(1).spef),$(FLOW_DIR)/final/$(DESIGN_TOP).spef)

export HANDOFF_DIR HANDOFF_DEF HANDOFF_CORNERS HANDOFF_MODES HANDOFF_MODEL_SDC HANDOFF_DRIVERS

handoff_corner = echo "== timing model and SDCs at $(1)"; \
  HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call corner_libs,$(1)) $(LAYOUT_MACRO_LIBS)" \
  HANDOFF_LATENCY_SPEF=$(call handoff_parasitics,$(1)) \
  $(PNR_RUN) -log $(HANDOFF_DIR)/run/corner_$(1).log scripts/handoff_corner.tcl > /dev/null;

HANDOFF_CHECK_ARGS = --folder $(HANDOFF_DIR) --top $(DESIGN_TOP) --corners $(HANDOFF_CORNERS) \
  --modes $(foreach mode,$(HANDOFF_MODES),$(firstword $(subst =, ,$(mode)))) \
  --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) --tech-lef $(TECH_LEF) --netlist $(HANDOFF_NETLIST) --database $(LAYOUT_DB) \
  --signoff $(HANDOFF_SIGNOFF) --netlist-checks $(NETLIST_CHECK_DIR) --layout-checks $(LAYOUT_CHECKS_DIR) \
  --model-sdc $(HANDOFF_MODEL_SDC) --clock $(LAYOUT_CLOCK) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach library,$(call corner_libs,$(corner)),--lib $(corner):$(library)))

.PHONY: handoff handoff-check
handoff:
	@for file in $(LAYOUT_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST); do \
	   test -s $$file || { echo "no $$file: the layout is built by make gds"; exit 1; }; \
	 done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/run
	@echo "== GDS and netlist"
	@cp $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_DIR)/
	@grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_SDC) > $(HANDOFF_MODEL_SDC)
	@{ grep '^[[:space:]]*set_driving_cell' $(HANDOFF_SDC) || true; } > $(HANDOFF_DRIVERS)
	@echo "== LEF abstract and SPEF"
	@openroad -no_init -no_splash -exit -threads $(THREADS) -log $(HANDOFF_DIR)/run/views.log \
	  scripts/handoff_views.tcl > /dev/null
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	@$(MAKE) --no-print-directory handoff-check

# The check alone, on views already written
handoff-check:
	@python3 scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) | tee $(HANDOFF_DIR)/check.txt
