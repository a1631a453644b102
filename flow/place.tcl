source flow/load.tcl
load_stage global_place
source flow/spares.tcl
set start [clock seconds]

# DESIGN RULES
# Repair leaves the nets of ports under case analysis alone, so the scan enable is freed
# while the design rules are repaired, to give its thousands of loads a buffer tree.
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# SETUP
# Setup repair reaches for SLVT first and took a third of the cells to it. Repair here keeps
# to LVT and RVT, so that the share stays under the specification's 25% with room for the
# clock tree and later repair.
set_dont_use [get_lib_cells $repair_dont_use]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

check_placement

# REPORT
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flavor_count [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict incr flavor_count [dict get {SL SLVT L LVT R RVT} $suffix]
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavor_count]]
set report [open $::env(FLOW_DIR)/place/report.txt w]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "standard_cells %d" $cells]
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavor_count SLVT] / $cells}]]
puts $report [format "repair_seconds %d" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(FLOW_DIR)/place/worst_path.txt

save_stage place
