set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $::env(LAYOUT_DB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}

# PARASITICS
set spef $folder/${top}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
write_spef $spef
read_spef $spef

# TIMING MODEL
# The SDC copy has no set_driving_cell, because a driving cell on the clock port would be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib
