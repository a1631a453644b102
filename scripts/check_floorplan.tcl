source flow/settings.tcl

set failures 0
set passes 0
proc judge {name passed detail} {
  puts [format "%s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  incr ::[expr {$passed ? "passes" : "failures"}]
}
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# A check that can't run fails, so every error below ends as a failure.
if {[catch {
  set def $::env(CHECK_DEF)
  foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $file
  }
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_top [microns [$core yMax]]
  set die_middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

  # UTILIZATION AND OUTLINE
  set cell_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * $cell_area / $core_area}]
  set floor [expr {$target_utilization - $placement_growth_allowance}]
  judge utilization [expr {$utilization <= $target_utilization && $utilization >= $floor}] \
    [format "%.1f%% of the core placed, between %.1f%% and the target %.1f%%" $utilization $floor $target_utilization]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  judge outline [near $aspect $target_aspect 0.01] \
    [format "core %.2f x %.2f um, aspect %.3f, target %.2f" [microns [$core dx]] [microns [$core dy]] $aspect $target_aspect]

  # MACROS
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master || ![regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      judge macro_names 0 "unexpected macro [$inst getName]"
      continue
    }
    set box [$inst getBBox]
    # Mean place of the signal pins, which must face the pair's channel
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        lappend pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
    dict set banks $bank [dict create inst $inst left [microns [$box xMin]] right [microns [$box xMax]] \
      top [microns [$box yMax]] bottom [microns [$box yMin]] orientation [$inst getOrient] \
      pins [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]]
  }
  set expected [lsort -integer [concat $north_row_banks $south_row_banks]]
  judge macro_count [expr {[lsort -integer [dict keys $banks]] eq $expected}] \
    "banks [lsort -integer [dict keys $banks]]"

  # Rows are told apart by their top edge; the north row must be flush with the core.
  set rows {}
  dict for {bank macro} $banks {
    dict lappend rows [format %.3f [dict get $macro top]] $bank
  }
  set row_tops [lsort -real -decreasing [dict keys $rows]]
  judge macro_rows [expr {[llength $row_tops] == 2}] "[llength $row_tops] rows of macros"
  judge north_flush [near [lindex $row_tops 0] $core_top 0.05] \
    [format "north row top %.3f, core top %.3f" [lindex $row_tops 0] $core_top]
  set row_orders {}
  foreach top $row_tops {
    lappend row_orders [lsort -command [list apply {{banks a b} {
      expr {[dict get $banks $a left] < [dict get $banks $b left] ? -1 : 1}
    }} $banks] [dict get $rows $top]]
  }
  lassign $row_orders north_order south_order
  judge north_banks [expr {[lsort -integer $north_order] eq {0 1 2 3 4 5 6 7 8 9}}] "north row $north_order"
  set middle [expr {[llength $south_order] / 2}]
  judge half_banks_middle \
    [expr {[lsort -integer [lrange $south_order [expr {$middle - 2}] [expr {$middle + 1}]]] eq {16 17 18 19}}] \
    "south row $south_order"

  # Pairs: mirrored bank on the left, its pins on its right edge, a channel, then the
  # unmirrored bank with its pins on its left edge.
  set channels {}
  foreach order $row_orders {
    set row_channels {}
    foreach {left right} $order {
      set west [dict get $banks $left]
      set east [dict get $banks $right]
      set channel [expr {[dict get $east left] - [dict get $west right]}]
      set facing [expr {[near [dict get $west pins] [dict get $west right] 0.1]
                        && [near [dict get $east pins] [dict get $east left] 0.1]}]
      set passed [expr {[dict get $west orientation] eq "MY" && [dict get $east orientation] eq "R0"
                        && $facing && [near $channel $macro_channel 0.5]}]
      judge pair_$left\_$right $passed [format "%s|%s, channel %.2f um, pins %s" \
        [dict get $west orientation] [dict get $east orientation] $channel [expr {$facing ? "face it" : "face away"}]]
      lappend row_channels [format %.2f [dict get $west right]]
    }
    lappend channels $row_channels
  }
  judge channels_aligned [expr {[lindex $channels 0] eq [lindex $channels 1]}] "channel edges $channels"

  # KEEP-OUTS
  set boxes {}
  dict for {bank macro} $banks {
    lappend boxes [list [expr {[dict get $macro left] - $macro_halo_x + 0.001}] [expr {[dict get $macro bottom] - $macro_halo_y + 0.001}] \
      [expr {[dict get $macro right] + $macro_halo_x - 0.001}] [expr {[dict get $macro top] + $macro_halo_y - 0.001}]]
  }
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach keep_out $boxes {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr intruders
        break
      }
    }
  }
  judge macro_keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo_x um beside or $macro_halo_y um above or below a macro"
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  judge channel_mouths [expr {$soft >= [llength $north_order] / 2}] "$soft soft blockages"

  # PINS
  set sides {
    axr_* {bottom west} axw_* {bottom east} apb_* {left any} pclk {left any} presetn {left any}
    irq {left any} scan_* {left any} test_mode {left any}
  }
  set misplaced {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict set supply_layers [[$shape getTechLayer] getName] 1
          continue
        }
        set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        if {$name in $corner_pins} {
          if {$x > $corner_distance || $y > $corner_distance} {
            lappend misplaced "$name ($x $y)"
          }
          continue
        }
        set edge [expr {[$shape yMin] == [$die yMin] ? "bottom" : [$shape xMin] == [$die xMin] ? "left" : "other"}]
        set half [expr {$x < $die_middle ? "west" : "east"}]
        set rule ""
        foreach {pattern side} $sides {
          if {[string match $pattern $name]} {
            set rule $side
            break
          }
        }
        if {$rule eq "" || $edge ne [lindex $rule 0] || [lindex $rule 1] ni [list any $half]} {
          lappend misplaced "$name ($edge $half)"
        }
      }
    }
  }
  judge pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 2]" : ""}]"
  judge supply_pins [expr {[dict keys $supply_layers] eq {M9}}] "supply pins on [dict keys $supply_layers]"

  # SCAN
  # A spare flop is left out of the scan judgements only when it carries the spare prefix and
  # its clock, data and scan pins all hang on tie cells. A flop named spare in any other way is
  # judged as a functional one.
  proc tie_driven {iterm} {
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getBTerms] ne ""} {
      return 0
    }
    set drivers [lmap pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      [[$pin getInst] getMaster] getName
    }]
    expr {[llength $drivers] > 0 && [llength [lsearch -all -inline -not -regexp $drivers {^TIE(LO|HI)}]] == 0}
  }
  proc spare_flop {inst} {
    if {![string match "$::spare_prefix*" [$inst getName]]} {
      return 0
    }
    foreach pin {CLK D SI SE} {
      if {![tie_driven [$inst findITerm $pin]]} {
        return 0
      }
    }
    return 1
  }

  set scan_port [$block findBTerm $scan_enable_port]
  set plain {}
  set unscannable 0
  set scan_flops 0
  set spare_flops 0
  set untied_spares {}
  set loose 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[spare_flop $inst]} {
        incr spare_flops
        continue
      }
      if {[string match "$spare_prefix*" [$inst getName]]} {
        lappend untied_spares [$inst getName]
      }
      incr scan_flops
      # Follow the scan enable back through its buffer tree to the port, counting inversions.
      set net [[$inst findITerm SE] getNet]
      set inversions 0
      while {$net ne "NULL" && [$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|HB|INV)} $kind -> stage]} {
          set net NULL
          break
        }
        incr inversions [expr {$stage eq "INV"}]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq "NULL" || $inversions % 2 || $scan_enable_port ni [lmap port [$net getBTerms] {$port getName}]} {
        incr loose
      }
    } elseif {[string match DFFASR* $master]} {
      incr unscannable
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  judge scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] \
    "$scan_flops scan flops, [llength $plain] plain flops or latches[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
  judge spare_flops [expr {[llength $untied_spares] == 0}] \
    "$spare_flops spare scan flops on tie cells, left out of the chains; [llength $untied_spares] named spare but not tied off[expr {[llength $untied_spares] ? ", such as [lindex $untied_spares 0]" : ""}]"
  judge unscannable_flops [expr {$unscannable <= $unscannable_flop_limit}] \
    "$unscannable flops with an asynchronous clear, at most $unscannable_flop_limit"
  judge scan_enable [expr {$loose == 0 && $scan_port ne "NULL"}] "$loose scan flops not reached from $scan_enable_port"

  # CHAINS
  # Each chain is traced from its scan input through buffers to the SI pins and on from
  # each flop's QN, until it reaches its scan output.
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set cell [$driver getInst]
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    }
    expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
  }
  proc chain_next {net} {
    set found {}
    foreach pin [$net getITerms] {
      set name [[$pin getMTerm] getName]
      set cell [$pin getInst]
      if {$name eq "SI"} {
        lappend found [list flop $cell]
      } elseif {$name eq "A" && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          foreach port [$output getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$port getName]]} {
              lappend found [list port [$port getName]]
            }
          }
          lappend found {*}[chain_next $output]
        }
      }
    }
    return $found
  }
  set chain_lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ending ""
    while {$net ne "NULL" && $length <= 100000} {
      set steps [chain_next $net]
      set flops [lsearch -all -inline -index 0 $steps flop]
      set ports [lsearch -all -inline -index 0 $steps port]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        set last [lindex $flops 0 1]
        dict set clocks [clock_port $last] 1
        incr length
        set net [[$last findITerm QN] getNet]
      } else {
        set ending [lindex $ports 0 1]
        if {[llength $flops] > 0 || [llength $ports] != 1} {
          set ending "a fork of [llength $flops] flops and [llength $ports] ports"
        }
        break
      }
    }
    lappend chain_lengths $length
    set wanted [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    if {$ending ne "$scan_out_port\[$chain\]"} {
      lappend chain_faults "chain $chain ends at '$ending' after $length flops"
    } elseif {[dict keys $clocks] ne $wanted} {
      lappend chain_faults "chain $chain is clocked by [dict keys $clocks], not $wanted"
    } elseif {[string match $scan_first_stage_pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  set clk_lengths [lreplace $chain_lengths $scan_pclk_chain $scan_pclk_chain]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  set chained [tcl::mathop::+ {*}$chain_lengths]
  judge scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$scan_chain_count chains from $scan_in_port to $scan_out_port, chain $scan_pclk_chain on pclk"}]
  judge chain_balance [expr {$spread <= 1}] "clk chains of [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops"
  judge chained_flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

  # LAYERS
  set routing {M1 M2 M3 M4 M5 M6 M7}
  judge signal_layers [expr {[lindex $signal_layers 0] in $routing && [lindex $signal_layers 1] eq "M7"}] \
    "signals on [join $signal_layers -], clocks on [join $clock_layers -]"
  judge clock_layers [expr {[lindex $clock_layers 0] in $routing && [lindex $clock_layers 1] in $routing}] \
    "clocks on [join $clock_layers -]"
  set mesh {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          dict set mesh $name [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set both [expr {[dict exists $mesh VDD M8] && [dict exists $mesh VDD M9] && [dict exists $mesh VSS M8] && [dict exists $mesh VSS M9]}]
  judge supply_mesh $both "supply straps on [lsort -unique [concat [dict keys [dict get $mesh VDD]] [dict keys [dict get $mesh VSS]]]]"
} message]} {
  judge run 0 "the check could not run: $message"
}

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]
