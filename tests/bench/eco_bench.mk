# SECOND TESTBENCH
# Include this file after tb/bench.mk, whose packages, models and run line it reuses.
ECO_BENCH_DIR ?= build/eco_bench
ECO_BENCH_OBJ := $(ECO_BENCH_DIR)/obj
ECO_BENCH_BIN := $(ECO_BENCH_OBJ)/Vreproject_eco_tb
ECO_BENCH_THREADS ?= 2

# Outstanding read bursts that the specification allows.
ECO_READ_BURSTS ?= 64

ECO_BENCH_RTL ?= $(call bench_json,files)
ECO_BENCH_MODULES := tb/apb_driver.sv tb/axi_read_memory.sv tb/axi_write_slave.sv \
  tests/bench/axi_stall_gate.sv tests/bench/axi_port_monitor.sv tests/bench/reproject_eco_tb.sv
ECO_BENCH_SOURCES := $(BENCH_PACKAGES) $(ECO_BENCH_RTL) $(BENCH_MODELS) $(ECO_BENCH_MODULES)

# RUNS
ECO_BENCH_RUNS := rot_erp rot_eac rot_chain tracker_full skid_full write_full commit_full
ECO_BENCH_ARGS_rot_chain := +seed=2
ECO_BENCH_ARGS_tracker_full := +read_burst_limit=$(ECO_READ_BURSTS)
ECO_BENCH_RUNS += read_only

.PHONY: eco-bench eco-bench-build $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

eco-bench-build: $(ECO_BENCH_BIN)

$(ECO_BENCH_BIN): $(ECO_BENCH_SOURCES) tests/bench/eco_bench.mk
	@test -n "$(ECO_BENCH_RTL)" || { echo "eco-bench: no RTL files"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	$(SIM_BUILD) --binary --timing -j $(ECO_BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --output-split-cfuncs 1000 \
	  --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --top-module reproject_eco_tb -Mdir $(ECO_BENCH_OBJ) $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(ECO_BENCH_DIR)/build.log; exit 1; }

# The run line of tb/bench.mk, pointed at this bench's binary and folder.
eco-bench $(addprefix eco-bench-,$(ECO_BENCH_RUNS)): BENCH_BIN = $(ECO_BENCH_BIN)
eco-bench $(addprefix eco-bench-,$(ECO_BENCH_RUNS)): BENCH_DIR = $(ECO_BENCH_DIR)

eco-bench: $(ECO_BENCH_BIN)
	@rm -f $(ECO_BENCH_DIR)/failed
	@$(foreach run,$(ECO_BENCH_RUNS),name=$(run); args='$(ECO_BENCH_ARGS_$(run))'; $(BENCH_RUN_ONE);) true
	@if [ -f $(ECO_BENCH_DIR)/failed ]; then echo "eco-bench: $$(wc -l < $(ECO_BENCH_DIR)/failed) of $(words $(ECO_BENCH_RUNS)) runs failed"; exit 1; fi
	@echo "eco-bench: all $(words $(ECO_BENCH_RUNS)) runs passed"

$(addprefix eco-bench-,$(ECO_BENCH_RUNS)): eco-bench-%: $(ECO_BENCH_BIN)
	@rm -f $(ECO_BENCH_DIR)/failed
	@name=$*; args='$(ECO_BENCH_ARGS_$*)'; $(BENCH_RUN_ONE)
	@test ! -f $(ECO_BENCH_DIR)/failed
