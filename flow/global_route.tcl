set ::clock_tree_built 1
source flow/corners.tcl
load_corners shift_hold
set start [clock seconds]
set folder $::env(FLOW_DIR)/global_route

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations $routing_iterations \
  -congestion_report_file $folder/congestion.rpt -verbose
write_guides $folder/route.guide
estimate_parasitics -global_routing
report_stage global_route
file rename -force $folder/report.txt $folder/report_routed.txt

# REPAIR
# Timing on routed estimates, with the scan enable freed for hold as after the tree.
set_dont_use [get_lib_cells $repair_dont_use]
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $tree_setup_margin
repair_failing_paths $slvt_repair_rounds $tree_setup_margin

unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage global_route
