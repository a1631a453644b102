set parasitics $::env(LAYOUT_PARASITICS)
if {$parasitics ni {extract estimate}} {
  error "LAYOUT_PARASITICS is '$parasitics', not extract or estimate"
}

# DESIGN
read_db $::env(LAYOUT_DB)
foreach file $::env(LAYOUT_LIBS) {
  read_liberty $file
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Clock gates are nodes of the tree, not its leaves, even where the timer reports them.
set clock_name $::env(LAYOUT_CLOCK)
set clock [get_clocks $clock_name]
set sinks {}
set register_count 0
set macro_count 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} continue
    lappend sinks [list $pin $edge]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      incr macro_count
    } else {
      incr register_count
    }
  }
}
set gate_count [llength [get_cells -quiet -filter "is_clock_gate == 1" *]]
if {![llength $sinks]} {
  error "no register or macro clock pin is reached by $clock_name"
}

# PARASITICS
if {$parasitics eq "extract"} {
  set unrouted 0
  foreach pin [lmap sink $sinks {lindex $sink 0}] {
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "$unrouted clock sink pins sit on nets without routed wires, so there is nothing to extract"
  }
  set rules $::env(LAYOUT_RULES)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics_note "extracted with [file tail $rules]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from the placement, database not routed"
}

# LATENCY
# Each sink is measured at the edge that triggers it. Skew is the spread of the late arrivals,
# with the SDC's OCV derates taken off, so that it holds for the tree itself. Early arrivals
# and the derated spread are reported beside it but not judged.
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
proc sink_latencies {sinks side} {
  set latencies {}
  foreach sink $sinks {
    lassign $sink pin edge
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $edge arrival of $::clock_name at [get_full_name $pin]"
    }
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - $::fall_edge}]
    }
    lappend latencies [list [get_full_name $pin] $arrival]
  }
  lsort -real -index 1 $latencies
}

set derated_latest [lindex [sink_latencies $sinks max] end 1]
set derated_earliest [lindex [sink_latencies $sinks min] 0 1]

unset_timing_derate
set latencies [sink_latencies $sinks max]
lassign [lindex $latencies 0] earliest_pin earliest
lassign [lindex $latencies end] latest_pin latest
set skew [expr {$latest - $earliest}]
lassign [lindex [sink_latencies $sinks min] 0] early_pin early

# REPORT
proc verdict {figure limit} {
  expr {$figure <= $limit ? "PASS" : "FAIL"}
}
set max_skew $::env(LAYOUT_MAX_SKEW)
set max_insertion $::env(LAYOUT_MAX_INSERTION)
set skew_result [verdict $skew $max_skew]
set insertion_result [verdict $latest $max_insertion]

set report_file $::env(LAYOUT_REPORT)
set report [open $report_file w]
puts $report "$clock_name clock tree at $::env(LAYOUT_CORNER)"
puts $report "database    $::env(LAYOUT_DB)"
puts $report "parasitics  $parasitics_note"
puts $report "derates     none, the SDC's OCV derates are taken off"
puts $report "sinks       $register_count register and $macro_count macro clock pins, not the $gate_count clock gates"
puts $report ""
puts $report [format "%-18s %10s %10s  %s" item "figure ps" "limit ps" result]
puts $report [format "%-18s %10.1f %10.1f  %s" skew $skew $max_skew $skew_result]
puts $report [format "%-18s %10.1f %10.1f  %s" "insertion delay" $latest $max_insertion $insertion_result]
puts $report ""
puts $report [format "latest    %7.1f  %s" $latest $latest_pin]
puts $report [format "earliest  %7.1f  %s" $earliest $earliest_pin]
puts $report ""
puts $report "not judged:"
puts $report [format "earliest early arrival %.1f (%s), early to late spread %.1f" \
  $early $early_pin [expr {$latest - $early}]]
puts $report [format "with the SDC's derates, latest late %.1f, earliest early %.1f, spread %.1f" \
  $derated_latest $derated_earliest [expr {$derated_latest - $derated_earliest}]]
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
if {"FAIL" in [list $skew_result $insertion_result]} {
  exit 1
}
