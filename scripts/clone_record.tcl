source flow/corners.tcl

# CLONE GROUPS
# Each entry: a name, then a pattern per copy, %d standing for the bit index. The first copy
# is the one that stays when a group is folded.
set clone_groups {
  {stall u_bank_arbiter.stall_pair_q u_bank_arbiter.stall_lane0_q u_bank_arbiter.stall_lane1_q u_bank_arbiter.stall_tags_q u_bank_arbiter.stall_select_q}
  {orientation {rot_lane0_q[%d]} {rot_lane1_q[%d]}}
  {phase_step_x {step_x_lane0_q[%d]} {step_x_lane1_q[%d]}}
  {phase_start_x {start_x_lane0_q[%d]} {start_x_lane1_q[%d]}}
  {phase_step_y {step_y_lane0_q[%d]} {step_y_lane1_q[%d]}}
  {phase_start_y {start_y_lane0_q[%d]} {start_y_lane1_q[%d]}}
  {face_size {in_face_size_lane0_q[%d]} {in_face_size_lane1_q[%d]}}
  {output_eac out_eac_lane0_q out_eac_lane1_q}
  {level_select {u_footprint.gen_lane[0].level_23} {u_footprint.gen_lane[1].level_23}}
}
# A list in CLONE_GROUPS replaces this one, to try a new group
if {[info exists ::env(CLONE_GROUPS)]} {
  set clone_groups $::env(CLONE_GROUPS)
}

set mode [expr {[info exists ::env(CLONE_MODE)] ? $::env(CLONE_MODE) : "report"}]
if {$mode ni {merge report}} {
  error "CLONE_MODE is '$mode', not merge or report"
}
set layout [expr {$mode eq "merge" ? "cloned" : $::env(CLONE_LAYOUT)}]
if {$layout ni {cloned merged}} {
  error "CLONE_LAYOUT is '$layout', not cloned or merged"
}

# Registers by their RTL name, that is the instance name up to the cell type that synthesis
# appends after '$', without the database's escapes.
proc register_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first "\$" $name]
    if {$cut > 0} {
      dict lappend index [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
  }
  return $index
}

proc lookup {index name} {
  if {![dict exists $index $name]} {
    return {}
  }
  set insts [dict get $index $name]
  if {[llength $insts] > 1} {
    error "register $name stands for [llength $insts] instances"
  }
  return [lindex $insts 0]
}

# The registers of one copy, by bit
proc copy_registers {index pattern} {
  if {[string first %d $pattern] < 0} {
    return [lookup $index $pattern]
  }
  set registers {}
  for {set bit 0} {[set inst [lookup $index [format $pattern $bit]]] ne {}} {incr bit} {
    lappend registers $inst
  }
  return $registers
}

# A group's registers, one list per copy. Every copy must match on the cloned layout, and only
# the first on the folded one.
proc group_registers {index group layout} {
  set name [lindex $group 0]
  set patterns [lrange $group 1 end]
  if {[llength $patterns] < 2} {
    error "clone group $name has [llength $patterns] copy, so nothing is cloned"
  }
  set copies {}
  foreach pattern $patterns {
    lappend copies [copy_registers $index $pattern]
  }
  set bits [llength [lindex $copies 0]]
  if {$bits == 0} {
    error "clone group $name: no register matches [lindex $patterns 0]"
  }
  foreach pattern [lrange $patterns 1 end] registers [lrange $copies 1 end] {
    set count [llength $registers]
    if {$layout eq "cloned" && $count != $bits} {
      error "clone group $name: $count registers match $pattern, against $bits of the first copy"
    }
    if {$layout eq "merged" && $count != 0} {
      error "clone group $name: $count registers match $pattern on a layout that should be folded"
    }
  }
  return $copies
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  error "register [$inst getName] drives no net"
}

if {$mode eq "merge"} {
  read_db $::env(FLOW_DIR)/scan/$::env(DESIGN_TOP).odb
  set block [ord::get_db_block]
  set index [register_index $block]

  # Logic left without loads by a folded clone, its clock gate among them
  proc prune {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
      return 0
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return 0
      }
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set removed 0
    set inputs {}
    if {$driver ne {}} {
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^S?DF} [$master getName]]} {
        return 0
      }
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
      set removed 1
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
      incr removed [prune $input]
    }
    return $removed
  }

  set folded 0
  set pruned 0
  foreach group $clone_groups {
    set copies [group_registers $index $group cloned]
    set keepers [lindex $copies 0]
    foreach registers [lrange $copies 1 end] {
      foreach keeper $keepers clone $registers {
        set keep_net [[output_term $keeper] getNet]
        set net [[output_term $clone] getNet]
        if {[$net getBTermCount] > 0} {
          error "clone [$clone getName] drives a port"
        }
        foreach term [$net getITerms] {
          if {[$term getInst] ne $clone} {
            $term disconnect
            $term connect $keep_net
          }
        }
        set inputs {}
        foreach term [$clone getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
          }
        }
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $net
        foreach input [lsort -unique $inputs] {
          incr pruned [prune $input]
        }
        incr folded
      }
    }
  }
  if {$folded == 0} {
    error "no register was folded"
  }
  puts "clone record: $folded registers folded into their first copy, $pruned cells left without loads removed"
  save_stage scan
  exit
}

