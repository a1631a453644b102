set ::clock_tree_built 1
source flow/corners.tcl
load_corners final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(FLOW_DIR)/eco1
file mkdir $folder

# ECO 1: A WRITE TO A READ-ONLY REGISTER ANSWERS PSLVERR
# error_q takes ready_next & (~mapped | (apb_pwrite & read_only)). Its old D input
# (ready_next & ~mapped) and ready_q's D input (ready_next) both carry the synchronous reset,
# so the new D input is old_d | (read_only & apb_pwrite & ready_d). An address outside the map
# already sets old_d, so read_only only has to be right inside the map, where it is
# ~index6 & ~index5 & (index4 | index3 | ~index2 & ~index0) for the word index apb_paddr[11:2].
# That takes six spares of one cluster in place of fourteen for the whole decode.
# apb_paddr[5] has one load, 18 um from its port buffer, and a branch from there to the
# cluster took its slew to 0.328 ns at SS, over the 0.32 ns limit. A spare buffer of the
# cluster nearest that net drives the way to the OR2.
# Each gate: output signal, spare kind, input signals in pin order, and the signal whose
# pins the spare should be near, or "-" for the error register.
set eco_gates {
  index_65_zero NOR2x1 {index6 index5}                              -
  index_20_zero NOR2x1 {index2 index0}                              -
  index3_far    BUFx2  {index3}                                     index3
  index_43_any  OR2x2  {index4 index3_far}                          -
  read_only     OA21x2 {index_43_any index_20_zero index_65_zero}   -
  write_ready   AND2x2 {write ready_d}                              -
  error_d       AO21x1 {read_only write_ready old_d}                -
}

# LOGIC BY QUERY
proc find_one_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}

# A port's signal after its input buffer
proc port_signal {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == 1} {
    set cell [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$cell getName]]} {
      foreach pin [[[lindex $loads 0] getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          return [$pin getNet]
        }
      }
    }
  }
  return $net
}

set error_flop [find_one_inst {u_apb_registers.error_q*}]
set ready_flop [find_one_inst {u_apb_registers.ready_q*}]
set error_pin [$error_flop findITerm D]
set signals [dict create]
dict set signals old_d [$error_pin getNet]
dict set signals ready_d [[$ready_flop findITerm D] getNet]
dict set signals write [port_signal apb_pwrite]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set signals index$bit [port_signal "apb_paddr\[[expr {$bit + 2}]\]"]
}

# SLACK BEFORE
# Setup and hold of error_q's D input, and of the worst path through each net that the ECO
# reads, on the base's own parasitics
set used [concat {*}[lmap {output kind inputs near} $eco_gates {set inputs}]]
set touched [open $folder/touched.txt w]
puts $touched "pin error_q/D [$error_flop getName]/D"
dict for {name net} $signals {
  if {$name in $used} {
    puts $touched "net $name [$net getName]"
  }
}
close $touched
read_spef $::env(FLOW_DIR)/final/reproject.spef
source flow/eco_slack.tcl
touched_slacks $folder/touched.txt $folder/touched_paths.txt before

# SPARES
# The nearest free spare of each kind to error_q. A spare is free while its output is open.
lassign [$error_flop getLocation] error_x error_y
proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no output"
}

# The centre of a signal's pins, or the error register's place
proc target_of {near} {
  if {$near eq "-"} {
    return [list $::error_x $::error_y]
  }
  set sum_x 0
  set sum_y 0
  set pins [[dict get $::signals $near] getITerms]
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc nearest_spare {kind near} {
  lassign [target_of $near] target_x target_y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match "${::spare_prefix}*" $name]} continue
    if {![string match "${kind}_ASAP7_75t_*" [[$inst getMaster] getName]]} continue
    if {[[output_pin $inst] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  return $best
}

# REWIRING
set changed_nets [dict create]
set new_pins [dict create]
set rewired_nets [dict create]
set plan [open $folder/plan.txt w]
foreach {output kind inputs near} $eco_gates {
  set spare [nearest_spare $kind $near]
  $spare setDoNotTouch 0
  set pins [lmap pin [$spare getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $pins] != [llength $inputs]} {
    error "[$spare getName] has [llength $pins] inputs, the plan gives [llength $inputs]"
  }
  foreach pin $pins signal $inputs {
    set tie [$pin getNet]
    $tie setDoNotTouch 0
    $pin disconnect
    $tie setDoNotTouch 1
    dict set rewired_nets [$tie getName] $tie
  }
  set net [odb::dbNet_create $block "eco1_$output"]
  [output_pin $spare] connect $net
  dict set signals $output $net
  dict set rewired_nets [$net getName] $net
  dict set spare_of $output $spare
  lassign [$spare getLocation] x y
  puts $plan [format "%-16s %-30s %-8s %8.2f %8.2f  %s" $output [$spare getName] $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inputs]
}
foreach {output kind inputs near} $eco_gates {
  set spare [dict get $spare_of $output]
  set pins [lmap pin [$spare getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  foreach pin $pins signal $inputs {
    set net [dict get $signals $signal]
    $pin connect $net
    if {![dict exists $rewired_nets [$net getName]]} {
      dict set changed_nets [$net getName] $net
      dict lappend new_pins [$net getName] "[$spare getName] [[$pin getMTerm] getName]"
    }
  }
  $spare setDoNotTouch 1
}
$error_pin disconnect
$error_pin connect [dict get $signals error_d]
set old_d [dict get $signals old_d]
dict set rewired_nets [$old_d getName] $old_d
dict unset changed_nets [$old_d getName]
dict unset new_pins [$old_d getName]

# The nets to route: new nets and nets that lost a pin lose their wires and are routed anew,
# and nets that only gained pins keep their wires and get a branch to each new pin.
set route_list [open $folder/route_nets.txt w]
foreach name [lsort [dict keys $rewired_nets]] {
  set wire [[dict get $rewired_nets $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $route_list "rewired $name"
  puts $plan "net rewired $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $route_list "branched $name [join [dict get $new_pins $name] { }]"
  puts $plan "net branched $name"
}
close $route_list
puts $plan "nets [expr {[dict size $rewired_nets] + [dict size $changed_nets]}]"
close $plan

write_def $folder/rewired.def
