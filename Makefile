SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.NOTPARALLEL:

THREADS := 6
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth

include tools/tools.mk

# DESIGN
# The RTL list and top follow design.json, so the flow picks up each file as it lands.
DESIGN_JSON ?= design.json
json_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1)))
DESIGN_TOP ?= $(call json_field,top)
# Plain assignments, so that a sub-make takes the list from its own DESIGN_JSON and not from
# the list that its parent exported.
RTL_FILES = $(call json_field,files)
RTL_INCLUDES = $(call json_field,inc)

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_NAMES := fakeram_256x64
SLOW_LIBS := $(call corner_libs,SS) $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# SYNTHESIS SETTINGS
# Flip-flops without a scan twin, latches, scan cells (placed by the swap) and clock gates
# (instantiated only) are barred, as are the platform's smallest sizes, which crowd routing.
# DFFASRHQNx1 stays: the reset synchronizers need an asynchronous clear, and no scan flop has one.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_SDC := constraints/reproject_func.sdc
# Top-level parameters, such as LANES=1 for a one-lane build; empty for the design as written.
SYNTH_PARAMETERS ?=

export THREADS FLOW_DIR SYNTH_DIR DESIGN_TOP PLATFORM_DIR
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export SYNTH_DONT_USE SYNTH_SDC SYNTH_PARAMETERS RTL_FILES RTL_INCLUDES
export LIB_FILES := $(SLOW_LIBS)
export FAST_LIB_FILES := $(call corner_libs,FF) $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export TYPICAL_LIB_FILES := $(call corner_libs,TT) $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export TECH_LEF CELL_LEFS MACRO_LEFS
export FLOW_SDC := constraints/reproject_func.sdc
export SHIFT_SDC := constraints/reproject_shift.sdc

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage is redone when the content of its inputs changes, not their dates.
# $(call stamp,FILES,SECTIONS OF flow/settings.tcl,TEXT)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); awk -v keep='$(2)' '/^# [A-Z ]+$$/ { section = substr($$0, 3) } index(" " keep " ", " " section " ")' flow/settings.tcl; echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts shift_hold global_route detailed_route shift_eco final gds early check-floorplan picture clean FORCE
all: place

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/*.sdc tools/synth.tcl tools/tools.mk,,$(DESIGN_TOP) $(RTL_INCLUDES) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SLOW_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(DESIGN_TOP)" || { echo "no top in $(DESIGN_JSON)"; exit 1; }
	@start=$$(date +%s); \
	 $(SYNTH_RUN) > $(SYNTH_DIR)/log.txt 2>&1 || { tail -30 $(SYNTH_DIR)/log.txt; exit 1; }; \
	 echo "synth took $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/time.txt
	@cat $(SYNTH_DIR)/cell_mix.txt

# LAYOUT
# Each stage reads the previous stage's database and writes its own, with a DEF beside it.
LAYOUT_STAGES := floorplan macros pins grid scan global_place place cts shift_hold global_route detailed_route shift_eco final
LAYOUT_SCRIPTS := flow/load.tcl flow/settings.tcl tools/tools.mk $(REPAIR_SETTINGS_HOOK) $(FLOW_SDC) constraints/derates.sdc constraints/crossings.sdc
stage_database = $(FLOW_DIR)/$(1)/$(DESIGN_TOP).odb

$(FLOW_DIR)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS),COMMON FLOORPLAN,$(PNR_RUN))

define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(call stage_database,$(2)) FORCE
	$$(call stamp,$(call stage_database,$(2)) flow/$(1).tcl $$(LAYOUT_SCRIPTS) $(4),$(3),$$(PNR_RUN))
endef
$(eval $(call layout_stage,macros,floorplan,COMMON MACROS))
$(eval $(call layout_stage,pins,macros,COMMON PINS))
$(eval $(call layout_stage,grid,pins,COMMON GRID))
$(eval $(call layout_stage,scan,grid,COMMON SCAN))
$(eval $(call layout_stage,global_place,scan,COMMON GLOBAL PLACEMENT SCAN CHAINS))
$(eval $(call layout_stage,place,global_place,COMMON SPARE CELLS DETAILED PLACEMENT,flow/spares.tcl))
# Stages after placement time SS and FF and share flow/corners.tcl. The repair stages time
# both modes at TT too, and judge each change with the routed repair's hook.
ROUTE_SCRIPTS := flow/corners.tcl
MODE_SCRIPTS := $(ROUTE_SCRIPTS) $(TYPICAL_LIB_FILES) $(SHIFT_SDC) flow/shift_mode.tcl $(ROUTED_REPAIR_HOOK)
$(eval $(call layout_stage,cts,place,COMMON DETAILED PLACEMENT CLOCK TREE,$(ROUTE_SCRIPTS) flow/scan_order.tcl))
$(eval $(call layout_stage,shift_hold,cts,COMMON DETAILED PLACEMENT CLOCK TREE,$(MODE_SCRIPTS)))
$(eval $(call layout_stage,global_route,shift_hold,COMMON DETAILED PLACEMENT CLOCK TREE GLOBAL ROUTE,$(ROUTE_SCRIPTS) $(SPARE_ROUTING_HOOK)))
$(eval $(call layout_stage,detailed_route,global_route,COMMON DETAILED PLACEMENT DETAILED ROUTE,$(MODE_SCRIPTS)))
$(eval $(call layout_stage,shift_eco,detailed_route,COMMON DETAILED PLACEMENT DETAILED ROUTE,$(MODE_SCRIPTS)))
$(eval $(call layout_stage,final,shift_eco,COMMON DETAILED ROUTE FINISH,$(ROUTE_SCRIPTS)))

$(FLOW_DIR)/%/$(DESIGN_TOP).odb: $(FLOW_DIR)/%/inputs.sha
	@echo "== $*"
	@start=$$(date +%s); \
	 $(PNR_RUN) -log $(FLOW_DIR)/$*/log.txt flow/$*.tcl > /dev/null; \
	 echo "$* took $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$*/time.txt