# REPORT
# The same timing as the flow's own report of each stage: ideal clocks and placement estimates
# after placement, propagated clocks after the tree, and on the final database the SPEF that
# the flow extracted.
set stage $::env(CLONE_STAGE)
if {$stage ni {place cts final}} {
  error "CLONE_STAGE is '$stage', not place, cts or final"
}
set ::clock_tree_built [expr {$stage ne "place"}]
load_corners $stage
if {$stage eq "final"} {
  set spef $::env(FLOW_DIR)/final/$::env(DESIGN_TOP).spef
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set index [register_index $block]

proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay max -scenes ss -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_text {path} {
  if {$path eq {}} {
    return "none"
  }
  format %.1f [get_property $path slack]
}

# Paths into a group count from registers alone, and not from the reset synchronizers. The
# reset reaches every register, and from rst_n or the synchronizers it was the worst path into
# most groups, which hid the path from the pending set that each group copies.
set reset_pattern {*_reset.release_q*}
set launch {}
set reset_count 0
foreach cell [all_registers] {
  if {[string match $reset_pattern [get_full_name $cell]]} {
    incr reset_count
  } else {
    lappend launch $cell
  }
}
if {$reset_count == 0} {
  error "no reset synchronizer register matches $reset_pattern"
}

# Buffers and inverters between a register and the cells that it feeds, those cells (ports
# count too), and the spread of the cells in um. Inverters count with buffers, since the
# repair puts in an inverter pair where a buffer would do.
proc output_tree {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  set loads 0
  set x0 {}
  set pending [list [[output_term $inst] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    incr loads [$net getBTermCount]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        incr buffers
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      incr loads
      lassign [$load getLocation] x y
      if {$x0 eq {}} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
    }
  }
  if {$x0 eq {}} {
    return [list $buffers $loads 0.0 0.0]
  }
  list $buffers $loads [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]
}

set report [open $::env(CLONE_REPORT) w]
puts $report "# $stage stage of $::env(FLOW_DIR), $layout layout, setup at ss, parasitics $parasitics"
puts $report [format "wns_ps\t%.1f" [worst_slack -max -scene ss]]
puts $report [format "tns_ps\t%.1f" [total_negative_slack -max]]
set clone_members [dict create]
foreach group $clone_groups {
  set name [lindex $group 0]
  set copies [group_registers $index $group $layout]
  set names {}
  set group_buffers 0
  foreach registers $copies {
    foreach inst $registers {
      lappend names [$inst getName]
      dict set clone_members [$inst getName] $name
    }
  }
  set cells [get_cells $names]
  set data_pins [get_pins [lmap inst $names {string cat $inst /D}]]
  set from [worst_path -from $cells]
  set to [worst_path -from $launch -to $data_pins]
  if {$from eq {}} {
    error "clone group $name: no timed path starts at its registers"
  }
  if {$to eq {}} {
    error "clone group $name: no timed path ends at its registers"
  }
  set lines {}
  foreach registers $copies {
    foreach inst $registers {
      lassign [output_tree $inst] buffers loads
      incr group_buffers $buffers
      lappend lines [join [list register $name [string map {\\ {}} [$inst getName]] \
        [slack_text [worst_path -from [get_cells [$inst getName]]]] \
        [slack_text [worst_path -from $launch -to [get_pins [$inst getName]/D]]] $buffers $loads] \t]
    }
  }
  puts $report [join [list group $name [llength [lindex $copies 0]] [llength $names] \
    [slack_text $from] [slack_text $to] $group_buffers \
    [get_full_name [get_property $from startpoint]] [get_full_name [get_property $from endpoint]] \
    [get_full_name [get_property $to startpoint]] [get_full_name [get_property $to endpoint]]] \t]
  puts $report [join $lines \n]
}
close $report

# BUFFERED REGISTERS
if {[info exists ::env(CLONE_BUFFERED)]} {
  set trees {}
  foreach inst [$block getInsts] {
    if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
      set tree [output_tree $inst]
      if {[lindex $tree 0] > 0} {
        lappend trees [list [$inst getName] {*}$tree]
      }
    }
  }
  set count $::env(CLONE_BUFFERED_COUNT)
  set listed 0
  set buffered [open $::env(CLONE_BUFFERED) w]
  puts $buffered "# registers by the buffers and inverters between them and their loads, $stage stage of $::env(FLOW_DIR)"
  foreach tree [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $trees]] {
    lassign $tree inst buffers loads width height
    if {[incr listed] > $count} break
    set group [expr {[dict exists $clone_members $inst] ? [dict get $clone_members $inst] : "-"}]
    puts $buffered [join [list [string map {\\ {}} $inst] $group $buffers $loads [format %.1f $width] [format %.1f $height] \
      [slack_text [worst_path -from [get_cells $inst]]]] \t]
  }
  close $buffered
  puts "clone record: [llength $trees] registers drive buffers or inverters"
}
