# ECO FINISH
# The spliced DEF becomes the ECO's database. It is checked, extracted and timed as the final
# stage is, and the ends that the ECO touched are reported again.
source flow/corners.tcl
set ::clock_tree_built 1
set folder $::env(ECO_DIR)
foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $folder/spliced.def
define_corners ss ff
foreach file $::env(LIB_FILES) {
  read_liberty -corner ss $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $file
}
read_timing
set_layers

# The DEF keeps no dont_touch, so the spares get it back by name.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# CHECKS
# The router's own rule check on the spliced wiring, with the held wires and the branches as one
check_placement
detailed_route -check_only -output_drc $folder/drc.rpt
check_wiring
check_antennas -report_file $folder/antenna.rpt

# REPORT
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $folder/reproject.spef
read_spef $folder/reproject.spef
source flow/eco_slack.tcl
touched_slacks $folder/touched.txt $folder/touched_paths.txt after
report_stage [file tail $folder]

write_def $folder/reproject.def
write_db $folder/reproject.odb
write_verilog -remove_cells $netlist_removed_cells $folder/reproject.v
