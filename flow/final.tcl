set ::clock_tree_built 1
source flow/corners.tcl
load_corners shift_eco
set folder $::env(FLOW_DIR)/final

# FILLERS
filler_placement $filler_cells
global_connect
check_placement

# CHECKS
check_wiring
check_antennas -report_file $folder/antenna.rpt

# REPORT
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $folder/reproject.spef
read_spef $folder/reproject.spef
report_stage final

save_stage final
write_verilog -remove_cells $netlist_removed_cells $folder/reproject.v
file copy -force $::env(FLOW_DIR)/cts/scan_chains.txt $folder/scan_chains.txt
