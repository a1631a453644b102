# ROUTED LAYOUT CHECKS
# A flow folder named on the command line is checked as it is, without rebuilding its stages.
ROUTE_REPORT ?= $(FLOW_DIR)/check_route.txt
ROUTE_WORK ?= $(FLOW_DIR)/check_route
ROUTE_MODES := func=constraints/reproject_func.sdc shift=constraints/reproject_shift.sdc
ROUTE_PENDING := signoff/pending

.PHONY: check-route
check-route: $(if $(filter command line,$(origin FLOW_DIR)),,$(call stage_database,final))
	python3 scripts/check_route.py --flow-dir $(FLOW_DIR) --top $(DESIGN_TOP) --pending $(ROUTE_PENDING) \
	  --report $(ROUTE_REPORT) --work $(ROUTE_WORK) $(foreach mode,$(ROUTE_MODES),--mode $(mode)) \
	  --run "$(PNR_RUN)"

# The same gate on the ECO's database. Its router figures come from the rule check of the
# spliced wiring in the ECO's finishing session.
ECO_ROUTE_REPORT ?= $(ECO_DIR)/check_route.txt
ECO_ROUTE_WORK ?= $(ECO_DIR)/check_route
.PHONY: check-route-eco
check-route-eco: $(if $(filter command line,$(origin FLOW_DIR)),,$(call stage_database,$(ECO_STAGE)))
	python3 scripts/check_route.py --flow-dir $(FLOW_DIR) --top $(DESIGN_TOP) --pending $(ROUTE_PENDING) \
	  --stage $(ECO_STAGE) --router-stage $(ECO_STAGE) \
	  --report $(ECO_ROUTE_REPORT) --work $(ECO_ROUTE_WORK) $(foreach mode,$(ROUTE_MODES),--mode $(mode)) \
	  --run "$(PNR_RUN)"
