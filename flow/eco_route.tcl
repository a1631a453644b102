# ECO ROUTING IN A SCRATCH SESSION
# The router moves sound wires of other nets to make way for new ones, and joins a new pin to
# a net wherever its wire is nearest, often on an upper layer. Here every net that keeps its
# wire is special, so the router leaves it as it is. Near the ECO those wires are copied as
# special shapes, and farther away they are dropped. A net that gained pins gets a branch of
# its own, a temporary net from the new pins to the net's nearest old pin, so the branch
# keeps to the ECO's layers. The splice step takes the new wiring back into the rewired design.
source flow/settings.tcl
source $::env(ECO_SETTINGS)
set folder $::env(ECO_DIR)
foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $folder/rewired.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS TO ROUTE
set route_nets [dict create]
set file [open $folder/route_nets.txt]
set branch_pins [dict create]
while {[gets $file line] >= 0} {
  set pins [lassign $line kind name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the route list is not in the design"
  }
  dict set route_nets $name $kind
  if {$kind eq "branched"} {
    if {[llength $pins] == 0 || [llength $pins] % 2} {
      error "branched net $name lists no new pins"
    }
    foreach {inst_name pin_name} $pins {
      set pin [$block findITerm "$inst_name/$pin_name"]
      if {$pin eq "NULL" || [$pin getNet] ne $net} {
        error "$inst_name/$pin_name is not a pin of $name"
      }
      dict lappend branch_pins $name $pin
    }
  }
}
close $file

