# SHIFT-MODE REPAIR SCOPE
# The shift-mode repair sessions time the reset synchronizers' asynchronous clears alone. Every
# other hold check of the shift mode is one of the func mode's as well, because the func stages
# free scan_en for hold repair, and there the repair sees setup too. Repaired in shift mode, hold
# buffers landed on func paths into the banks and took 18 ps of func setup on the routed trial.
# These false paths scope the repair of these two stages alone: they are no timing exceptions of
# the design, and the routed-layout gate and sign-off time every hold check of the shift mode.
proc time_clears_alone {} {
  set clears [dict create]
  foreach pin [all_registers -async_pins] {
    dict set clears [get_full_name $pin] 1
  }
  if {![dict size $clears]} {
    error "no asynchronous clear pins found"
  }
  set others {}
  foreach pin [all_registers -data_pins] {
    if {![dict exists $clears [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::scan_clock_gate_pattern [$master getName]]} {
      lappend others {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  puts "Shift-mode repair times [dict size $clears] clear pins; [llength $others] other hold ends left out"
}
