# SHIFT-MODE HOLD
# In shift mode test_mode bypasses the reset synchronizers, so rst_n and presetn are timed as
# ordinary inputs and their asynchronous clears at the synchronizers' own flops get a removal
# check. The func mode has none there (the release is synchronized), so the tree stage's
# repair leaves them. Hold repair here is scoped to those clears and judged with both modes.
set ::clock_tree_built 1
source flow/corners.tcl
source flow/shift_mode.tcl
load_modes cts
set start [clock seconds]
set folder $::env(FLOW_DIR)/shift_hold
set clears [all_registers -async_pins]

estimate_parasitics -placement
report_checks -path_delay min -to $clears -scenes {shift_ss shift_tt shift_ff} -group_path_count 20 \
  -format end -digits 1 > $folder/hold_before.txt

# REPAIR
set_dont_use [get_lib_cells $repair_dont_use]
set others [hold_ends_besides_clears]
set repair {
  scope_to_clears $others
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  unscope $others
}
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
  judged_change $folder "shift-mode hold repair" $tree_setup_margin $hold_margin 1 {estimate_parasitics -placement} $repair
} else {
  eval $repair
}
check_placement

estimate_parasitics -placement
report_stage shift_hold
report_checks -path_delay min -to $clears -scenes {shift_ss shift_tt shift_ff} -group_path_count 20 \
  -format end -digits 1 > $folder/hold_after.txt
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage shift_hold