# REGION
# The box around every pin of the listed nets, grown by the margin
set margin [expr {round($eco_hold_margin * $dbu)}]
set region {}
dict for {name kind} $route_nets {
  foreach pin [[$block findNet $name] getITerms] {
    set box [$pin getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq ""} {
      set region $corners
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $region region_x0 region_y0 region_x1 region_y1
set region_x0 [expr {$region_x0 - $margin}]
set region_y0 [expr {$region_y0 - $margin}]
set region_x1 [expr {$region_x1 + $margin}]
set region_y1 [expr {$region_y1 + $margin}]

# LANDINGS
# Each branch lands on the old pin of its net nearest the new pins' centre, on a cell that no
# other branch lands on, since two branches into neighbouring pins of one cell left spacing
# faults on M2 that the router could not mend.
proc choose_landing {name refused} {
  set net [$::block findNet $name]
  set new [dict get $::branch_pins $name]
  set sum_x 0
  set sum_y 0
  foreach pin $new {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [expr {$sum_x / [llength $new]}]
  set center_y [expr {$sum_y / [llength $new]}]
  set landing ""
  foreach pin [$net getITerms] {
    if {$pin in $new || $pin in $refused || [dict exists $::landing_cells [[$pin getInst] getName]]} continue
    set box [$pin getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
    if {$landing eq "" || $distance < $best} {
      set landing $pin
      set best $distance
    }
  }
  if {$landing eq ""} {
    error "net $name has no old pin to land a branch on"
  }
  dict set ::landing_cells [[$landing getInst] getName] 1
  return $landing
}

set landings [dict create]
set landing_cells [dict create]
set branch_nets [dict create]
dict for {name kind} $route_nets {
  if {$kind ne "branched"} continue
  dict set landings $name [choose_landing $name {}]
  dict set branch_nets $name [odb::dbNet_create $block "eco_branch_$name"]
}

# HELD NETS
# A via's shapes are copied layer by layer from its own boxes, placed at the via's origin.
# On a net that gets a branch, the M1 and V1 shapes over the landing pin are left out, so that
# the pin, which the branch takes over in this session, stands clear of its old net's metal.
# The splice puts them back, on the same net. Its M2 stays, and the branch keeps its spacing
# to it: with the M2 pads cleared too, a branch's pad beside the old one made an end of line
# too close to a third net.
proc held_box {swire layer x0 y0 x1 y1} {
  if {[info exists ::clear_box] && [$layer getName] in {M1 V1}} {
    lassign $::clear_box cx0 cy0 cx1 cy1
    if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} {
      incr ::cleared
      return
    }
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
}

proc copy_via {swire shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set via_box [$via getBBox]
  set origin_x [expr {[$shape xMin] - [$via_box xMin]}]
  set origin_y [expr {[$shape yMin] - [$via_box yMin]}]
  foreach box [$via getBoxes] {
    held_box $swire [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set dropped 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_branch_* [$net getName]]} continue
  if {[dict exists $route_nets [$net getName]] && [dict get $route_nets [$net getName]] eq "rewired"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMin] < $region_x1 && [$box xMax] > $region_x0 && [$box yMin] < $region_y1 && [$box yMax] > $region_y0} {
      unset -nocomplain ::clear_box
      if {[dict exists $landings [$net getName]]} {
        set pin_box [[dict get $landings [$net getName]] getBBox]
        set ::clear_box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          copy_via $swire $shape
        } else {
          held_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
      incr held
    } else {
      incr dropped
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
unset -nocomplain ::clear_box
puts "ECO routing: [dict size $route_nets] nets to route, $held held near the ECO, $dropped dropped, $cleared shapes cleared from landing pins"

# BRANCHES
dict for {name kind} $route_nets {
  if {$kind eq "rewired"} continue
  foreach pin [concat [dict get $branch_pins $name] [list [dict get $landings $name]]] {
    $pin disconnect
    $pin connect [dict get $branch_nets $name]
  }
}

# ROUTING
# Only the ECO's nets and branches are routed here, so the layer range applies to them alone.
# A landing pin that the router finds no way into, because held metal of other nets closes
# it, goes back to its net, and the branch lands on the next pin. So does one whose branch
# is left with a fault against a third net. Faults between a branch and its own net's held
# metal are not faults once the splice joins them.
proc move_landing {name reason} {
  set landing [dict get $::landings $name]
  lappend ::refused $landing
  set branch [dict get $::branch_nets $name]
  if {[$branch getWire] ne "NULL"} {
    odb::dbWire_destroy [$branch getWire]
  }
  $landing disconnect
  $landing connect [$::block findNet $name]
  set next [choose_landing $name $::refused]
  $next disconnect
  $next connect $branch
  dict set ::landings $name $next
  puts "ECO routing: $reason at [$landing getName], the branch of $name lands on [$next getName] instead"
}

proc branch_faults {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets [lmap source [regexp -all -inline {net:(\S+)} $sources] {
      expr {[string match net:* $source] ? [continue] : $source}
    }]
    foreach net $nets {
      if {![regexp {^eco_branch_(.+)$} $net -> name]} continue
      foreach other $nets {
        if {$other ne $net && $other ne $name} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

set_routing_layers -signal $eco_routing_layers -clock $eco_routing_layers
set refused {}
for {set attempt 1} {1} {incr attempt} {
  global_route
  with_output_to_variable text {
    set failed [catch {detailed_route -output_drc $folder/scratch_drc.rpt -verbose 1} message]
  }
  puts $text
  if {$attempt > 8} {
    error "ECO routing failed after [expr {$attempt - 1}] landings were moved: $message"
  }
  if {$failed} {
    set shut [lindex [regexp -all -inline {No access point for (\S+) \(} $text] end]
    set pin [expr {$shut eq "" ? "NULL" : [$block findITerm $shut]}]
    set name ""
    dict for {net_name landing} $landings {
      if {$landing eq $pin} {
        set name $net_name
      }
    }
    if {$name eq ""} {
      error "ECO routing failed: $message"
    }
    move_landing $name "no way in"
    continue
  }
  set faulty [branch_faults $folder/scratch_drc.rpt]
  if {![llength $faulty]} break
  foreach name $faulty {
    move_landing $name "a fault against another net"
  }
}

set branch_list [open $folder/branches.txt w]
dict for {name landing} $landings {
  puts $branch_list "$name [[dict get $branch_nets $name] getName] [[$landing getInst] getName]/[[$landing getMTerm] getName]"
}
close $branch_list
write_def $folder/scratch.def