floorplan: $(call stage_database,scan)
place: $(call stage_database,place)
cts: $(call stage_database,cts)
shift_hold: $(call stage_database,shift_hold)
global_route: $(call stage_database,global_route)
detailed_route: $(call stage_database,detailed_route)
shift_eco: $(call stage_database,shift_eco)
final: $(call stage_database,final)

# GDS
# The cells' own layouts replace their LEF views. The banks have no layout and stay empty.
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
export CELL_GDS
export GDS_EMPTY_CELLS := fakeram.*
gds: $(FLOW_DIR)/final/$(DESIGN_TOP).gds

$(FLOW_DIR)/final/$(DESIGN_TOP).gds: $(call stage_database,final) flow/gds.py
	python3 flow/gds.py $(FLOW_DIR)/final/$(DESIGN_TOP).def $@ > $(FLOW_DIR)/final/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/final/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/final/gds.log

# CHECKS
# The early sign-off run reads the placed DEF, into a folder of its own.
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
early: $(call stage_database,place)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/place/$(DESIGN_TOP).def --out $(FLOW_DIR)/early

# The floorplan check reads a DEF, by default the placed one.
export CHECK_DEF ?= $(FLOW_DIR)/place/$(DESIGN_TOP).def
check-floorplan: $(if $(filter command line,$(origin CHECK_DEF)),,$(call stage_database,place))
	openroad -no_init -no_splash -exit -threads $(THREADS) -log $(FLOW_DIR)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# The routed-layout gate, the layout limits that sign-off does not measure, and the hand-off views
include scripts/route.mk
include scripts/checks.mk
include scripts/clone_record.mk

# AREA ACCOUNT
# Cells, registers and area by unit, kind and origin, of the synthesized netlist and of the
# final one, as tables under AREA_DIR named AREA_NAME_synthesis.rst and AREA_NAME_routed.rst.
AREA_DIR ?= $(FLOW_DIR)/area
AREA_NAME ?= $(DESIGN_TOP)
AREA_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
.PHONY: area-account
area-account: $(SYNTH_NETLIST) $(call stage_database,final)
	@mkdir -p $(AREA_DIR)
	python3 scripts/area_account.py --netlist $(SYNTH_NETLIST) --lef $(AREA_LEFS) --label synthesis \
	  > $(AREA_DIR)/$(AREA_NAME)_synthesis.rst
	python3 scripts/area_account.py --netlist $(FLOW_DIR)/final/$(DESIGN_TOP).v --synthesis $(SYNTH_NETLIST) \
	  --lef $(AREA_LEFS) --label routed > $(AREA_DIR)/$(AREA_NAME)_routed.rst
	@sed -n 3p $(AREA_DIR)/$(AREA_NAME)_synthesis.rst; sed -n 3p $(AREA_DIR)/$(AREA_NAME)_routed.rst

