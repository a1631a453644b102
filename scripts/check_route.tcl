source flow/settings.tcl

set step $::env(ROUTE_STEP)
set results [open $::env(ROUTE_RESULTS) w]

# A result line gives the check, its scope, the fault count and a figure, and an item line
# names one fault. A count of -1 tells the wrapper that the check could not run.
proc result {check scope faults figure} {
  puts $::results [join [list result $check $scope $faults $figure] \t]
  flush $::results
}

proc item {check scope text} {
  puts $::results [join [list item $check $scope $text] \t]
}

proc guarded {check scope body} {
  if {[catch {uplevel 1 $body} error]} {
    result $check $scope -1 "could not run: [lindex [split $error \n] 0]"
    return 0
  }
  return 1
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A net with a single pin drives nothing.
proc lonely {net} {
  expr {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2}
}

proc box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc grow {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]
}

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "layout"} {
  # MACROS
  guarded macros layout {
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [box [$block getCoreArea]]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      } else {
        lappend cells $inst
      }
    }
    if {![llength $macros]} {
      error "no macros in the database"
    }

    set counts [dict create status 0 core 0 grid 0 track 0 overlap 0 cells 0 halo 0 placement 0]
    set track_lines {}
    set boxes {}
    foreach inst $macros {
      set name [$inst getName]
      set bounds [box [$inst getBBox]]
      lassign $bounds x0 y0 x1 y1
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM LOCKED}} {
        item macros layout "$name is $status, not FIRM or LOCKED"
        dict incr counts status
      }
      lassign $core cx0 cy0 cx1 cy1
      if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        item macros layout "$name at ([microns $x0] [microns $y0]) - ([microns $x1] [microns $y1]) is not inside the core"
        dict incr counts core
      }
      set off_grid [lmap value [concat [$inst getLocation] $bounds] {expr {$value % $grid}}]
      if {[tcl::mathop::+ {*}$off_grid]} {
        item macros layout "$name at ([microns $x0] [microns $y0]) is off the manufacturing grid of [microns $grid] um"
        dict incr counts grid
      }

      # The banks are placed so that their signal pins lie on the tracks of the pin layer,
      # which is the placement grid that matters to the router. Their height is no multiple
      # of the row height, so the site grid does not apply.
      set off_track {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layers [lsort -unique [lmap shape [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          $layer getName
        }]]
        if {[llength $layers] != 1} {
          lappend off_track "[$mterm getName] (shapes on [llength $layers] layers)"
          continue
        }
        set layer [$tech findLayer [lindex $layers 0]]
        if {![dict exists $track_lines [$layer getName]]} {
          set tracks [$block findTrackGrid $layer]
          if {$tracks eq "NULL"} {
            error "no tracks on [$layer getName]"
          }
          set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
          set lines {}
          foreach coordinate [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}] {
            dict set lines $coordinate 1
          }
          dict set track_lines [$layer getName] [list $horizontal $lines]
        }
        lassign [dict get $track_lines [$layer getName]] horizontal lines
        lassign [box [$iterm getBBox]] px0 py0 px1 py1
        set centre [expr {$horizontal ? ($py0 + $py1) / 2 : ($px0 + $px1) / 2}]
        if {![dict exists $lines $centre]} {
          lappend off_track [$mterm getName]
        }
      }
      if {[llength $off_track]} {
        item macros layout "$name has [llength $off_track] signal pins off the tracks, first [lindex $off_track 0]"
        dict incr counts track
      }

      set stored [$inst getHalo]
      set keep_out [expr {$stored eq "NULL" ? $bounds : [grow $bounds {*}[box $stored]]}]
      lappend boxes [list $name $bounds $keep_out]
    }

    # Banks abut in pairs and rows by design, so the halo of the settings keeps standard
    # cells away and only a halo stored on the instance keeps other macros away.
    for {set first 0} {$first < [llength $boxes]} {incr first} {
      lassign [lindex $boxes $first] name bounds keep_out
      foreach second [lrange $boxes [expr {$first + 1}] end] {
        lassign $second other other_bounds other_keep_out
        if {[overlaps $keep_out $other_bounds] || [overlaps $bounds $other_keep_out]} {
          item macros layout "$name overlaps $other or its halo"
          dict incr counts overlap
        }
      }
    }

    # Standard cells on or beside a macro
    set band [lindex $boxes 0 1]
    foreach entry $boxes {
      lassign [lindex $entry 1] x0 y0 x1 y1
      lassign $band bx0 by0 bx1 by1
      set band [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    set band [grow $band $halo_x $halo_y $halo_x $halo_y]
    foreach cell $cells {
      set bounds [box [$cell getBBox]]
      if {![overlaps $bounds $band]} continue
      foreach entry $boxes {
        lassign $entry name macro_bounds
        if {[overlaps $bounds $macro_bounds]} {
          item macros layout "[$cell getName] overlaps $name"
          dict incr counts cells
        } elseif {[overlaps $bounds [grow $macro_bounds $halo_x $halo_y $halo_x $halo_y]]} {
          item macros layout "[$cell getName] lies within the keep-out of $name ($macro_halo_x um beside it, $macro_halo_y um above and below)"
          dict incr counts halo
        }
      }
    }

    # check_placement stops with an error after it warns of the faults it counted.
    set placement_failed [catch {with_output_to_variable placement_log {check_placement -verbose}} error]
    set placement_faults 0
    foreach line [split $placement_log \n] {
      if {[regexp {check failed \((\d+)\)} $line -> count]} {
        incr placement_faults $count
        item macros layout "check_placement: [string trim $line]"
      }
    }
    if {$placement_failed && !$placement_faults} {
      item macros layout "check_placement: $error"
      set placement_faults 1
    }
    dict set counts placement $placement_faults

    set faults [tcl::mathop::+ {*}[dict values $counts]]
    result macros layout $faults [format "%d macros: %d not fixed, %d outside the core, %d off the manufacturing grid, %d with pins off track, %d overlaps, %d cells on a macro, %d in a halo, %d check_placement faults" \
      [llength $macros] {*}[dict values $counts]]
  }

  # SUPPLY
  guarded supply layout {
    set net_faults 0
    set supply_nets {}
    set shape_counts {}
    foreach {name type} {VDD POWER VSS GROUND} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      set shapes 0
      foreach wire [$net getSWires] {
        incr shapes [llength [$wire getWires]]
      }
      if {![$net isSpecial] || [$net getSigType] ne $type || !$shapes} {
        item supply layout "$name: special [$net isSpecial], type [$net getSigType], $shapes special wire shapes"
        incr net_faults
      }
      dict set supply_nets $type $net
      dict set shape_counts $name $shapes
    }

    set supply_pins {}
    set pins 0
    set pin_faults 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![dict exists $supply_pins $master]} {
        set found {}
        foreach mterm [$master getMTerms] {
          set type [$mterm getSigType]
          if {$type in {POWER GROUND}} {
            lappend found [$mterm getName] [dict get $supply_nets $type]
          }
        }
        dict set supply_pins $master $found
      }
      if {![llength [dict get $supply_pins $master]]} {
        item supply layout "[$inst getName] ([$master getName]) has no supply pins"
        incr pin_faults
      }
      foreach {pin net} [dict get $supply_pins $master] {
        incr pins
        set actual [[$inst findITerm $pin] getNet]
        if {$actual ne $net} {
          item supply layout "[$inst getName]/$pin is on [expr {$actual eq "NULL" ? "no net" : [$actual getName]}], not [$net getName]"
          incr pin_faults
        }
      }
    }
    result supply layout [expr {$net_faults + $pin_faults}] [format "%d supply pins, %d off VDD or VSS; special wire shapes VDD %d, VSS %d" \
      $pins $pin_faults [dict get $shape_counts VDD] [dict get $shape_counts VSS]]
  }

  # UNROUTED NETS
  guarded unrouted layout {
    set signal_nets 0
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      incr signal_nets
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      if {[$net getWire] eq "NULL"} {
        item unrouted layout "[$net getName] has [expr {[$net getITermCount] + [$net getBTermCount]}] pins and no wire"
        incr unrouted
      }
    }
    set routed [design_is_routed]
    set figure "$signal_nets signal nets, $unrouted with two or more pins and no wire; design_is_routed $routed"

    # Opens in the wires come from the router's own wiring check, which the tool set gives as
    # a hook that sets wiring_faults.
    if {![info exists ::env(ROUTE_WIRING_HOOK)]} {
      result unrouted layout -1 "no wiring check, since ROUTE_WIRING_HOOK is not set; $figure"
    } else {
      source $::env(ROUTE_WIRING_HOOK)
      result unrouted layout [expr {$unrouted + $wiring_faults + !$routed}] "$figure; wiring check $wiring_faults faults"
    }
  }

  # ROUTER CHECKER
  # The wrapper reads the markers, in the format of the router's own report.
  guarded drc layout {
    drt::check_drc -output_file $::env(ROUTE_DRC_REPORT)
    result drc layout 0 "checker report written"
  }

  # PARASITICS
  # Extracted once here, for the timing of every mode
  guarded slack layout {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
    write_spef $::env(ROUTE_SPEF)
    result slack layout 0 "parasitics extracted"
  }
} else {
  define_corners ss ff
  foreach file $::env(LIB_FILES) {
    read_liberty -corner ss $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $file
  }
  # The libraries' link warnings come at the first timing update, which is made here so that
  # they stay out of what the SDC prints.
  with_output_to_variable library_log {report_worst_slack -max}

  # CONSTRAINTS
  # Port budgets follow the mean clock arrival of the built tree, as in the flow.
  set ::clock_tree_built 1
  set sdc_read [guarded sdc $step {
    with_output_to_variable sdc_log {read_sdc $::env(ROUTE_SDC)}
    set warnings 0
    foreach line [split $sdc_log \n] {
      if {[regexp {^\[(WARNING|ERROR) |^(Warning|Error):} $line]} {
        item sdc $step [string trim $line]
        incr warnings
      }
    }
    result sdc $step $warnings "$warnings warnings while reading $::env(ROUTE_SDC)"
  }]
  if {!$sdc_read} {
    result constrained $step -1 "could not run: the SDC was not read"
    result slack $step -1 "could not run: the SDC was not read"
    close $results
    exit
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # UNCONSTRAINED
  # A path that ends at a pin or port driving nothing (an unused bit of a bank output, say)
  # is noted but not counted, since nothing beyond it can be timed. An input without a delay
  # passes when every path from it ends at a bound, such as the set_max_delay on a reset.
  guarded constrained $step {
    with_output_to_variable setup_log {check_setup -verbose}
    set kinds {}
    set named {}
    set kind ""
    foreach line [split $setup_log \n] {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count kind]} {
        dict set kinds $kind $count
        continue
      }
      if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
        error "unparsed check_setup line: $line"
      }
      lappend named [list $kind $name]
    }

    set faults [tcl::mathop::+ 0 {*}[dict values $kinds]]
    set bounded {}
    set dangling {}
    set seen {}
    foreach entry $named {
      lassign $entry kind name
      dict set seen $name 1
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [lonely [$port getNet]]} {
        lappend dangling $name
        incr faults -1
        continue
      }
      if {$port ne "NULL" && [string match "*missing set_input_delay*" $kind]} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
          -group_path_count 1000000 -endpoint_path_count 1]
        set open [lmap path $paths {
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && $slack < 1e20} continue
          set path
        }]
        if {[llength $paths] && ![llength $open]} {
          lappend bounded $name
          incr faults -1
          continue
        }
      }
      item constrained $step "$kind: $name"
    }

    # The timer's own report of unconstrained paths, whose slack is infinite
    set report_ends 0
    foreach path [find_timing_paths -unconstrained -path_delay max -slack_min 1e20 \
        -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set net [$pin net]
      if {$net eq "NULL" || $net eq "" || [lonely [sta::sta_to_db_net $net]]} {
        lappend dangling $name
        continue
      }
      item constrained $step "unconstrained path end: $name"
      incr report_ends
      incr faults
    }

    if {[llength $bounded]} {
      item constrained $step "inputs without delay, bounded by an exception: [join $bounded {, }]"
    }
    if {[llength $dangling]} {
      item constrained $step "path ends that drive nothing, not counted: [join [lrange $dangling 0 9] {, }][expr {[llength $dangling] > 10 ? " and [expr {[llength $dangling] - 10}] more" : ""}]"
    }
    set summary [lmap {kind count} $kinds {string cat $count " " $kind}]
    result constrained $step $faults [format "%d counted; check_setup %s, the path report %d more; not counted: %d inputs bounded by an exception, %d path ends that drive nothing" \
      $faults [expr {[llength $summary] ? "([join $summary {, }])" : "clean"}] $report_ends [llength $bounded] [llength $dangling]]
  }

  # SLACK
  guarded slack $step {
    read_spef $::env(ROUTE_SPEF)
    set faults 0
    set figures {}
    foreach corner {ss ff} {
      foreach {side name} {max setup min hold} {
        set slack [worst_slack -$side -scene $corner]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          error "no $name path is timed at $corner"
        }
        lappend figures [format "%s %s %.1f" $corner $name $slack]
        if {$slack < 0} {
          incr faults
          with_output_to_variable paths {report_checks -path_delay $side -scenes $corner -format end -group_path_count 3}
          foreach line [split $paths \n] {
            if {[regexp {VIOLATED} $line]} {
              item slack $step "$corner $name: [string trim $line]"
            }
          }
        }
      }
    }
    result slack $step $faults "[join $figures {, }] ps"
  }
}

close $results
