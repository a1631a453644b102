set database $::env(UNLOADED_DB)
set limit [expr {[info exists ::env(UNLOADED_LIMIT)] ? $::env(UNLOADED_LIMIT) : ""}]
set list_file [expr {[info exists ::env(UNLOADED_LIST)] ? $::env(UNLOADED_LIST) : ""}]
if {$limit ne "" && ![string is integer -strict $limit]} {
  error "UNLOADED_LIMIT must be a whole number, not '$limit'"
}

read_db $database
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFERS AND INVERTERS
# The kind of a cell is taken from its Liberty function, not from its name.
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} continue
  set lib_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock] || ![llength $lib_cell]} {
    dict set kinds $name other
  } elseif {[get_property [lindex $lib_cell 0] is_buffer]} {
    dict set kinds $name buffer
  } elseif {[get_property [lindex $lib_cell 0] is_inverter]} {
    dict set kinds $name inverter
  } else {
    dict set kinds $name other
  }
}
if {[lsearch -exact [dict values $kinds] buffer] < 0} {
  error "no buffer found among the cells of $database"
}

# LOADS
# A load is an input pin of any cell or an output port. Each buffer or inverter keeps the
# names of the buffers and inverters among its loads, and whether it has any other load.
# Spare cells have open outputs by design. A spare is a cell with the spare prefix whose
# every input is on a net that only a tie cell drives, and it is counted apart.
source flow/settings.tcl
proc tied_spare {inst} {
  if {![string match "${::spare_prefix}*" [$inst getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    if {[llength $drivers] != 1 || ![string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set candidates [dict create]
set spares 0
foreach inst [$block getInsts] {
  set kind [dict get $kinds [[$inst getMaster] getName]]
  if {$kind eq "other"} continue
  if {[tied_spare $inst]} {
    incr spares
    continue
  }
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  set chained {}
  set other_loads 0
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[dict get $kinds [[$load getMaster] getName]] eq "other"} {
        incr other_loads
      } else {
        lappend chained [$load getName]
      }
    }
    incr other_loads [llength [$net getBTerms]]
  }
  dict set candidates [$inst getName] [list $kind $other_loads $chained]
}

# A buffer or inverter is unloaded when it drives nothing, or drives only buffers and
# inverters that are unloaded themselves. Passes repeat until no more are found.
set unloaded [dict create]
set found 1
while {$found} {
  set found 0
  dict for {name entry} $candidates {
    if {[dict exists $unloaded $name]} continue
    lassign $entry kind other_loads chained
    if {$other_loads} continue
    set all_unloaded 1
    foreach load $chained {
      if {![dict exists $unloaded $load]} {
        set all_unloaded 0
        break
      }
    }
    if {$all_unloaded} {
      dict set unloaded $name $kind
      set found 1
    }
  }
}

# COUNT
set counts [dict create buffer 0 inverter 0]
set areas [dict create buffer 0.0 inverter 0.0]
set driving_nothing 0
set prefixes [dict create]
set rows {}
dict for {name kind} $unloaded {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {![llength [lindex [dict get $candidates $name] 2]]} {
    incr driving_nothing
  }
  if {![regexp {^([A-Za-z]+)} $name -> prefix]} {
    set prefix numbered
  }
  dict incr prefixes $prefix

  set input_net "-"
  set input_driver "-"
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set input_net [[$pin getNet] getName]
    foreach source [[$pin getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set input_driver [[$source getInst] getName]
      }
    }
    foreach port [[$pin getNet] getBTerms] {
      set input_driver "port [$port getName]"
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%-28s %-22s %9.3f %9.3f  %s <- %s" $name [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input_net $input_driver]
}

# REPORT
# Each line goes to the log, and to UNLOADED_REPORT where that is set.
set report [expr {[info exists ::env(UNLOADED_REPORT)] ? [open $::env(UNLOADED_REPORT) w] : ""}]
proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
    flush $::report
  }
}
set total [expr {[dict get $counts buffer] + [dict get $counts inverter]}]
say "unloaded cells of $database"
say [format "buffers    %6d  %8.1f um2" [dict get $counts buffer] [dict get $areas buffer]]
say [format "inverters  %6d  %8.1f um2" [dict get $counts inverter] [dict get $areas inverter]]
say "$driving_nothing of them drive no pin at all, the others only unloaded buffers and inverters"
say "$spares spare buffers and inverters with tied inputs left out"
if {$total} {
  say "by name prefix: [lsort -stride 2 -index 1 -integer -decreasing $prefixes]"
}
if {$list_file ne ""} {
  set file [open $list_file w]
  puts $file [format "%-28s %-22s %9s %9s  %s" instance cell x_um y_um "input net <- driver"]
  foreach row [lsort $rows] {
    puts $file $row
  }
  close $file
}

if {$limit ne ""} {
  if {$total > $limit} {
    say "FAIL $total unloaded buffers and inverters, limit $limit"
    exit 1
  }
  say "PASS $total unloaded buffers and inverters, limit $limit"
}
