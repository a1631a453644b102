# ECO SOURCES
# Copies of rtl/, tests/bench/ and the control unit tests with every patch of eco/ applied in
# name order, and a design.json whose RTL files are the patched copies. The frozen sources
# stay as they are. The bench models are copied too, for the unit tests' own script.
ECO_BUILD_DIR ?= build/eco
ECO_SOURCE_DIR := $(ECO_BUILD_DIR)/src
ECO_JSON := $(ECO_BUILD_DIR)/design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS = $(sort $(wildcard rtl/* tests/bench/* tests/unit/control/* tb/models/*))

.PHONY: eco-sources eco-synth eco-bench-rtl eco-unit-control eco-bench-netlist
eco-sources: $(ECO_JSON)

$(ECO_BUILD_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_ORIGINALS) design.json eco/eco.mk eco/bench.mk,,$(ECO_PATCHES))

# A patch that does not apply, or that looks applied already, stops the target. The hunks of
# a test patch carry one line of context, so that they still apply beside other edits of
# the second bench, and the log shows any hunk that needed fuzz.
$(ECO_JSON): $(ECO_BUILD_DIR)/sources.sha
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)/tests/unit $(ECO_SOURCE_DIR)/tb
	cp -r rtl $(ECO_SOURCE_DIR)/rtl
	cp -r tests/bench $(ECO_SOURCE_DIR)/tests/bench
	cp -r tests/unit/control $(ECO_SOURCE_DIR)/tests/unit/control
	cp -r tb/models $(ECO_SOURCE_DIR)/tb/models
	@for patch in $(ECO_PATCHES); do \
	   echo "applying $$patch"; \
	   patch -p1 -N --no-backup-if-mismatch -r - -d $(ECO_SOURCE_DIR) -i $(CURDIR)/$$patch || exit 1; \
	 done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  moved = lambda names: [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in names]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design.get("inc") or []); \
	  print(json.dumps(design, indent=2))' design.json $(ECO_SOURCE_DIR) > $@

# SYNTHESIS
# The flow's synthesis script and settings, reading the ECO's design.json and writing into
# a folder of its own. The equivalence of the ECO is judged against this netlist.
ECO_SYNTH_DIR := $(ECO_BUILD_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha $(ECO_SYNTH_NETLIST): DESIGN_JSON = $(ECO_JSON)
$(ECO_SYNTH_DIR)/inputs.sha $(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/inputs.sha $(ECO_SYNTH_NETLIST): SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_JSON) FORCE
	$(call stamp,$(RTL_FILES) constraints/*.sdc tools/synth.tcl tools/tools.mk,,$(DESIGN_TOP) $(RTL_INCLUDES) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SLOW_LIBS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@start=$$(date +%s); \
	 $(SYNTH_RUN) > $(SYNTH_DIR)/log.txt 2>&1 || { tail -30 $(SYNTH_DIR)/log.txt; exit 1; }; \
	 echo "eco synth took $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/time.txt
	@cat $(SYNTH_DIR)/cell_mix.txt

# BENCHES
# Both benches run through eco/bench.mk, which reads tb/bench.mk and the patched copy of the
# second bench's make include, so that a run added by a patch is run too. Each bench is
# built in a folder of its own under ECO_BUILD_DIR. A bench that fails does not stop the
# other.
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -f eco/bench.mk ECO_SOURCE_DIR=$(ECO_SOURCE_DIR)
ECO_BENCH_COPIES = $(patsubst tests/bench/%,$(ECO_SOURCE_DIR)/tests/bench/%,$(ECO_BENCH_MODULES))

# $(call eco_benches,FOLDER,DESIGN FILES,MODELS,STAMP)
eco_benches = status=0; \
  $(ECO_BENCH_MAKE) bench BENCH_DIR=$(1)/bench BENCH_RTL="$(2)" BENCH_MODELS="$(3)" ECO_BENCH_STAMP=$(4) \
    || status=1; \
  $(ECO_BENCH_MAKE) eco-bench ECO_BENCH_DIR=$(1)/eco_bench ECO_BENCH_RTL="$(2)" BENCH_MODELS="$(3)" \
    ECO_BENCH_MODULES="$(ECO_BENCH_COPIES)" ECO_BENCH_STAMP=$(4) || status=1; \
  exit $$status

eco-bench-rtl: DESIGN_JSON = $(ECO_JSON)
eco-bench-rtl: $(ECO_JSON)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(call eco_benches,$(ECO_BUILD_DIR)/rtl,$(RTL_FILES),$(BENCH_MODELS),$(ECO_JSON))

# CONTROL UNIT TESTS
# The script runs from the root of its own copy, so it reads the patched RTL.
eco-unit-control: $(ECO_JSON)
	UNIT_BUILD=$(abspath $(ECO_BUILD_DIR)/unit) $(ECO_SOURCE_DIR)/tests/unit/control/run.sh

# GATE-LEVEL BENCHES
# The same runs on a netlist, by default the final one, with the kit's cell models and the
# bench's SRAM model. The scan inputs stay at 0 as the benches drive them. A bench is rebuilt
# when the netlist's content changes, also to a file older than the bench.
ECO_NETLIST_DIR := $(ECO_BUILD_DIR)/netlist
ECO_CELL_MODELS := $(ECO_NETLIST_DIR)/models/asap7_cells.v

$(ECO_NETLIST_DIR)/inputs.sha: FORCE
	$(call stamp,$(NETLIST) $(KIT_CELL_MODELS) tb/models/fakeram_256x64.sv,,$(NETLIST))

# The kit models its RVT cells alone, so the models are copied under each suffix, as the
# netlist checks do.
$(ECO_CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for suffix in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(KIT_CELL_MODELS); done > $@

eco-bench-netlist: $(ECO_JSON) $(ECO_NETLIST_DIR)/inputs.sha $(ECO_CELL_MODELS)
	@test -s $(NETLIST) || { echo "missing or empty: $(NETLIST)"; exit 1; }
	@$(call eco_benches,$(ECO_NETLIST_DIR),$(NETLIST),$(ECO_CELL_MODELS) tb/models/fakeram_256x64.sv,$(ECO_NETLIST_DIR)/inputs.sha)
