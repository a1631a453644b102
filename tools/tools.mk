# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit
