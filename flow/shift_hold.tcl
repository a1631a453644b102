# SHIFT-MODE HOLD
# In shift mode test_mode bypasses the reset synchronizers, so rst_n and presetn are timed as
# ordinary inputs and their asynchronous clears at the synchronizers' own flops get a removal
# check. The func mode has none there (the release is synchronized), so the tree stage's
# repair leaves them. Hold repair here reads the shift mode's constraints alone and repairs
# those clears.
set ::clock_tree_built 1
set ::flow_sdc $::env(SHIFT_SDC)
source flow/corners.tcl
source flow/shift_mode.tcl
load_corners cts
time_clears_alone
set start [clock seconds]
set folder $::env(FLOW_DIR)/shift_hold

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $folder/hold_before.txt
set_dont_use [get_lib_cells $repair_dont_use]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage shift_hold
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $folder/hold_after.txt
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage shift_hold
