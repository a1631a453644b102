# Run from the repository root: make -f tests/unit/memsys/memsys.mk unit-memsys

MEMSYS_MK := $(lastword $(MAKEFILE_LIST))
MEMSYS_BUILD ?= build/memsys
MEMSYS_THREADS ?= 2
MEMSYS_VECTORS := $(MEMSYS_BUILD)/vectors
MEMSYS_SCENES := window workload half fill91 stale rowgroup conflict
MEMSYS_WALKS := walk_eac walk_erp

MEMSYS_COMMON := rtl/reproject_pkg.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv
MEMSYS_UNITS := rtl/sram_256x64.sv rtl/tile_tags.sv rtl/bank_arbiter.sv rtl/tile_fetch.sv rtl/tile_buffer.sv
MEMSYS_RTL := $(MEMSYS_COMMON) tb/models/fakeram_256x64.sv $(MEMSYS_UNITS)
MEMSYS_VERILATE := $(SIM_BUILD) --binary --timing -j $(MEMSYS_THREADS) --timescale 1ns/1ps

.PHONY: unit-memsys unit-memsys-broken

# VECTORS
$(MEMSYS_VECTORS)/done: tests/unit/memsys/gen_vectors.py model/perf_model.py model/reproject_model.py
	@mkdir -p $(MEMSYS_VECTORS)
	python3 tests/unit/memsys/gen_vectors.py --out $(MEMSYS_VECTORS) > $(MEMSYS_BUILD)/vectors.log
	@touch $@

# BUILDS
$(MEMSYS_BUILD)/memsys/Vtb_memsys: $(MEMSYS_RTL) tests/unit/memsys/tb_memsys.sv
	@mkdir -p $(MEMSYS_BUILD)
	$(MEMSYS_VERILATE) --top-module tb_memsys -Mdir $(MEMSYS_BUILD)/memsys $^ > $(MEMSYS_BUILD)/memsys.build.log 2>&1 \
	  || { tail -20 $(MEMSYS_BUILD)/memsys.build.log; echo "FAIL memsys: build"; exit 1; }

$(MEMSYS_BUILD)/walker%/Vtb_walker: $(MEMSYS_COMMON) rtl/tile_walker.sv tests/unit/memsys/tb_walker.sv
	@mkdir -p $(MEMSYS_BUILD)
	$(MEMSYS_VERILATE) -GLANES=$* --top-module tb_walker -Mdir $(MEMSYS_BUILD)/walker$* $^ > $(MEMSYS_BUILD)/walker$*.build.log 2>&1 \
	  || { tail -20 $(MEMSYS_BUILD)/walker$*.build.log; echo "FAIL walker: build"; exit 1; }

# RUNS
# A run passes only on its PASS line and a zero exit status; anything else, a time-out
# included, fails.
define memsys_run
status=0; timeout 900 $(1) +vectors=$(2) +scene=$(3) > $(MEMSYS_BUILD)/$(4).log 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL|mismatch|memsys|walker)' $(MEMSYS_BUILD)/$(4).log | head -8; \
if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(MEMSYS_BUILD)/$(4).log; then echo "FAIL $(4): status $$status, log in $(MEMSYS_BUILD)/$(4).log"; false; fi
endef

unit-memsys: $(MEMSYS_VECTORS)/done $(MEMSYS_BUILD)/memsys/Vtb_memsys $(MEMSYS_BUILD)/walker2/Vtb_walker $(MEMSYS_BUILD)/walker1/Vtb_walker
	@passed=0; failed=0; \
	for scene in $(MEMSYS_SCENES); do \
	  if { $(call memsys_run,$(MEMSYS_BUILD)/memsys/Vtb_memsys,$(MEMSYS_VECTORS),$$scene,$$scene); }; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for scene in $(MEMSYS_WALKS); do \
	  if { $(call memsys_run,$(MEMSYS_BUILD)/walker2/Vtb_walker,$(MEMSYS_VECTORS),$$scene,$$scene); }; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if { $(call memsys_run,$(MEMSYS_BUILD)/walker1/Vtb_walker,$(MEMSYS_VECTORS),walk_single,walk_single); }; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "unit-memsys: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BROKEN INPUTS
# Each check is run once on a vector file or an RTL copy with one fault in it, and must
# fail there. The target passes when every one of them fails.
MEMSYS_BROKEN := $(MEMSYS_BUILD)/broken

# One copy of the vectors a fault: the scene's folder and the mapping table.
define memsys_copy
rm -rf $(MEMSYS_BROKEN)/$(1); mkdir -p $(MEMSYS_BROKEN)/$(1); \
cp $(MEMSYS_VECTORS)/mapping.txt $(MEMSYS_BROKEN)/$(1)/; cp -r $(MEMSYS_VECTORS)/$(2) $(MEMSYS_BROKEN)/$(1)/
endef

