# CLONE RECORD
# Slack of every clone group with its clones and with the group folded into its first copy,
# after placement, after the tree and on the routed design. The layout without clones is the flow again, with the
# same scripts and settings, from the scan database of the run with clones with every group
# folded (CLONE_MODE=merge).
CLONE_WITH ?= $(FLOW_DIR)
CLONE_DIR ?= build/clone_flow
CLONE_RECORD_DIR ?= build/clone_rec
CLONE_SEED_STAGES := synth floorplan macros pins grid scan
CLONE_REPORT_STAGES := place cts final
# Registers listed beside the clones, by the number of buffers and inverters on their output
CLONE_BUFFERED_COUNT ?= 15
export CLONE_BUFFERED_COUNT

.PHONY: clone-flow clone-record

# FOLDED DATABASE
$(CLONE_DIR)/merge.sha: FORCE
	$(call stamp,$(CLONE_WITH)/scan/$(DESIGN_TOP).odb scripts/clone_record.tcl,,$(CLONE_WITH))

# A stamp names the files that it hashes, with their folder, so only the synthesis stamp holds
# in another folder. The stages from floorplan to scan are redone here, which takes seconds,
# and must give the scan database of the run with clones byte for byte. After folding, make
# must find every stage through scan up to date, or it would overwrite the folded database.
$(CLONE_DIR)/scan/merge.log: $(CLONE_DIR)/merge.sha
	@test -f $(CLONE_WITH)/scan/$(DESIGN_TOP).odb || { echo "no scan database in $(CLONE_WITH)"; exit 1; }
	rm -rf $(foreach stage,$(CLONE_SEED_STAGES),$(CLONE_DIR)/$(stage))
	cp -a $(CLONE_WITH)/synth $(CLONE_DIR)/
	$(MAKE) --no-print-directory FLOW_DIR=$(CLONE_DIR) floorplan | tee $(CLONE_DIR)/seed.log
	@if grep -q '^synth took' $(CLONE_DIR)/seed.log; then \
	   echo "clone record: synthesis was redone in $(CLONE_DIR), so $(CLONE_WITH) does not follow the sources"; exit 1; fi
	@cmp $(CLONE_WITH)/scan/$(DESIGN_TOP).odb $(CLONE_DIR)/scan/$(DESIGN_TOP).odb \
	 || { echo "clone record: the scan database redone in $(CLONE_DIR) differs from that of $(CLONE_WITH)"; exit 1; }
	CLONE_MODE=merge FLOW_DIR=$(CLONE_DIR) $(PNR_RUN) -log $@.new scripts/clone_record.tcl > /dev/null
	@$(MAKE) --no-print-directory FLOW_DIR=$(CLONE_DIR) floorplan > $(CLONE_DIR)/merged.log
	@if grep -E 'inputs changed|^== |took' $(CLONE_DIR)/merged.log; then \
	   echo "clone record: make would redo a stage over the folded database in $(CLONE_DIR)"; exit 1; fi
	@mv $@.new $@
	@grep '^clone record' $@

# LAYOUT WITHOUT CLONES
clone-flow: $(CLONE_DIR)/scan/merge.log
	$(MAKE) --no-print-directory FLOW_DIR=$(CLONE_DIR) final

# REPORTS
# $(call clone_report,FLOW FOLDER,cloned or merged,STAGE,EXTRA ENVIRONMENT)
clone_report = FLOW_DIR=$(1) CLONE_LAYOUT=$(2) CLONE_STAGE=$(3) CLONE_REPORT=$(CLONE_RECORD_DIR)/$(2)_$(3).txt $(4) \
	$(PNR_RUN) -log $(CLONE_RECORD_DIR)/$(2)_$(3).log scripts/clone_record.tcl > /dev/null \
	|| { tail -5 $(CLONE_RECORD_DIR)/$(2)_$(3).log; exit 1; }

# One table a stage from the two reports of that stage. A group that one report lacks fails.
clone_table = awk -F '\t' -v stage=$(1) ' \
  FNR == 1 { layout++ } \
  $$1 == "wns_ps" || $$1 == "tns_ps" { total[$$1, layout] = $$2 } \
  $$1 == "group" { if (layout == 1) order[++count] = $$2; seen[$$2, layout] = 1; bits[$$2] = $$3; \
    registers[$$2, layout] = $$4; from[$$2, layout] = $$5; to[$$2, layout] = $$6; buffers[$$2, layout] = $$7 } \
  END { \
    if (layout != 2 || count == 0) { print "clone record: " stage " reports are incomplete"; exit 1 } \
    printf "%s, with clones / without, slack in ps\n", stage; \
    printf "%-14s %4s %11s %15s %15s %11s\n", "group", "bits", "registers", "from group", "into group", "buffers"; \
    for (i = 1; i <= count; i++) { name = order[i]; \
      if (!seen[name, 2]) { print "clone record: group " name " is missing without clones"; exit 1 } \
      printf "%-14s %4d %5d / %3d %6.1f / %6.1f %6.1f / %6.1f %5d / %3d\n", name, bits[name], \
        registers[name, 1], registers[name, 2], from[name, 1], from[name, 2], to[name, 1], to[name, 2], \
        buffers[name, 1], buffers[name, 2] } \
    printf "%-14s %4s %11s %6.1f / %6.1f\n", "WNS", "", "", total["wns_ps", 1], total["wns_ps", 2]; \
    printf "%-14s %4s %11s %6.1f / %6.1f\n\n", "TNS", "", "", total["tns_ps", 1], total["tns_ps", 2] }' \
  $(CLONE_RECORD_DIR)/cloned_$(1).txt $(CLONE_RECORD_DIR)/merged_$(1).txt

# A flow folder named on the command line is taken as it is, without rebuilding its stages.
clone-record: $(if $(filter command line,$(origin CLONE_WITH) $(origin FLOW_DIR)),,$(call stage_database,final)) clone-flow
	@start=$$(date +%s); \
	 rm -rf $(CLONE_RECORD_DIR); \
	 mkdir -p $(CLONE_RECORD_DIR); \
	 $(foreach stage,$(CLONE_REPORT_STAGES), \
	   $(call clone_report,$(CLONE_WITH),cloned,$(stage),$(if $(filter final,$(stage)),CLONE_BUFFERED=$(CLONE_RECORD_DIR)/buffered.txt)); \
	   $(call clone_report,$(CLONE_DIR),merged,$(stage)); \
	   $(call clone_table,$(stage)) >> $(CLONE_RECORD_DIR)/clone_record.txt;) \
	 { echo "registers with the most buffers and inverters on their output, final stage with clones:"; \
	   echo "register, clone group, buffers and inverters, loads, spread of the loads in x and y (um), slack from it (ps)"; \
	   grep -v '^#' $(CLONE_RECORD_DIR)/buffered.txt; } >> $(CLONE_RECORD_DIR)/clone_record.txt; \
	 cat $(CLONE_RECORD_DIR)/clone_record.txt; \
	 echo "clone record took $$(( $$(date +%s) - start )) s, in $(CLONE_RECORD_DIR)"
