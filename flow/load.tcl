source flow/settings.tcl

proc read_libraries {} {
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
}

# Timing set-up shared by every stage, once the design is linked
# A stage that times another mode names its SDC in ::flow_sdc before it loads the design.
proc read_constraints {} {
  read_sdc [expr {[info exists ::flow_sdc] ? $::flow_sdc : $::env(FLOW_SDC)}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  if {[info exists ::env(REPAIR_SETTINGS_HOOK)]} {
    source $::env(REPAIR_SETTINGS_HOOK)
  }
}

proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {previous} {
  read_db $::env(FLOW_DIR)/$previous/$::env(DESIGN_TOP).odb
  read_libraries
  read_constraints
  set_layers
}

proc save_stage {stage} {
  set base $::env(FLOW_DIR)/$stage/$::env(DESIGN_TOP)
  write_def $base.def
  write_db $base.odb
}
