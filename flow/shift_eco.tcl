# SHIFT-MODE ECO
# Removal repair of the reset synchronizers' clears on the routed design in shift mode, with
# the router's own repair on extracted parasitics. Their removal, which only the shift mode
# times, moved by up to 30 ps from placement to the routed design on the trial, more than the
# margin that the shift-mode hold stage keeps. Setup in shift mode has microseconds in hand.
set ::clock_tree_built 1
set ::flow_sdc $::env(SHIFT_SDC)
source flow/corners.tcl
source flow/shift_mode.tcl
load_corners detailed_route
time_clears_alone
# The routed repair's hold margin, for the clears of this stage
set routed_hold_margin $routed_removal_margin
set start [clock seconds]
set folder $::env(FLOW_DIR)/shift_eco

set_dont_use [get_lib_cells $repair_dont_use]
set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $folder/hold_before.txt
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
report_stage shift_eco
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $folder/hold_after.txt
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage shift_eco
