source flow/load.tcl
load_stage scan

set placement_options [list -timing_driven -density $placement_density]
if {$routability_driven} {
  lappend placement_options -routability_driven -routability_target_rc_metric $routability_target
}
global_placement {*}$placement_options

# SCAN STITCHING
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match $::scan_clock_gate_pattern $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes [$driver getName] ($master)"
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_flops $source]} {
    error "[$inst getName] is clocked by $source, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $source [list $inst $x $y]
}

# Each band is cut from the flops sorted by height, so that chains of a domain differ in
# length by one flop at most.
proc band_order {flops} {
  set by_height [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_height $half end]]
  return [concat $upper $lower]
}

proc domain_chains {flops count} {
  set by_height [lsort -integer -index 2 $flops]
  set total [llength $by_height]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [band_order [lrange $by_height $first $last]]
  }
  return $chains
}

set chains [domain_chains [dict get $domain_flops clk] [expr {$scan_chain_count - 1}]]
lappend chains [band_order [dict get $domain_flops pclk]]

# A chain must not end on a synchronizer's first stage, whose output would reach the port.
set record [open $::env(FLOW_DIR)/global_place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lmap entry [lindex $chains $chain] {lindex $entry 0}]
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index >= 0 && [string match $scan_first_stage_pattern [[lindex $flops $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  if {$index < $last} {
    set keeper [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $keeper
  }

  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set previous [$in_port getNet]
  puts $record "$chain in [$in_port getName]"
  set position 0
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
    puts $record "$chain $position [$flop getName]"
    incr position
  }

  # The port's buffer moves from the tie-off to the chain's last flop.
  set out_net [$out_port getNet]
  set buffer ""
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq ""} {
    error "no buffer drives [$out_port getName]"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  puts $record "$chain out [$out_port getName]"
  puts "scan chain $chain: [llength $flops] flops"
}
close $record

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set loads [expr {[llength [[$pin getNet] getITerms]] - 1 + [llength [[$pin getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

save_stage global_place
