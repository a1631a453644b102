source flow/settings.tcl
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The kit's LEF gives the cuts no resistance. The platform's RC script has them, in kohm, so
# they are set on the cut layers before extraction. One set of rules serves every corner, as
# at sign-off, so the corners' files are the same.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_script [read $file]
close $file
foreach {line layer kohm} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $rc_script] {
  [$tech findLayer $layer] setResistance [expr {$kohm * 1000}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $folder/${top}_$corner.spef
}

# ABSTRACT
# write_abstract_lef covers M8 and M9 and every pin with obstructions, so the abstract is
# written from the database here. Layers up to the top signal layer are obstructed over the
# die, less a window around each pin: the pin grown by the layer's spacing along the edge and
# behind it. M8 and M9 carry only the supply mesh, which goes into the VDD and VSS pins.
set decimals [expr {int(round(log10($dbu)))}]
proc um {value} {
  format %.${::decimals}f [expr {double($value) / $::dbu}]
}
proc rect {box} {
  join [lmap value $box {um $value}] " "
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_signal_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set private_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
    lappend private_layers [$layer getName]
  }
}

# Free runs along x of one band of rows, between the windows that cross it
proc free_runs {x0 x1 spans} {
  set runs {}
  set start $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $start} {
      lappend runs [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} {
    lappend runs [list $start $x1]
  }
  return $runs
}

proc obstructions {die_box windows} {
  lassign $die_box x0 y0 x1 y1
  set ys [lsort -integer -unique [concat $y0 $y1 [lmap window $windows {lindex $window 1}] \
    [lmap window $windows {lindex $window 3}]]]
  set rects {}
  set runs {}
  set start $y0
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 < $high && $wy1 > $low} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set band [free_runs $x0 $x1 $spans]
    if {$band ne $runs} {
      foreach run $runs {
        lappend rects [list [lindex $run 0] $start [lindex $run 1] $low]
      }
      set runs $band
      set start $low
    }
  }
  foreach run $runs {
    lappend rects [list [lindex $run 0] $start [lindex $run 1] $y1]
  }
  return $rects
}

set signal_pins {}
set supply_pins {}
set windows {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $box_list]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set spacing [[$box getTechLayer] getSpacing]
      lassign $box_list bx0 by0 bx1 by1
      lassign $die_box dx0 dy0 dx1 dy1
      if {$bx0 == $dx0 || $bx1 == $dx1} {
        set window [list [expr {$bx0 == $dx0 ? $dx0 : $bx0 - $spacing}] [expr {$by0 - $spacing}] \
          [expr {$bx1 == $dx1 ? $dx1 : $bx1 + $spacing}] [expr {$by1 + $spacing}]]
      } else {
        set window [list [expr {$bx0 - $spacing}] [expr {$by0 == $dy0 ? $dy0 : $by0 - $spacing}] \
          [expr {$bx1 + $spacing}] [expr {$by1 == $dy1 ? $dy1 : $by1 + $spacing}]]
      }
      lassign $window wx0 wy0 wx1 wy1
      dict lappend windows $layer [list [expr {max($wx0, $dx0)}] [expr {max($wy0, $dy0)}] \
        [expr {min($wx1, $dx1)}] [expr {min($wy1, $dy1)}]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {[[$wire getTechLayer] getRoutingLevel] > $top_signal_level && $layer ne [lindex $shapes 0 0]} {
          lappend shapes [list $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
      }
    }
    lappend supply_pins [list [$bterm getName] [$bterm getSigType] $shapes]
  } else {
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] $shapes]
  }
}

set lef [open $folder/$top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin $signal_pins {
  lassign $pin name direction shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT"
  foreach shape $shapes {
    puts $lef "      LAYER [lindex $shape 0] ;\n        RECT [rect [lindex $shape 1]] ;"
  }
  puts $lef "    END\n  END $name"
}
foreach pin $supply_pins {
  lassign $pin name use shapes
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        puts $lef "        RECT [rect [lindex $shape 1]] ;"
      }
    }
  }
  puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
foreach layer $private_layers {
  puts $lef "    LAYER $layer ;"
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  foreach box [obstructions $die_box $layer_windows] {
    puts $lef "      RECT [rect $box] ;"
  }
}
puts $lef "  END\nEND $top\n\nEND LIBRARY"
close $lef
