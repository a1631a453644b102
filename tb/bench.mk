# TESTBENCH
# The bench is built once and every run starts from the project's root, as sign-off runs it.
# A run that crashes or ends without a verdict counts as failed.
BENCH_DIR ?= build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vreproject_tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 0.6666

BENCH_PACKAGES := tb/bench_pkg.sv tb/reproject_ref_pkg.sv tb/frame_check_pkg.sv
BENCH_MODULES := tb/apb_driver.sv tb/axi_read_memory.sv tb/axi_write_slave.sv tb/model_vector_check.sv tb/reproject_tb.sv
BENCH_MODELS ?= tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

# The RTL list follows design.json.
bench_json = $(shell python3 -c 'import json, sys; value = json.load(open("design.json")).get(sys.argv[1]) or []; print(" ".join(value))' $(1) 2>/dev/null)
BENCH_RTL ?= $(call bench_json,files)
BENCH_INCLUDES ?= $(addprefix -I,$(call bench_json,inc))

# RUNS
# A run's plusargs are +test=NAME and whatever BENCH_ARGS_NAME adds.
BENCH_RUNS := workload erp_edges eac_corner half axi_errors reset_core reset_apb reset_both stale row_group bounds registers
# Directed cases beyond the twelve runs that design.json allows, which sign-off takes as a second bench.
BENCH_RUNS += split_row tracker_head
BENCH_ARGS_axi_errors := +seed=11
BENCH_ARGS_reset_both := +seed=5 +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_stale := +seed=3

BENCH_SOURCES := $(BENCH_PACKAGES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_MODULES)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) tb/bench.mk
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL files in design.json"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(SIM_BUILD) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --output-split-cfuncs 1000 \
	  --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --top-module reproject_tb -Mdir $(BENCH_OBJ) $(BENCH_INCLUDES) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Prints one line a run: name, verdict, seconds and figures. The log of each run is kept
# beside the binary. The shell variables name and args select the run. Lines that the
# simulator prints itself after $finish begin with "- " and are not the verdict.
BENCH_RUN_ONE = \
  start=$$(date +%s.%N); \
  $(BENCH_BIN) +test=$$name $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
  figures=$$(grep '^FIGURE ' $(BENCH_DIR)/$$name.log | cut -d' ' -f2- | paste -sd' ' - || true); \
  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; \
  then result=PASS; else result=FAIL; fi; \
  printf '%-12s %s %6.1f s  %s\n' $$name $$result $$seconds "$$figures"; \
  if [ $$result = FAIL ]; then { grep -m 5 '^ERROR\|%Error' $(BENCH_DIR)/$$name.log || tail -n 3 $(BENCH_DIR)/$$name.log; } | sed 's/^/    /'; \
    echo $$name >> $(BENCH_DIR)/failed; fi

bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed
	@$(foreach run,$(BENCH_RUNS),name=$(run); args='$(BENCH_ARGS_$(run))'; $(BENCH_RUN_ONE);) true
	@if [ -f $(BENCH_DIR)/failed ]; then echo "bench: $$(wc -l < $(BENCH_DIR)/failed) of $(words $(BENCH_RUNS)) runs failed"; exit 1; fi
	@echo "bench: all $(words $(BENCH_RUNS)) runs passed"

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed
	@name=$*; args='$(BENCH_ARGS_$*)'; $(BENCH_RUN_ONE)
	@test ! -f $(BENCH_DIR)/failed
