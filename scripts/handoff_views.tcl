source flow/settings.tcl
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $::env(LAYOUT_DB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}

# PARASITICS
# The SDC places the port budgets at the mean arrival of the routed tree, so the wires are
# extracted before it is read.
set spef $folder/views.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $folder/$top.sdc

# NETLIST AND ABSTRACT
write_verilog -remove_cells $netlist_removed_cells $folder/$top.v
write_abstract_lef -bloat_occupied_layers $folder/$top.lef
