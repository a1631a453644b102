# NETLIST CHECKS
# Equivalence with the RTL, a scan shift through every chain and a reset from an unknown
# state. They read the final netlist and its stitching record unless NETLIST and SCAN_CHAINS
# name others.
NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
SCAN_CHAINS ?= $(FLOW_DIR)/final/scan_chains.txt
NETLIST_CHECK_DIR ?= build/netlist_checks
NETLIST_THREADS ?= 3

.PHONY: netlist-checks equiv scan-flush four-state netlist-faults equiv-fault scan-flush-fault four-state-fault

netlist-checks: equiv scan-flush four-state

# A check runs in a fresh folder and keeps its time there. Its commands are joined by &&,
# since the shell's -e does not act inside the test of a condition.
# $(call timed_check,NAME,FOLDER,COMMANDS)
timed_check = rm -rf $(2) && mkdir -p $(2) && start=$$(date +%s) && status=0 && \
  { ( $(3) ) || status=$$?; } && \
  echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(2)/time.txt && exit $$status

need_file = test -s $(1) || { echo "missing or empty: $(1)"; exit 1; }

# EQUIVALENCE
# The reference is the RTL as read, less scan_out, which the RTL ties low and the netlist
# drives from the chains. The netlist's copy loses that port too. The checker refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the real folder with
# its inputs in in/. Only exit code 0 passes: 1 is a difference, 2 no answer.
# scan_en is held low. test_mode stays free: it is a plain input of the RTL as well, and the
# proof then covers the multiplexers that bypass the reset synchronizers.
EQUIV_BUDGET_S ?= 900
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; print(", ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQUIV_RESETS = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in [design["reset"]] + design.get("more_resets", [])))' $(DESIGN_JSON))
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach library,$(SLOW_LIBS),'$(library)'))
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
  --remove-port scan_out
EQUIV_RUN = eqcheck --config job.yaml

# The checker finds its way through a netlist of this size only with hints: the inner stages
# of a synthesis run. The run repeats the flow's synthesis with the stages written, which
# leaves the netlist as it was, and warns if the RTL has changed since the flow's run.
EQUIV_STAGES_RUN = sed 's|^synthesize .*|& -stages $$::env(EQUIV_STAGES)|' tools/synth.tcl

# $(call equiv_stages,FOLDER)
equiv_stages = mkdir -p $(1)/synth && $(EQUIV_STAGES_RUN) > $(1)/synth/synth.tcl && \
  grep -q -- '-stages' $(1)/synth/synth.tcl && \
  { THREADS=$(NETLIST_THREADS) SYNTH_DIR=$(1)/synth SYNTH_NETLIST=$(1)/synth/$(DESIGN_TOP).v \
      EQUIV_STAGES=$(1)/in/stages gatesyn $(1)/synth/synth.tcl > $(1)/synth/log.txt 2>&1 \
      || { tail -20 $(1)/synth/log.txt; exit 1; }; } && \
  { cmp -s $(1)/synth/$(DESIGN_TOP).v $(SYNTH_NETLIST) \
      || echo "equiv: the synthesis for the hints differs from $(SYNTH_NETLIST)"; }

# $(call equiv_commands,NETLIST,FOLDER)
equiv_commands = $(call need_file,$(1)) && mkdir -p $(2)/in && $(call equiv_stages,$(2)) && \
  { $(EQUIV_REFERENCE) --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(RTL_FILES) \
      > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }; } && \
  python3 tests/netlist/drop_port.py $(1) $(2)/in/netlist.v --port scan_out && \
  sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
    -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' -e 's|@RESETS@|$(EQUIV_RESETS)|' -e 's|@THREADS@|$(NETLIST_THREADS)|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv_job.yaml > $(2)/job.yaml && \
  cd $$(realpath $(2)) && code=0 && { $(EQUIV_RUN) > run.log 2>&1 || code=$$?; } && \
  { grep -h 'Verdict:' run.log | sed 's/^.*Verdict:/equiv:/' || tail -5 run.log; } && \
  exit $$code

equiv:
	@$(call timed_check,equiv,$(NETLIST_CHECK_DIR)/equiv,$(call equiv_commands,$(NETLIST),$(NETLIST_CHECK_DIR)/equiv))

# SIMULATION
# Four-state runs of the netlist without timing, on the kit's cell models and the SRAM
# model of the bench.
SIM_RUN = poppy sim --threads $(NETLIST_THREADS) -nospecify
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS = $(NETLIST_CHECK_DIR)/models/asap7_cells.v
NETLIST_SIM_MODELS = $(CELL_MODELS) tb/models/fakeram_256x64.sv

# The kit models its RVT cells alone. LVT and SLVT cells have the same function under
# another suffix, so the models are copied under each suffix.
$(CELL_MODELS): $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for suffix in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(KIT_CELL_MODELS); done > $@

