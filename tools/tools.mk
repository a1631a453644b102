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
