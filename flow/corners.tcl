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

# BOTH MODES
# The repair stages time the func and shift modes together at SS, TT and FF, so that a change
# made for one check is seen by every check of both modes. The func scenes keep the corner
# names of the reports (ss, tt, ff), and the shift scenes are shift_ss, shift_tt and shift_ff.
# The bank library is in every corner's list and is read once.
proc load_modes {previous} {
  read_db $::env(FLOW_DIR)/$previous/$::env(DESIGN_TOP).odb
  set corner_files [dict create ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
  set read {}
  foreach file [concat {*}[dict values $corner_files]] {
    if {![dict exists $read $file]} {
      read_liberty $file
      dict set read $file 1
    }
  }

  # Each SDC places its port budgets at the register nearest the mean clock arrival over the
  # scenes defined so far, and takes longer with each scene. The TT scenes are defined after
  # both SDCs, so the budgets stay referred to SS and FF as in the other stages.
  foreach {mode prefix sdc} [list func {} $::env(FLOW_SDC) shift shift_ $::env(SHIFT_SDC)] {
    set_mode $mode
    foreach corner {ss ff} {
      define_scene $prefix$corner -mode $mode -liberty [dict get $corner_files $corner]
    }
    set ::flow_sdc $sdc
    read_timing
  }
  unset ::flow_sdc
  foreach {mode prefix} {shift shift_ func {}} {
    set_mode $mode
    define_scene ${prefix}tt -mode $mode -liberty [dict get $corner_files tt]
  }
  set_layers
}

# Scene names, func before shift and each mode by corner
proc scene_names {} {
  set names [lmap scene [get_scenes *] {get_name $scene}]
  set order {}
  foreach prefix {{} shift_} {
    foreach corner {ss tt ff} {
      if {"$prefix$corner" in $names} {
        lappend order $prefix$corner
      }
    }
  }
  concat $order [lmap name $names {if {$name in $order} continue; set name}]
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
  foreach scene [scene_names] {
    if {$scene in {ss ff}} continue
    puts $report [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $report [format "hold_ws_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
  }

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
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && ![dict exists $on_paths [$inst getName]]} {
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

# JUDGEMENT
# For setup and hold in every scene, the worst slack, the total negative slack and the slack of
# each end under the margin. An end that several path groups reach keeps its worst slack.
proc scene_slacks {setup_margin hold_margin} {
  set slacks {}
  foreach scene [scene_names] {
    foreach {side delay margin} [list setup max $setup_margin hold min $hold_margin] {
      set ends {}
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
          dict set ends $end $slack
        }
      }
      dict set slacks $scene $side [list [worst_slack -$delay -scene $scene] \
        [total_negative_slack -$delay -scene $scene] $margin $ends]
    }
  }
  return $slacks
}

# A change loses when a scene's worst slack falls below the margin or below where it stood,
# whichever is lower, or when its total negative slack grows. A strict judgement also holds
# every end to that rule. Differences under half the 0.1 ps of the reports are not counted.
proc slack_losses {before after strict} {
  set tolerance 0.05
  set losses {}
  dict for {scene sides} $after {
    dict for {side figures} $sides {
      lassign $figures worst total margin ends
      if {![dict exists $before $scene $side]} {
        lappend losses "$scene $side: not timed before the change"
        continue
      }
      lassign [dict get $before $scene $side] worst_before total_before - ends_before
      if {$worst < min($worst_before, $margin) - $tolerance} {
        lappend losses [format "%s %s: worst slack %.1f ps, %.1f ps before, margin %g ps" \
          $scene $side $worst $worst_before $margin]
      }
      if {$total < $total_before - $tolerance} {
        lappend losses [format "%s %s: total negative slack %.1f ps, %.1f ps before" \
          $scene $side $total $total_before]
      }
      if {!$strict} continue
      dict for {end slack} $ends {
        set floor [expr {[dict exists $ends_before $end] ? [dict get $ends_before $end] : $margin}]
        if {$slack < $floor - $tolerance} {
          lappend losses [format "%s %s: %s %.1f ps, %s before" $scene $side $end $slack \
            [expr {[dict exists $ends_before $end] ? [format "%.1f ps" $floor] : "at or over the margin"}]]
        }
      }
    }
  }
  return $losses
}

proc write_judgement {file label before after losses} {
  set out [open $file w]
  puts $out $label
  puts $out [format "%-10s %-6s %12s %12s %12s %12s %10s" scene check worst_before worst_after tns_before tns_after margin]
  dict for {scene sides} $after {
    dict for {side figures} $sides {
      lassign $figures worst total margin
      lassign [dict get $before $scene $side] worst_before total_before
      puts $out [format "%-10s %-6s %12.1f %12.1f %12.1f %12.1f %10g" $scene $side $worst_before $worst $total_before $total $margin]
    }
  }
  if {[llength $losses]} {
    puts $out "taken back, [llength $losses] losses:"
    foreach loss [lrange $losses 0 49] {
      puts $out "  $loss"
    }
  } else {
    puts $out "kept"
  }
  close $out
}

# CELL CHANGES
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc write_cell_changes {file title before after} {
  set out [open $file w]
  puts $out "# $title"
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      puts $out "added\t$name\t$master"
    } elseif {[dict get $before $name] ne $master} {
      puts $out "resized\t$name\t[dict get $before $name] -> $master"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      puts $out "removed\t$name\t$master"
    }
  }
  close $out
}
