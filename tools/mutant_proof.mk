# MUTANT PROOF
# The mutant of the back delay's stage-2 reset, proved equal to the RTL on the unit of
# tests/mutants/back_delay_unit.sv: the RTL's reference against a netlist of the mutated
# copy. With test_mode held low the checker must prove them equal (exit 0). With it free it
# must find the difference of a one-edge core reset (exit 1), which shows that the job
# compares the mutated bit.
MUTANT_PROOF_DIR ?= build/mutant_proof
MUTANT_UNIT_FILES := rtl/reproject_pkg.sv rtl/clock_gate.sv rtl/reset_synchronizer.sv
MUTANT_UNIT := tests/mutants/back_delay_unit.sv

# $(call mutant_job,FOLDER,CONSTANTS)
mutant_job = rm -rf $(1) && mkdir -p $(1)/in && cp $(MUTANT_PROOF_DIR)/reference.v $(MUTANT_PROOF_DIR)/reference.v.boxes $(1)/in/ && \
  cp $(MUTANT_PROOF_DIR)/netlist.v $(1)/in/netlist.v && \
  printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: back_delay_unit" "verilog_design2_top: back_delay_unit" "liberty_files: [$(EQUIV_LIBERTY)]" \
    "mode: reset" "coarse_cells: true" "clock: [clk]" "constants: {$(2)}" "reset: {rst_n: 0}" "reset_cycles: 8" \
    "report_json: out/report.json" "log_file: out/log.txt" "trace_vcd: out/difference.vcd" "threads: 1" "budget_wall_s: 600" > $(1)/job.yaml && \
  cd $$(realpath $(1)) && code=0 && { $(EQUIV_RUN) > run.log 2>&1 || code=$$?; } && \
  echo "$$(basename $(1)): exit $$code, $$(grep -h 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c1-120)" && echo $$code > exit.txt

.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)/rtl
	@test "$$(grep -c '^        if (rst) begin$$' rtl/stage_delay.sv)" = 2 || { echo "mutant proof: rtl/stage_delay.sv no longer has the two resets it expects"; exit 1; }
	@awk '/^        if \(rst\) begin$$/ && ++seen == 2 { sub(/if \(rst\)/, "if (rst \\&\\& stage != 2)") } { print }' \
	  rtl/stage_delay.sv > $(MUTANT_PROOF_DIR)/rtl/stage_delay.sv
	@diff rtl/stage_delay.sv $(MUTANT_PROOF_DIR)/rtl/stage_delay.sv || true
	@gatesyn ref --top back_delay_unit $(addprefix --lib ,$(SLOW_LIBS)) -o $(MUTANT_PROOF_DIR)/reference.v \
	  $(MUTANT_UNIT_FILES) rtl/stage_delay.sv $(MUTANT_UNIT) > $(MUTANT_PROOF_DIR)/reference.log 2>&1
	@gatesyn --top back_delay_unit $(addprefix --lib ,$(SLOW_LIBS)) --threads 1 --same-polarity --dont-use 'SDF*' \
	  -o $(MUTANT_PROOF_DIR)/netlist.v $(MUTANT_UNIT_FILES) $(MUTANT_PROOF_DIR)/rtl/stage_delay.sv $(MUTANT_UNIT) \
	  > $(MUTANT_PROOF_DIR)/synth.log 2>&1
	@$(call mutant_job,$(MUTANT_PROOF_DIR)/test_mode_low,scan_en: 0$(comma) test_mode: 0)
	@$(call mutant_job,$(MUTANT_PROOF_DIR)/test_mode_free,scan_en: 0)
	@test "$$(cat $(MUTANT_PROOF_DIR)/test_mode_low/exit.txt)" = 0 && test "$$(cat $(MUTANT_PROOF_DIR)/test_mode_free/exit.txt)" = 1 \
	  && echo "MUTANT PROOF PASS" || { echo "MUTANT PROOF FAIL"; exit 1; }

# PROBE SLOT MUTANT
# Bit 1 of the walker's probe slot counter stuck at 0 at the register's output. The
# equivalence checker finds no relation between the registers for it (exit 2), so it is
# proved by induction in the model checker, in two checks of tests/mutants. The walker
# check compares the RTL with the mutated copy while a promote and a frame start are taken
# only with the walk done, and the frame check proves that the frame control and tag
# pipeline of the RTL take them only then. Both must pass (exit 0). The walker check with
# the other bit stuck must find a difference at the ports (exit 2): PROBE_SLOT_BIT=0
# swaps the two bits, which fails the target.
PROBE_SLOT_PROOF_DIR ?= $(MUTANT_PROOF_DIR)/probe_slot
PROBE_SLOT_BIT ?= 1
PROBE_SLOT_OTHER_BIT = $(if $(filter 1,$(PROBE_SLOT_BIT)),0,1)
PROBE_SLOT_DEPTH ?= 8
PROBE_SLOT_DIFFERENCE_DEPTH ?= 20
PROBE_SLOT_COMMON := rtl/reproject_pkg.sv rtl/clock_gate.sv tests/mutants/cell_models.sv
PROBE_SLOT_FRAME_FILES := $(PROBE_SLOT_COMMON) rtl/synchronizer.sv rtl/stage_delay.sv rtl/sram_256x64.sv \
  rtl/config_crossing.sv rtl/tile_walker.sv rtl/tile_tags.sv rtl/bank_arbiter.sv rtl/tile_buffer.sv \
  rtl/output_packer.sv tests/mutants/probe_slot_frame_check.sv

