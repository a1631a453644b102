# SHIFT-MODE REPAIR SCOPE
# The shift-mode stages repair the removal of the reset synchronizers' asynchronous clears,
# which only the shift mode times. There test_mode bypasses the synchronizers, and in func the
# release is synchronized. The clears keep a wider margin than the other hold checks, which
# the tree and routed repairs cover, so hold repair in these stages is scoped to the clears by
# false paths to every other hold end in both modes. The scope is set
# inside the judged change and removed before the judgement, which times every check of both
# modes. These false paths are no timing exceptions of the design.

# Ends are kept by name, so that the list outlives cells that repair replaces.
proc hold_ends_besides_clears {} {
  set clears [dict create]
  foreach pin [all_registers -async_pins] {
    dict set clears [get_full_name $pin] 1
  }
  if {![dict size $clears]} {
    error "no asynchronous clear pins found"
  }
  set others {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clears $name]} {
      lappend others $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::scan_clock_gate_pattern [$master getName]]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend others [get_full_name $pin]
      }
    }
  }
  puts "Shift-mode repair scope: [dict size $clears] clear pins; [llength $others] other hold ends and the outputs left out"
  return $others
}

proc scope_to_clears {others} {
  set pins [get_pins $others]
  foreach mode {shift func} {
    set_mode $mode
    set_false_path -hold -to $pins
    set_false_path -hold -to [all_outputs]
  }
}

proc unscope {others} {
  set pins [get_pins $others]
  foreach mode {shift func} {
    set_mode $mode
    unset_path_exceptions -hold -to $pins
    unset_path_exceptions -hold -to [all_outputs]
  }
}
