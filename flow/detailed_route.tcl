set ::clock_tree_built 1
source flow/corners.tcl
load_modes global_route
set start [clock seconds]
set folder $::env(FLOW_DIR)/detailed_route

detailed_route -output_drc $folder/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Timing repair on extracted parasitics, with rerouting of what it changes, judged in every
# scene of both modes
set_dont_use [get_lib_cells $repair_dont_use]
set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
  extract_for_timing
  judged_change $folder "routed repair" $routed_setup_margin $routed_hold_margin 0 extract_for_timing repair_routed
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $folder/reproject.spef
read_spef $folder/reproject.spef
report_stage detailed_route
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage detailed_route
