source flow/load.tcl
load_stage scan

set placement_options [list -timing_driven -density $placement_density]
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

save_stage global_place
