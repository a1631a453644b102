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
