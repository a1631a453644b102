# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit

# SIMULATION
# The simulator takes Verilator's command line and builds a binary that runs a bench.
SIM_BUILD = poppy verilate
export SIM_BUILD

# Hooks that the layout stages source
export ROUTED_REPAIR_HOOK = tools/routed_repair.tcl
export REPAIR_SETTINGS_HOOK = tools/repair_settings.tcl
export ROUTE_WIRING_HOOK = tools/route_wiring.tcl
export SPARE_ROUTING_HOOK = tools/spare_routing.tcl

# SYNTHESIS BY MODULE
# The area account's cross-check: the same synthesis with every module kept, and each
# module's cells and area as a table (modules.txt gives the cells of each).
UNITS_DIR ?= $(FLOW_DIR)/units
export UNITS_DIR
.PHONY: area-units
area-units:
	@mkdir -p $(UNITS_DIR)
	gatesyn tools/synth_units.tcl > $(UNITS_DIR)/log.txt 2>&1 || { tail -20 $(UNITS_DIR)/log.txt; exit 1; }
	@awk '/^=== / { module = $$2 } /Chip area for module/ { area[module] = $$NF } /^ +[0-9]+ +[0-9.]+ cells$$/ { cells[module] = $$1 } \
	  END { for (m in area) printf "%-28s %8d %10.1f\n", m, cells[m], area[m] }' $(UNITS_DIR)/modules.txt \
	  | sort -k3 -rn > $(UNITS_DIR)/modules_table.txt
	@grep -c . $(UNITS_DIR)/modules_table.txt > /dev/null
	@head -20 $(UNITS_DIR)/modules_table.txt
