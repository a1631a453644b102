set_thread_count $::env(THREADS)

# The settings of tools/synth.tcl, with every module kept and optimised over its borders, so
# that each cell is counted in the module that holds it. The netlist is not used by the flow.
foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach file $::env(SYNTH_LEFS) {
  read_lef $file
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set rtl_options {}
foreach folder $::env(RTL_INCLUDES) {
  lappend rtl_options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $::env(DESIGN_TOP) {*}$rtl_options {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

set_layout_estimate -figures {leak_price 0.15}
synthesize -effort medium

report_results > $::env(UNITS_DIR)/results.txt
report_cell_usage > $::env(UNITS_DIR)/modules.txt