$(MEMSYS_BROKEN)/done: $(MEMSYS_VECTORS)/done
	$(call memsys_copy,expect,window)
	sed -i '100s/^./f/' $(MEMSYS_BROKEN)/expect/window/expect.txt
	$(call memsys_copy,mapping,window)
	sed -i '40s/^[0-9]* /3 /' $(MEMSYS_BROKEN)/mapping/mapping.txt
	$(call memsys_copy,burst,fill91)
	sed -i '30s/ [0-9]$$/ 4/' $(MEMSYS_BROKEN)/burst/fill91/bursts.txt
	$(call memsys_copy,count,conflict)
	sed -i '1s/.*/39/' $(MEMSYS_BROKEN)/count/conflict/counts.txt
	$(call memsys_copy,walk,walk_eac)
	sed -i '1s/^8/c/' $(MEMSYS_BROKEN)/walk/walk_eac/walk.txt
	@for file in expect/window/expect.txt mapping/mapping.txt burst/fill91/bursts.txt count/conflict/counts.txt walk/walk_eac/walk.txt; do \
	  cmp -s $(MEMSYS_BROKEN)/$$file $(MEMSYS_VECTORS)/$${file#*/} && { echo "no fault made in $$file"; exit 1; }; true; \
	done
	@touch $@

# Row made valid when its last beat is pushed instead of when its words are written.
$(MEMSYS_BROKEN)/early_row/tile_fetch.sv: rtl/tile_fetch.sv
	mkdir -p $(@D)
	sed 's/^  assign commit_pop = written;/  assign commit_pop = commit_count_q != 4'"'"'d0;/' $< > $@
	! cmp -s $< $@

# Stale flags ignored.
$(MEMSYS_BROKEN)/no_stale/tile_fetch.sv: rtl/tile_fetch.sv
	mkdir -p $(@D)
	sed 's/^  assign head_stale = stale_q\[track_read_q\];/  assign head_stale = 1'"'"'b0;/' $< > $@
	! cmp -s $< $@

$(MEMSYS_BROKEN)/%/Vtb_memsys: $(MEMSYS_COMMON) tb/models/fakeram_256x64.sv $(filter-out rtl/tile_fetch.sv,$(MEMSYS_UNITS)) \
                               $(MEMSYS_BROKEN)/%/tile_fetch.sv tests/unit/memsys/tb_memsys.sv
	$(MEMSYS_VERILATE) --top-module tb_memsys -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

define memsys_broken
if { $(call memsys_run,$(1),$(2),$(3),$(4)); } > /dev/null; then echo "broken input passed: $(4)"; failed=$$((failed + 1)); else echo "broken input failed as it must: $(4)"; fi
endef

unit-memsys-broken: $(MEMSYS_BROKEN)/done $(MEMSYS_BUILD)/memsys/Vtb_memsys $(MEMSYS_BUILD)/walker2/Vtb_walker \
                    $(MEMSYS_BROKEN)/early_row/Vtb_memsys $(MEMSYS_BROKEN)/no_stale/Vtb_memsys
	@failed=0; \
	$(call memsys_broken,$(MEMSYS_BUILD)/memsys/Vtb_memsys,$(MEMSYS_BROKEN)/expect,window,broken/expect); \
	$(call memsys_broken,$(MEMSYS_BUILD)/memsys/Vtb_memsys,$(MEMSYS_BROKEN)/mapping,window,broken/mapping); \
	$(call memsys_broken,$(MEMSYS_BUILD)/memsys/Vtb_memsys,$(MEMSYS_BROKEN)/burst,fill91,broken/burst); \
	$(call memsys_broken,$(MEMSYS_BUILD)/memsys/Vtb_memsys,$(MEMSYS_BROKEN)/count,conflict,broken/count); \
	$(call memsys_broken,$(MEMSYS_BUILD)/walker2/Vtb_walker,$(MEMSYS_BROKEN)/walk,walk_eac,broken/walk); \
	$(call memsys_broken,$(MEMSYS_BROKEN)/early_row/Vtb_memsys,$(MEMSYS_VECTORS),rowgroup,broken/early_row); \
	$(call memsys_broken,$(MEMSYS_BROKEN)/no_stale/Vtb_memsys,$(MEMSYS_VECTORS),stale,broken/no_stale); \
	echo "unit-memsys-broken: $$failed broken inputs passed"; \
	test $$failed -eq 0
