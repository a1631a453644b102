# REPAIR RUNS
# Include this file after tb/bench.mk, whose binary, folder and run line it reuses. In the
# three start states of the power_up runs the release 1.3 RTL took a command from the
# unreset APB side when pclk's first edge came 9 to 10 ns in.
REPAIR_RUNS := power_up_early power_up_middle power_up_late half_centre phase_drift
REPAIR_ARGS_power_up_early := +pclk_edge_ns=9.0 +verilator+rand+reset+2 +verilator+seed+45
REPAIR_ARGS_power_up_middle := +pclk_edge_ns=9.5 +verilator+rand+reset+2 +verilator+seed+8
REPAIR_ARGS_power_up_late := +pclk_edge_ns=10.0 +verilator+rand+reset+2 +verilator+seed+38

.PHONY: bench-repair

bench-repair: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed
	@$(foreach run,$(REPAIR_RUNS),name=$(run); args='$(REPAIR_ARGS_$(run))'; $(BENCH_RUN_ONE);) true
	@if [ -f $(BENCH_DIR)/failed ]; then echo "bench-repair: $$(wc -l < $(BENCH_DIR)/failed) of $(words $(REPAIR_RUNS)) runs failed"; exit 1; fi
	@echo "bench-repair: all $(words $(REPAIR_RUNS)) runs passed"
