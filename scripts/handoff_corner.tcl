set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $::env(LAYOUT_DB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}

# CLOCK LATENCY
# The clock trees are timed first, on the corner's extracted parasitics and the model's SDC,
# so at zero slew on the clock ports. The model's clock tree paths leave the OCV derates out,
# so the sinks are timed with and without them. A fall at a sink counts from the clock's
# falling edge.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_LATENCY_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

proc sink_extremes {clock} {
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set pins [all_registers -clock $clock -clock_pins]
  set extremes {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set arrivals {}
      foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "no $edge arrival of [get_name $clock] at [get_full_name $pin]"
        }
        if {$edge eq "fall"} {
          set arrival [expr {$arrival - $fall_edge}]
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
      }
      set arrivals [lsort -real -index 0 $arrivals]
      lappend extremes $side $edge {*}[lindex $arrivals [expr {$side eq "min" ? 0 : "end"}]]
    }
  }
  list [llength $pins] $extremes
}

set latency [open $folder/run/latency_$corner.tsv w]
puts $latency "database\t$::env(LAYOUT_DB)"
puts $latency "parasitics\t$::env(HANDOFF_LATENCY_SPEF)"
foreach derates {sdc none} {
  if {$derates eq "none"} {
    unset_timing_derate
  }
  foreach clock [all_clocks] {
    lassign [sink_extremes $clock] count extremes
    foreach {side edge arrival pin} $extremes {
      puts $latency [join [list sink [get_name $clock] $count $derates $side $edge [format %.2f $arrival] $pin] \t]
    }
  }
}
close $latency

# PARASITICS
# The handed SPEF takes the place of every net read above, and the model rests on it.
read_spef $folder/${top}_$corner.spef

# CONSTRAINTS
# The SDC copy has no set_driving_cell, because a driving cell on the clock port would be
# counted into every arc of the model. It is read again to bring back the derates that the
# latency timing took off. Uncertainty is set to zero, since the level above applies its own.
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# BUDGET REFERENCE
# The port budgets count from the register that at_mean_arrival picks for each clock.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  dict set references $name [list $pin [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# TIMING MODEL
set model $folder/run/${top}_$corner.model
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# DERATED PORT TIMES
# write_timing_model keeps the SDC's OCV derates in the setup and hold arcs but leaves them out
# of the clock-to-output arcs, which then read some 30 ps early at SS. Each sequential arc is
# therefore set to what the derated timer gives at zero slew on the clock pin and the port, and
# at the SDC's load on outputs: setup and hold as required times against the capturing edge,
# outputs as arrivals from the launching one. Inputs that no clock times (the resets, bounded by
# set_max_delay alone) keep their arcs as written, as do the combinational arcs from presetn and
# the clock pins' own arcs.
set targets {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![llength [get_property $port clock_domains]] || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach edge {rise fall} {
    set late_slack [get_property $port slack_max_$edge]
    set early_slack [get_property $port slack_min_$edge]
    if {[string is double -strict $late_slack] && abs($late_slack) < 1e6} {
      dict set targets $name setup $edge [expr {[get_property $port arrival_max_$edge] + $late_slack}]
    }
    if {[string is double -strict $early_slack] && abs($early_slack) < 1e6} {
      dict set targets $name hold $edge [expr {[get_property $port arrival_min_$edge] - $early_slack}]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set arrival [get_property $port arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        dict set targets $name $side $edge $arrival
      }
    }
  }
}
# set_load, in fF as the model's tables are; the timer keeps farads
set loads {}
foreach port [all_outputs] {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  dict set loads [get_full_name $port] $load
}
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

# The tables' first points sit at zero slew, so only the load needs interpolating.
proc table_value {values loads load} {
  set row [lindex $values 0]
  if {[llength $row] == 1 || $load eq ""} {
    return [lindex $row 0]
  }
  set last [expr {[llength $loads] - 1}]
  set index 1
  while {$index < $last && [lindex $loads $index] < $load} {
    incr index
  }
  set x0 [lindex $loads [expr {$index - 1}]]
  set x1 [lindex $loads $index]
  set y0 [lindex $row [expr {$index - 1}]]
  set y1 [lindex $row $index]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set text [read [set file [open $model]]]
close $file
file delete $model

set templates {}
foreach {match name first second} [regexp -all -inline \
    {lu_table_template\((\S+)\) \{[^\}]*?index_1\("([^"]*)"\);(?:\s*index_2\("([^"]*)"\);)?} $text] {
  dict set templates $name [list [split $first ,] [split $second ,]]
}