# A run passes when the simulator exits with 0 and the log's last verdict is the pass line.
# $(call sim_commands,TOP,FOLDER,PASS LINE,FILES)
sim_commands = code=0 && { $(SIM_RUN) --top $(1) -I$(2) $(4) > $(2)/log.txt 2>&1 || code=$$?; } && \
  { grep -E '^(chain |ERROR|unknown|control|data|resets)|$(3)' $(2)/log.txt | head -40 || true; } && \
  test $$code -eq 0 && grep -qx '$(3)' $(2)/log.txt

# $(call scan_flush_commands,NETLIST,RECORD,FOLDER)
scan_flush_commands = $(call need_file,$(1)) && $(call need_file,$(2)) && \
  python3 scripts/scan_flush.py --netlist $(1) --chains $(2) --out $(3)/scan_chains.svh && \
  $(call sim_commands,scan_flush_tb,$(3),SCAN FLUSH PASS,tests/netlist/scan_flush_tb.sv $(1) $(NETLIST_SIM_MODELS))

scan-flush: $(CELL_MODELS)
	@$(call timed_check,scan-flush,$(NETLIST_CHECK_DIR)/scan_flush,$(call scan_flush_commands,$(NETLIST),$(SCAN_CHAINS),$(NETLIST_CHECK_DIR)/scan_flush))

# $(call four_state_commands,NETLIST,FOLDER)
four_state_commands = $(call need_file,$(1)) && \
  $(call sim_commands,four_state_tb,$(2),FOUR STATE PASS,tests/netlist/four_state_tb.sv $(1) $(NETLIST_SIM_MODELS))

four-state: $(CELL_MODELS)
	@$(call timed_check,four-state,$(NETLIST_CHECK_DIR)/four_state,$(call four_state_commands,$(NETLIST),$(NETLIST_CHECK_DIR)/four_state))

# FAULTY COPIES
# Each check must fail on a copy of the netlist with one fault of its kind: a gate of another
# function, two neighbours in chain 3 swapped, chain 15 cut, a flop of chain 3 taken off its
# chain and out of the record, a spare flop clocked by clk, and the flop behind irq without
# its reset.
FAULT_DIR = $(NETLIST_CHECK_DIR)/faults
BREAK_NETLIST = python3 tests/netlist/break_netlist.py $(NETLIST)

# $(call expect_failure,NAME,COMMANDS)
expect_failure = if ( $(2) ); then echo "$(1) passed on a faulty netlist"; exit 1; \
  else echo "$(1) failed on the faulty netlist, as it must"; fi

netlist-faults: equiv-fault scan-flush-fault four-state-fault

equiv-fault:
	@mkdir -p $(FAULT_DIR)
	@$(BREAK_NETLIST) $(FAULT_DIR)/gate.v gate
	@$(call expect_failure,equiv,$(call timed_check,equiv,$(FAULT_DIR)/equiv,$(call equiv_commands,$(FAULT_DIR)/gate.v,$(FAULT_DIR)/equiv)))

scan-flush-fault: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	@$(BREAK_NETLIST) $(FAULT_DIR)/swap.v swap --chains $(SCAN_CHAINS) --chain 3 --position 100
	@$(BREAK_NETLIST) $(FAULT_DIR)/cut.v cut --chains $(SCAN_CHAINS) --chain 15 --position 500
	@$(call expect_failure,scan-flush,$(call timed_check,scan-flush,$(FAULT_DIR)/scan_flush_swap,$(call scan_flush_commands,$(FAULT_DIR)/swap.v,$(SCAN_CHAINS),$(FAULT_DIR)/scan_flush_swap)))
	@$(call expect_failure,scan-flush,$(call timed_check,scan-flush,$(FAULT_DIR)/scan_flush_cut,$(call scan_flush_commands,$(FAULT_DIR)/cut.v,$(SCAN_CHAINS),$(FAULT_DIR)/scan_flush_cut)))
	@$(BREAK_NETLIST) $(FAULT_DIR)/unchain.v unchain --chains $(SCAN_CHAINS) --chain 3 --position 100 \
	  --record-out $(FAULT_DIR)/unchain_chains.txt
	@$(BREAK_NETLIST) $(FAULT_DIR)/spare_clock.v spare-clock --chains $(SCAN_CHAINS)
	@$(call expect_failure,scan-flush,$(call timed_check,scan-flush,$(FAULT_DIR)/scan_flush_unchain,$(call scan_flush_commands,$(FAULT_DIR)/unchain.v,$(FAULT_DIR)/unchain_chains.txt,$(FAULT_DIR)/scan_flush_unchain)))
	@$(call expect_failure,scan-flush,$(call timed_check,scan-flush,$(FAULT_DIR)/scan_flush_spare_clock,$(call scan_flush_commands,$(FAULT_DIR)/spare_clock.v,$(SCAN_CHAINS),$(FAULT_DIR)/scan_flush_spare_clock)))

four-state-fault: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	@$(BREAK_NETLIST) $(FAULT_DIR)/unreset.v unreset --port irq
	@$(call expect_failure,four-state,$(call timed_check,four-state,$(FAULT_DIR)/four_state,$(call four_state_commands,$(FAULT_DIR)/unreset.v,$(FAULT_DIR)/four_state)))
