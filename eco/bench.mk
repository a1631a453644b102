SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk
include tb/bench.mk
include $(ECO_SOURCE_DIR)/tests/bench/eco_bench.mk

# The stamp of the design that a bench simulates, so that a netlist older than the bench's
# binary still rebuilds it.
ECO_BENCH_STAMP ?=
$(BENCH_BIN) $(ECO_BENCH_BIN): $(ECO_BENCH_STAMP)
