# SHIFT-MODE ECO
# Removal repair of the reset synchronizers' clears on the routed design, with the router's own
# repair on extracted parasitics. Their removal, which only the shift mode times, moved by up to
# 30 ps from placement to the routed design on the trial, more than the margin that the
# shift-mode hold stage keeps. Both modes are loaded, so the repair weighs func setup at every
# end that it touches, and a change that costs a check of either mode is taken back.
set ::clock_tree_built 1
source flow/corners.tcl
source flow/shift_mode.tcl
load_modes detailed_route
set start [clock seconds]
set folder $::env(FLOW_DIR)/shift_eco
set clears [all_registers -async_pins]

set_dont_use [get_lib_cells $repair_dont_use]
set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $folder/reproject.spef
read_spef $folder/reproject.spef
report_checks -path_delay min -to $clears -scenes {shift_ss shift_tt shift_ff} -group_path_count 20 \
  -format end -digits 1 > $folder/hold_before.txt

# REPAIR
# The routed repair's hold margin, for the clears of this stage
set routed_hold_margin $routed_removal_margin
set others [hold_ends_besides_clears]
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
  judged_change $folder "shift-mode ECO" $routed_setup_margin $routed_hold_margin 1 extract_for_timing \
    {scope_to_clears $others; repair_routed_hold; unscope $others}
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $folder/reproject.spef
read_spef $folder/reproject.spef
report_stage shift_eco
report_checks -path_delay min -to $clears -scenes {shift_ss shift_tt shift_ff} -group_path_count 20 \
  -format end -digits 1 > $folder/hold_after.txt
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage shift_eco
