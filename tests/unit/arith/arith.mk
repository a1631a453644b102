ARITH_MK := $(lastword $(MAKEFILE_LIST))
ARITH_BUILD ?= build/arith
ARITH_CLOCK_GATE ?= rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv
ARITH_UNITS := ray_generator face_projector footprint bilinear_filter tile_tags
ARITH_PLUSARGS ?=

ARITH_RTL := rtl/reproject_pkg.sv rtl/angle_tables_pkg.sv $(ARITH_CLOCK_GATE) \
             rtl/carry_save_adder.sv rtl/blend_carry_save.sv

ARITH_VECTORS := tests/cases/model_vectors.hex tests/cases/model_vectors_ext.hex tests/cases/filter_vectors.hex

.PHONY: unit-arith $(ARITH_UNITS:%=unit-arith-%)

unit-arith:
	@passed=0; failed=0; \
	for unit in $(ARITH_UNITS); do \
	  if $(MAKE) --no-print-directory -f $(ARITH_MK) unit-arith-$$unit; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit-arith: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(ARITH_BUILD)/%/Vtb: rtl/%.sv tests/unit/arith/tb_%.sv $(ARITH_RTL)
	mkdir -p $(ARITH_BUILD)/$*
	$(SIM_BUILD) --binary --timing -j 2 --top-module tb_$* -Mdir $(ARITH_BUILD)/$* -o Vtb \
	  $(ARITH_RTL) rtl/$*.sv tests/unit/arith/tb_$*.sv > $(ARITH_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(ARITH_BUILD)/$*.build.log; echo "FAIL $*: build"; exit 1; }

$(ARITH_UNITS:%=unit-arith-%): unit-arith-%: $(ARITH_BUILD)/%/Vtb $(ARITH_VECTORS)
	@if $(ARITH_BUILD)/$*/Vtb $(ARITH_PLUSARGS) > $(ARITH_BUILD)/$*.log 2>&1; then status=0; else status=$$?; fi; \
	{ grep -E '(^PASS|FAIL|^mismatch)' $(ARITH_BUILD)/$*.log || true; } | head -12; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $*:' $(ARITH_BUILD)/$*.log; then \
	  echo "FAIL $*: exit status $$status, log in $(ARITH_BUILD)/$*.log"; exit 1; \
	fi
