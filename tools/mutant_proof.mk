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
