source flow/load.tcl

# Stages after placement time setup at SS and hold at SS and FF. The bank has a typical view
# only, which serves both corners and is derated in the SDC.
proc load_corners {previous} {
  read_db $::env(FLOW_DIR)/$previous/$::env(DESIGN_TOP).odb
  define_corners ss ff
  foreach file $::env(LIB_FILES) {
    read_liberty -corner ss $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $file
  }
  read_timing
  set_layers
}

# The SDC is read again once the tree stands, so that the port budgets follow its mean arrival.
proc read_timing {} {
  read_constraints
  # Clock wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um.
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_stage {stage} {
  set folder $::env(FLOW_DIR)/$stage
  set report [open $folder/report.txt w]
  foreach corner {ss ff} {
    with_output_to_variable latency {report_clock_latency -clock clk -scenes $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -clock clk -scenes $corner -digits 1}
    set file [open $folder/clock_$corner.txt w]
    puts $file "$latency\n$skew"
    close $file
    if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> earliest latest]} {
      error "no clk latency in the $corner report"
    }
    if {![regexp {([-0-9.]+) clock uncertainty.*?\n\s*([-0-9.]+) CRPR.*?\n\s*([-0-9.]+) setup skew} $skew -> uncertainty crpr total]} {
      error "no clk skew in the $corner report"
    }
    puts $report [format "clk_insertion_%s_ps %.1f" $corner $latest]
    puts $report [format "clk_earliest_%s_ps %.1f" $corner $earliest]
    puts $report [format "clk_skew_%s_ps %.1f" $corner [expr {$total - $uncertainty}]]
  }
  puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -scene ss]]
  puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "hold_ws_ss_ps %.1f" [worst_slack -min -scene ss]]
  puts $report [format "hold_ws_ff_ps %.1f" [worst_slack -min -scene ff]]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set flavor_count [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      dict incr flavor_count [dict get {SL SLVT L LVT R RVT} $suffix]
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavor_count]]
  puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "cell_area_um2 %.0f" $cell_area]
  puts $report [format "standard_cells %d" $cells]
  puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavor_count SLVT] / $cells}]]
  close $report

  report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 > $folder/worst_setup.txt
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $folder/worst_hold.txt
}

# SLVT REPAIR
# Repair with SLVT allowed may change only the cells on the worst path to each failing end:
# every other cell is held by dont_touch for the pass. Left free, the pass sized every cell
# together and took SLVT to 24% and 40% of the cells. Each round looks at the paths anew.
proc repair_failing_paths {rounds margin} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds && [worst_slack -max] < 0} {incr round} {
    set on_paths [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set on_paths [get_full_name $inst] 1
        }
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![dict exists $on_paths [$inst getName]]} {
        lappend held [$inst getName]
      }
    }
    puts "SLVT repair round [expr {$round + 1}]: [dict size $on_paths] cells on failing paths"
    set_dont_touch [get_cells $held]
    unset_dont_use [get_lib_cells $::repair_dont_use]
    repair_timing -setup -setup_margin $margin
    set_dont_use [get_lib_cells $::repair_dont_use]
    unset_dont_touch [get_cells $held]
  }
}