# TT-ONLY MISS PROBE
# The routed repair on a routed database whose typical cells alone are slowed, so that func
# setup misses at TT only; the report says whether the judged repair mended or refused it.
TT_PROBE_DIR ?= $(FLOW_DIR)/tt_probe
TT_PROBE_DERATE ?= 1.5
.PHONY: tt-miss-probe
tt-miss-probe: $(call stage_database,detailed_route)
	@mkdir -p $(TT_PROBE_DIR)
	PROBE_STAGE=detailed_route PROBE_DIR=$(TT_PROBE_DIR) PROBE_DERATE=$(TT_PROBE_DERATE) \
	  $(PNR_RUN) -log $(TT_PROBE_DIR)/log.txt scripts/tt_miss_probe.tcl > /dev/null
	@cat $(TT_PROBE_DIR)/report.txt

# PICTURES
# One of the placed design and one of the routed design, from their DEF files, and a map of
# global-route congestion.
picture: doc/layout_placed.png doc/layout_routed.png

define picture_rule
$(FLOW_DIR)/picture/$(1)/inputs.sha: $(call stage_database,$(2)) FORCE
	$$(call stamp,$(FLOW_DIR)/$(2)/$(DESIGN_TOP).def flow/picture.tcl,,)

$(FLOW_DIR)/picture/$(1)/layout_$(1).png: $(FLOW_DIR)/picture/$(1)/inputs.sha
	PICTURE_DEF=$(FLOW_DIR)/$(2)/$(DESIGN_TOP).def PICTURE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(FLOW_DIR)/picture/$(1)/log.txt flow/picture.tcl > /dev/null

doc/layout_$(1).png: $(FLOW_DIR)/picture/$(1)/layout_$(1).png
	cp $$< $$@
endef
$(eval $(call picture_rule,placed,place))
$(eval $(call picture_rule,routed,final))

# Use of the gcell edges by the first global route, before its repair, with the edges that
# the router reports over capacity marked in magenta
picture: doc/congestion_global_route.png
$(FLOW_DIR)/picture/congestion.png: $(call stage_database,global_route) scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --guide $(FLOW_DIR)/global_route/route.guide \
	  --def $(FLOW_DIR)/global_route/$(DESIGN_TOP).def --lef $(MACRO_LEFS) \
	  --report $(FLOW_DIR)/global_route/congestion.rpt \
	  --adjustment $$(sed -n 's/^set routing_adjustment //p' flow/settings.tcl) --out $@ \
	  | tee $(FLOW_DIR)/picture/congestion.txt

doc/congestion_global_route.png: $(FLOW_DIR)/picture/congestion.png
	cp $< $@

# The placed design with the spare cells marked in red
picture: doc/layout_spares.png
doc/layout_spares.png: $(call stage_database,place) scripts/spare_map.py
	python3 scripts/spare_map.py --def $(FLOW_DIR)/place/$(DESIGN_TOP).def --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

# SIMULATION AND BENCH
include tb/bench.mk
include tests/bench/eco_bench.mk
include tests/bench/repair_bench.mk
include tests/unit/arith/arith.mk
include tests/unit/memsys/memsys.mk
include tools/netlist.mk
include tools/mutant_proof.mk

.PHONY: model-check unit-control unit signoff-function ci
model-check:
	python3 model/reproject_model.py --selftest
	python3 model/gen_tables.py --check
	python3 model/gen_vectors.py --check

unit-control:
	tests/unit/control/run.sh

unit: unit-arith unit-memsys unit-control

# The sign-off command's own checks of the sources, each group into a folder of its own.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# SIGN-OFF
# A whole run of the sign-off command, followed by the project's own checks of what the
# command does not measure. Every part runs, and the target fails if one of them failed.
SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_JOBS ?= 3
# Extra options of the sign-off command, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds
	@status=0; \
	 signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || status=1; \
	 $(MAKE) --no-print-directory layout-checks || status=1; \
	 $(MAKE) --no-print-directory netlist-checks || status=1; \
	 exit $$status

# CONTINUOUS INTEGRATION
# Sources first, then the flow at full size through detailed routing and fill, the early
# sign-off run and the floorplan check on the placed design, the routed-layout gate, and
# equivalence of the final netlist with the RTL.
ci: model-check unit signoff-function final early check-floorplan check-route equiv

clean:
	rm -rf $(FLOW_DIR)/synth $(foreach stage,$(LAYOUT_STAGES) picture early,$(FLOW_DIR)/$(stage)) $(FLOW_DIR)/check_floorplan.log
