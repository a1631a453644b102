source flow/load.tcl
load_stage macros

# REGIONS
foreach region $pin_regions {
  lassign $region edge start end patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}

# CLOCK CORNER
# The clock and its reset enter at the south-west corner, where the clock spine ends.
set position $corner_pin_start
foreach name $corner_pins {
  place_pin -pin_name $name -layer $vertical_pin_layer -location [list $position 0] -force_to_die_boundary
  set position [expr {$position + $corner_pin_step}]
}

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
save_stage pins
