source flow/corners.tcl
load_corners place
set start [clock seconds]

# TREE
# The tree builder buffers the trunk from the clock pin at the south-west corner, spreads it
# in an H-tree and balances the clock gates, which hang from its taps, against the banks.
# The banks stay on the register tree: their clock pins arrive within the registers' spread.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -useful_skew $clock_useful_skew -max_slew $clock_max_slew
detailed_placement
source flow/scan_order.tcl

# PORT BUDGETS
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_stage cts
file rename -force $::env(FLOW_DIR)/cts/report.txt $::env(FLOW_DIR)/cts/report_tree.txt

# REPAIR
set_dont_use [get_lib_cells $repair_dont_use]
repair_timing -setup -setup_margin $tree_setup_margin

# SLVT only for the paths that LVT and RVT could not close
repair_failing_paths $slvt_repair_rounds $tree_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
set report [open $::env(FLOW_DIR)/cts/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage cts