# What the mutated counter reads for each stuck bit
probe_slot_read_1 := {1'b0, probe_slot_r[0]}
probe_slot_read_0 := {probe_slot_r[1], 1'b0}

# $(call probe_slot_mutant,BIT,FOLDER)
probe_slot_mutant = mkdir -p $(2) && sed -e 's/^module tile_walker$$/module tile_walker_mutant/' \
  -e "s/^  logic \[1:0\] probe_slot_q;$$/&\n  logic [1:0] probe_slot_r;\n  assign probe_slot_q = $(probe_slot_read_$(1));/" \
  -e 's/^    probe_slot_q <= probe_slot_d;$$/    probe_slot_r <= probe_slot_d;/' rtl/tile_walker.sv > $(2)/tile_walker_mutant.sv && \
  test "$$(diff rtl/tile_walker.sv $(2)/tile_walker_mutant.sv | grep -c '^>')" = 4

# $(call probe_slot_job,NAME,MODE,DEPTH,TOP,FILES,DEFINES)
probe_slot_job = printf '%s\n' "[options]" "mode $(2)" "depth $(3)" "multiclock on" "" "[engines]" "smtbmc yices" "" \
    "[script]" "read_slang $(6) $(notdir $(5)) --top $(4)" "prep -top $(4)" "" "[files]" $(abspath $(5)) \
    > $(PROBE_SLOT_PROOF_DIR)/$(1).sby && \
  cd $(PROBE_SLOT_PROOF_DIR) && start=$$(date +%s) && code=0 && { sby -f $(1).sby > $(1).log 2>&1 || code=$$?; } && \
  echo "$(1): exit $$code, $$(grep -o 'DONE (.*' $(1).log | tail -1), $$(( $$(date +%s) - start )) s" && echo $$code > $(1).exit

.PHONY: mutant-proof-probe-slot
mutant-proof-probe-slot:
	@rm -rf $(PROBE_SLOT_PROOF_DIR) && mkdir -p $(PROBE_SLOT_PROOF_DIR)
	@test "$$(grep -c '^    probe_slot_q <= probe_slot_d;$$' rtl/tile_walker.sv)" = 1 || \
	  { echo "mutant proof: rtl/tile_walker.sv no longer loads probe_slot_q where it expects"; exit 1; }
	@$(call probe_slot_mutant,$(PROBE_SLOT_BIT),$(PROBE_SLOT_PROOF_DIR)/bit$(PROBE_SLOT_BIT))
	@$(call probe_slot_mutant,$(PROBE_SLOT_OTHER_BIT),$(PROBE_SLOT_PROOF_DIR)/bit$(PROBE_SLOT_OTHER_BIT))
	@diff rtl/tile_walker.sv $(PROBE_SLOT_PROOF_DIR)/bit$(PROBE_SLOT_BIT)/tile_walker_mutant.sv || true
	@$(call probe_slot_job,walker_bit$(PROBE_SLOT_BIT),prove,$(PROBE_SLOT_DEPTH),probe_slot_walker_check,\
	  $(PROBE_SLOT_COMMON) rtl/tile_walker.sv $(PROBE_SLOT_PROOF_DIR)/bit$(PROBE_SLOT_BIT)/tile_walker_mutant.sv \
	  tests/mutants/probe_slot_walker_check.sv)
	@$(call probe_slot_job,walker_bit$(PROBE_SLOT_OTHER_BIT),bmc,$(PROBE_SLOT_DIFFERENCE_DEPTH),probe_slot_walker_check,\
	  $(PROBE_SLOT_COMMON) rtl/tile_walker.sv $(PROBE_SLOT_PROOF_DIR)/bit$(PROBE_SLOT_OTHER_BIT)/tile_walker_mutant.sv \
	  tests/mutants/probe_slot_walker_check.sv,-DPORTS_ONLY)
	@$(call probe_slot_job,frame,prove,$(PROBE_SLOT_DEPTH),probe_slot_frame_check,$(PROBE_SLOT_FRAME_FILES))
	@test "$$(cat $(PROBE_SLOT_PROOF_DIR)/walker_bit$(PROBE_SLOT_BIT).exit)" = 0 \
	  && test "$$(cat $(PROBE_SLOT_PROOF_DIR)/walker_bit$(PROBE_SLOT_OTHER_BIT).exit)" = 2 \
	  && grep -q 'Assert failed in probe_slot_walker_check' $(PROBE_SLOT_PROOF_DIR)/walker_bit$(PROBE_SLOT_OTHER_BIT).log \
	  && test "$$(cat $(PROBE_SLOT_PROOF_DIR)/frame.exit)" = 0 \
	  && echo "PROBE SLOT PROOF PASS" || { echo "PROBE SLOT PROOF FAIL"; exit 1; }
