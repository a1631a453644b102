# Worst setup slack of the paths that start at each cloned register, and, with
# CLONE_MODE=merge, a copy of the scan-stage database in which every clone group
# is folded back into its first register, to place the design without the clones.
source flow/load.tcl

# CLONE GROUPS
# Each entry: a name, then a pattern per copy; %s stands for the bit index. Names are
# as the database spells them, with their brackets escaped.
set clone_groups {
  {stall {u_bank_arbiter.stall_pair_q} {u_bank_arbiter.stall_lane0_q} {u_bank_arbiter.stall_lane1_q} {u_bank_arbiter.stall_tags_q} {u_bank_arbiter.stall_select_q}}
  {orientation {rot_lane0_q\[%s\]} {rot_lane1_q\[%s\]}}
  {phase_step_x {step_x_lane0_q\[%s\]} {step_x_lane1_q\[%s\]}}
  {phase_start_x {start_x_lane0_q\[%s\]} {start_x_lane1_q\[%s\]}}
  {phase_step_y {step_y_lane0_q\[%s\]} {step_y_lane1_q\[%s\]}}
  {phase_start_y {start_y_lane0_q\[%s\]} {start_y_lane1_q\[%s\]}}
  {face_size {in_face_size_lane0_q\[%s\]} {in_face_size_lane1_q\[%s\]}}
  {level {u_footprint.gen_lane\[0\].level_23} {u_footprint.gen_lane\[1\].level_23}}
}

set block_insts {}
proc find_register {block prefix} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] eq "\$"} {
      return $inst
    }
  }
  return {}
}

# Q or QN net of a register, whichever has loads
proc register_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return {}
}

# Every bit of a group: a list of instance lists, one per copy
proc group_bits {block group} {
  set patterns [lrange $group 1 end]
  set bits {}
  if {[string first %s [lindex $patterns 0]] < 0} {
    set copies {}
    foreach pattern $patterns {
      lappend copies [find_register $block $pattern]
    }
    return [list $copies]
  }
  for {set bit 0} {1} {incr bit} {
    set copies {}
    foreach pattern $patterns {
      lappend copies [find_register $block [format $pattern $bit]]
    }
    if {[lindex $copies 0] eq {}} {
      return $bits
    }
    lappend bits $copies
  }
}

set mode [expr {[info exists ::env(CLONE_MODE)] ? $::env(CLONE_MODE) : "report"}]

if {$mode eq "merge"} {
  load_stage scan
  set block [ord::get_db_block]
  set merged 0
  foreach group $clone_groups {
    foreach copies [group_bits $block $group] {
      set keep_net [register_output [lindex $copies 0]]
      foreach clone [lrange $copies 1 end] {
        if {$clone eq {}} {
          error "clone group [lindex $group 0]: a copy is missing"
        }
        set net [register_output $clone]
        foreach term [$net getITerms] {
          if {[$term getInst] ne $clone} {
            $term disconnect
            $term connect $keep_net
          }
        }
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $net
        incr merged
      }
    }
  }
  puts "clone_record: $merged clones folded into their first copy"
  set out $::env(FLOW_DIR)/scan
  file mkdir $out
  write_db $out/$::env(DESIGN_TOP).odb
  exit
}

# REPORT
load_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(CLONE_REPORT) w]
foreach group $clone_groups {
  set worst {}
  set count 0
  foreach copies [group_bits $block $group] {
    foreach inst $copies {
      if {$inst eq {}} {
        continue
      }
      incr count
      set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$count == 0 || $worst eq {}} {
    error "clone group [lindex $group 0]: no register or no timed path found"
  }
  puts $report [format "%-14s %5d %8.1f" [lindex $group 0] $count $worst]
}
close $report
