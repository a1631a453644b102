# HAND-OFF VIEWS
# Views of the final layout for the level above. Each corner's timing model and SPEF come from
# a session with only that corner's libraries loaded.
HANDOFF_DIR ?= build/handoff
HANDOFF_GDS ?= $(FLOW_DIR)/final/$(DESIGN_TOP).gds
HANDOFF_CORNERS := SS FF
HANDOFF_SDC := constraints/reproject_func.sdc
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP)_model.sdc

export HANDOFF_DIR HANDOFF_SDC HANDOFF_MODEL_SDC

handoff_corner = echo "== timing model and SPEF at $(1)"; \
  HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call corner_libs,$(1)) $(LAYOUT_MACRO_LIBS)" \
  $(PNR_RUN) -log $(HANDOFF_DIR)/corner_$(1).log scripts/handoff_corner.tcl > /dev/null;

.PHONY: handoff
handoff: $(if $(filter command line,$(origin LAYOUT_DB)),,$(LAYOUT_DB)) \
  $(if $(filter command line,$(origin HANDOFF_GDS)),,$(HANDOFF_GDS))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@echo "== GDS"
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	@sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_SDC) > $(HANDOFF_MODEL_SDC)
	@echo "== netlist, LEF abstract and SDC"
	@HANDOFF_LIBS="$(call corner_libs,SS) $(LAYOUT_MACRO_LIBS)" \
	  $(PNR_RUN) -log $(HANDOFF_DIR)/views.log scripts/handoff_views.tcl > /dev/null
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	@python3 scripts/handoff_check.py --folder $(HANDOFF_DIR) --top $(DESIGN_TOP) \
	  --corners $(HANDOFF_CORNERS) | tee $(HANDOFF_DIR)/check.txt