set out {}
set pin ""
set shifted 0
set kept 0
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set type ""
    set early 0
  }
  regexp {timing_type : (\S+);} $line -> type
  regexp {related_pin : "(\S+)";} $line -> related
  if {[regexp {sdf_cond : } $line]} {
    set early 1
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set early 0
  }
  if {![regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\) \{} $line -> indent table template]} {
    lappend out $line
    continue
  }

  # A table: collect its values, then move them if the timer gave this arc a time.
  set body {}
  while {![regexp {^\s*\}} [lindex $lines [incr index]]]} {
    append body [lindex $lines $index]
  }
  set values {}
  foreach row [regexp -all -inline {"[^"]*"} $body] {
    lappend values [split [string trim $row \"] ,]
  }
  set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
  set target ""
  switch -- $type {
    setup_rising {
      if {[dict exists $targets $pin setup $edge]} {
        set target [expr {[dict get $periods $related] - [dict get $targets $pin setup $edge]}]
      }
    }
    hold_rising {
      if {[dict exists $targets $pin hold $edge]} {
        set target [dict get $targets $pin hold $edge]
      }
    }
    rising_edge {
      set side [expr {$early ? "min" : "max"}]
      if {[dict exists $targets $pin $side $edge]} {
        set target [dict get $targets $pin $side $edge]
      }
    }
  }
  if {$target eq ""} {
    incr kept
    set moved $values
  } else {
    incr shifted
    set load [expr {[string match cell_* $table] ? [dict get $loads $pin] : ""}]
    set offset [expr {$target - [table_value $values [lindex [dict get $templates $template] 1] $load]}]
    set moved [lmap row $values {lmap value $row {format %.2f [expr {$value + $offset}]}}]
  }
  lappend out "$indent$table\($template\) \{"
  set rows [lmap row $moved {string cat \" [join $row ,] \"}]
  lappend out " values([join $rows ",\\\n "]);"
  lappend out "$indent\}"
}
puts "derated arcs: $shifted tables moved, $kept kept as written"

# LIBRARY
# The footprint is the die, and the header tells the level above what the model rests on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set note "Estimate: fakeram_256x64 has one typical view, used at every corner.\
  Setup, hold and clock-to-output arcs carry the SDC's OCV derates and no clock uncertainty,\
  the clock tree paths no derates."
set header "  comment : \"$note\";"
foreach {name reference} $references {
  lassign $reference object pin_name early late
  append header "\n  /* reference $name $pin_name early [format %.2f $early] late [format %.2f $late] */"
}
set text [join $out \n]
regsub {\n  comment : "";} $text "\n$header" text
regsub {(\n    area : )[0-9.]+;} $text "\\1$area;" text

# The same reference arrivals with the SDC's driving cells, which sign-off times with.
source $::env(HANDOFF_DRIVERS)
foreach {name reference} $references {
  lassign $reference object pin_name
  set early [format %.2f [get_property $object arrival_min_rise]]
  set late [format %.2f [get_property $object arrival_max_rise]]
  regsub "(/\\* reference $name \\S+ early \\S+ late \\S+)" $text "\\1 driven $early $late" text
}

set file [open $folder/${top}_$corner.lib w]
puts -nonewline $file $text
close $file

# MODES
# Each mode's SDC is written as the timer reads it at this corner, with the register nearest
# the mean clock arrival named as the reference of the port budgets.
set modes {}
foreach {mode sdc} [split $::env(HANDOFF_MODES) " ="] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  lappend modes $mode
}
foreach mode $modes {
  set_mode $mode
  write_sdc $folder/${top}_${mode}_$corner.sdc
}
