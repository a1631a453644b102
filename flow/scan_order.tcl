# SCAN ORDER BY CLOCK LEAF
# Chains keep the flops that global placement gave them, and are re-ordered once the tree is
# built. A chain runs from leaf to leaf, east along the upper half of its band and back west
# along the lower half, and takes every flop of a leaf in one run. On the routed release 1.1
# layout, 6,581 of the 6,617 scan links that needed hold buffers joined flops behind
# different clock gates, against 36 behind one gate.
set block [ord::get_db_block]
set record_in $::env(FLOW_DIR)/global_place/scan_chains.txt
set record_out $::env(FLOW_DIR)/cts/scan_chains.txt

set chain_flops [dict create]
set chain_ports [dict create]
set file [open $record_in]
while {[gets $file line] >= 0} {
  lassign $line chain position name
  if {$position eq "in" || $position eq "out"} {
    dict set chain_ports $chain $position $name
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of chain $chain is not in the design"
  }
  dict lappend chain_flops $chain $inst
}
close $file

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  return [$net getName]
}

# Pieces of a chain: the flops of one leaf, with their centre
proc leaf_pieces {flops} {
  set pieces [dict create]
  foreach inst $flops {
    dict lappend pieces [leaf_of $inst] $inst
  }
  set result {}
  dict for {leaf members} $pieces {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  return $result
}

proc by_x {flops decreasing} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort -integer $order -index 0 $keyed] {lindex $entry 1}]
}

# A buffer or inverter that repair put on a scan link drives nothing once the link moves. It is
# removed with its net, and so is the one before it when that is left without a load too.
proc remove_unloaded_drivers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

set record [open $record_out w]
set links 0
set left_nets {}
dict for {chain flops} $chain_flops {
  set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set upper {}
  set lower {}
  foreach piece [leaf_pieces $flops] {
    if {[lindex $piece 1] >= $middle} {
      lappend upper $piece
    } else {
      lappend lower $piece
    }
  }
  set order {}
  foreach piece [lsort -integer -index 0 $upper] {
    lappend order {*}[by_x [lindex $piece 2] 0]
  }
  foreach piece [lsort -integer -decreasing -index 0 $lower] {
    lappend order {*}[by_x [lindex $piece 2] 1]
  }

  # A chain must not end on a synchronizer's first stage, whose output would reach the port.
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [string match $scan_first_stage_pattern [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  if {$index < $last} {
    set keeper [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keeper
  }

  # The chain starts on the net that feeds its first flop now, behind the port's buffer.
  set in_port [$block findBTerm [dict get $chain_ports $chain in]]
  set out_port [$block findBTerm [dict get $chain_ports $chain out]]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  if {$previous eq "NULL"} {
    error "the first flop of scan chain $chain has no scan input"
  }
  puts $record "$chain in [$in_port getName]"
  set position 0
  foreach inst $order {
    set pin [$inst findITerm SI]
    lappend left_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $record "$chain $position [$inst getName]"
    incr position
  }

  # The port's buffer moves to the new last flop.
  set buffer ""
  foreach pin [[$out_port getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq ""} {
    error "no buffer drives [$out_port getName]"
  }
  set input [$buffer findITerm A]
  lappend left_nets [[$input getNet] getName]
  $input disconnect
  $input connect $previous
  puts $record "$chain out [$out_port getName]"
  incr links $position
}
close $record
puts "scan order: $links flops re-ordered by clock leaf in [dict size $chain_flops] chains"
puts "scan order: [remove_unloaded_drivers $left_nets] buffers and inverters left without a load removed"
