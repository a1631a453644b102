# JUDGED CHANGE
# The change runs in a trial. The refresh script brings the parasitics up to date after it,
# as the caller has before it, and every scene of both modes is timed again. A change that
# loses by slack_losses (flow/corners.tcl) is taken back with its wiring. The repair commands
# already weigh every scene of the session, and this catches what they trade away between rounds
# or outside a scope.
proc judged_change {folder label setup_margin hold_margin strict refresh change} {
  set before [scene_slacks $setup_margin $hold_margin]
  set masters_before [cell_masters]

  begin_trial
  uplevel #0 $change
  uplevel #0 $refresh
  set after [scene_slacks $setup_margin $hold_margin]
  set losses [slack_losses $before $after $strict]
  set verdict [expr {[llength $losses] ? "taken back" : "kept"}]
  write_cell_changes $folder/changes.txt "$label, $verdict" $masters_before [cell_masters]
  write_judgement $folder/judgement.txt $label $before $after $losses
  if {[llength $losses]} {
    end_trial -undo
    puts "$label taken back: [lindex $losses 0]"
  } else {
    end_trial -keep
    puts "$label kept"
  }
}

# ROUTED REPAIR
# The router's own command repairs on extracted parasitics, reroutes what it changed and takes
# back a round that loses. It ends on parasitics of its own, so timing is extracted again.
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
}

proc routed_repair_run {setup_margin args} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $::routed_hold_margin {*}$args \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules] \
    -route_args [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
}

proc repair_routed {} {
  routed_repair_run $::routed_setup_margin
}

# The shift-mode ECO repairs hold alone. Under the ECO's hold scope, setup moves are blind to
# the hold checks outside it: on the release 1.0 layout they took a scan input from 10.0 to
# 8.1 ps of hold at FF, and the ECO was taken back. The routed repair therefore aims its setup
# passes at a slack far under any end (a margin under 0 ends a setup repair at once and gives
# no slack away) and leaves late nets on their layers. The trial around the ECO still holds
# every func end to the routed setup margin. The cells that setup repair names (rebuffer,
# split, remap, clone) are counted before and after, and any new one stops the stage.
proc setup_repair_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(rebuffer|split|remap)[0-9_]|clone} $name]} {
      lappend names $name
    }
  }
  return [lsort $names]
}

proc check_setup_cells {before} {
  set added {}
  foreach name [setup_repair_cells] {
    if {[lsearch -sorted $before $name] < 0} {
      lappend added $name
    }
  }
  if {[llength $added]} {
    error "setup repair changed the design in a hold-only repair: [llength $added] new cells, such as [lindex $added 0]"
  }
}

proc repair_routed_hold {} {
  set before [setup_repair_cells]
  routed_repair_run -1000 -skip_layers
  check_setup_cells $before
}
