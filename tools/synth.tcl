set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the kit's cells (ps, fF) come before the macro.
foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach file $::env(SYNTH_LEFS) {
  read_lef $file
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN
set rtl_options {}
foreach folder $::env(RTL_INCLUDES) {
  lappend rtl_options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $::env(DESIGN_TOP) {*}$rtl_options {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as placed, also where the enable is tied high.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# SLVT twins are priced up. At the default of 0.04 a quarter of the cells came out SLVT,
# the limit; 0.15 gives about 12%.
set_layout_estimate -figures {leak_price 0.15}
synthesize -effort medium

# REPORTS
report_results > $::env(SYNTH_DIR)/results.txt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.txt
report_estimate > $::env(SYNTH_DIR)/estimate.txt

# Threshold mix of the standard cells, from the suffix of each cell's name
array set flavor_count {LVT 0 RVT 0 SLVT 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> suffix]} {
    incr flavor_count([dict get {SL SLVT L LVT R RVT} $suffix])
  }
}
set total [expr {$flavor_count(LVT) + $flavor_count(RVT) + $flavor_count(SLVT)}]
set mix [open $::env(SYNTH_DIR)/cell_mix.txt w]
puts $mix [format "standard cells %d" $total]
foreach flavor {LVT RVT SLVT} {
  puts $mix [format "%-4s %6d %5.1f%%" $flavor $flavor_count($flavor) [expr {100.0 * $flavor_count($flavor) / max($total, 1)}]]
}
close $mix

write_netlist $::env(SYNTH_NETLIST)
