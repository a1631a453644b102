# TT-ONLY MISS PROBE
# Loads a routed database in both modes at SS, TT and FF, as the routed repair does, and slows
# the data paths through the typical libraries' cells alone, so that func setup misses at TT
# while SS and FF keep their slack. The routed repair then runs in its judged trial, and the report says whether the TT
# miss was repaired or the change was taken back, with every scene's slack before and after.
set ::clock_tree_built 1
source flow/corners.tcl
load_modes $::env(PROBE_STAGE)
set folder $::env(PROBE_DIR)
file mkdir $folder

set_dont_use [get_lib_cells $repair_dont_use]
set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
source $::env(ROUTED_REPAIR_HOOK)
extract_for_timing

proc scene_worst {} {
  set figures {}
  foreach scene [scene_names] {
    lappend figures [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $figures
}

# The typical libraries are the only ones whose names hold _TT_.
set typical_cells [get_lib_cells *_TT_*/*]
if {[llength $typical_cells] == 0} {
  error "no typical library cells loaded"
}
set report [open $folder/report.txt w]
puts $report "before the derate: [join [scene_worst] {; }]"
set_timing_derate -late -data -cell_delay $::env(PROBE_DERATE) $typical_cells
set before [scene_worst]
puts $report "TT cells derated by $::env(PROBE_DERATE): [join $before {; }]"
set tt_before [worst_slack -max -scene tt]
if {$tt_before >= 0 || [worst_slack -max -scene ss] < 0 || [worst_slack -max -scene ff] < 0} {
  close $report
  error "the derate gives no TT-only miss: TT [format %.1f $tt_before] ps"
}

judged_change $folder "routed repair, TT derated" $routed_setup_margin $routed_hold_margin 0 extract_for_timing \
  repair_routed
set after [scene_worst]
puts $report "after the judged routed repair: [join $after {; }]"
set tt_after [worst_slack -max -scene tt]
puts $report [format "TT setup %.1f ps before, %.1f ps after" $tt_before $tt_after]
close $report
