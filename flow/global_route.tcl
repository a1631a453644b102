set ::clock_tree_built 1
source flow/corners.tcl
load_corners shift_hold
set start [clock seconds]
set folder $::env(FLOW_DIR)/global_route

# STACKS UNDER THE SOUTH ROW
# The M2 and M4 pads of the stacks that join the M5 straps to the rails take the tracks of the
# gcell edges beside each strap, and the band below the half-resolution banks held the first
# route's overflow on those edges. There each strap drops the stack of every third rail of its
# net, in a pattern that shifts from strap to strap, so that every rail keeps a strap of its
# net at least every 10.8 um. It is done here, after the tree, so that placement and the tree
# are those of the whole grid.
proc thin_strap_stacks {band period} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $band {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set removed 0
  foreach net_name {VDD VSS} {
    set stacks [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
        } elseif {[[$box getTechLayer] getName] ne "M3"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict lappend stacks [list $x $y] $box
        }
      }
    }
    set straps [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 0}]]
    set rails [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 1}]]
    dict for {key boxes} $stacks {
      lassign $key x y
      if {([lsearch -exact $straps $x] + [lsearch -exact $rails $y]) % $period == 0} {
        foreach box $boxes {
          odb::dbSBox_destroy $box
        }
        incr removed
      }
    }
    puts "$net_name: [llength $straps] straps, [llength $rails] rails and [dict size $stacks] stacks in the band"
  }
  if {!$removed} {
    error "no supply stacks found in the band $band"
  }
  puts "Removed $removed stacks between M2 and M5"
}

thin_strap_stacks $strap_thin_band $strap_thin_period

# The spares' tie nets keep to the lowest layers, so that taking a spare in a metal-only ECO
# changes no mask above the ECO's own layers.
source $::env(SPARE_ROUTING_HOOK)

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations $routing_iterations \
  -congestion_report_file $folder/congestion.rpt -verbose
write_guides $folder/route.guide
estimate_parasitics -global_routing
report_stage global_route
file rename -force $folder/report.txt $folder/report_routed.txt

# REPAIR
# Timing on routed estimates, with the scan enable freed for hold as after the tree.
set_dont_use [get_lib_cells $repair_dont_use]
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $tree_setup_margin
repair_failing_paths $slvt_repair_rounds $tree_setup_margin

unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route
set report [open $folder/report.txt a]
puts $report [format "stage_seconds %d" [expr {[clock seconds] - $start}]]
close $report

save_stage global_route
