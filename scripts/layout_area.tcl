set max_utilization $::env(LAYOUT_MAX_UTILIZATION)
set target_aspect $::env(LAYOUT_ASPECT)
set aspect_tolerance $::env(LAYOUT_ASPECT_TOLERANCE)
set report_file $::env(LAYOUT_REPORT)

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  error "no core area in $::env(LAYOUT_DB)"
}
set core_area [expr {$core_width * $core_height}]

# CELL AREA
# Tap cells count, as in the flow's stage reports. Fillers and decaps (LEF class CORE SPACER)
# only take up what is left, so they do not.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
set aspect_error [expr {100.0 * abs($aspect / $target_aspect - 1.0)}]

set utilization_result [expr {$utilization <= $max_utilization ? "PASS" : "FAIL"}]
set aspect_result [expr {$aspect_error <= $aspect_tolerance ? "PASS" : "FAIL"}]

# REPORT
set report [open $report_file w]
puts $report "Utilization and core outline"
puts $report "database      $::env(LAYOUT_DB)"
puts $report [format "core          %.3f x %.3f um, %.0f um2" $core_width $core_height $core_area]
puts $report [format "cells         %.0f um2 of standard cells, %.0f um2 of it tap cells" $cell_area $tap_area]
puts $report [format "macros        %d, %.0f um2" $macro_count $macro_area]
puts $report "left out      fillers and decaps"
puts $report ""
puts $report [format "%-18s %10s %10s  %s" item figure limit result]
puts $report [format "%-18s %9.1f%% %9.1f%%  %s" utilization $utilization $max_utilization $utilization_result]
puts $report [format "%-18s %10.4f %10s  %s" "aspect ratio" $aspect "$target_aspect +-${aspect_tolerance}%" $aspect_result]
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
if {"FAIL" in [list $utilization_result $aspect_result]} {
  exit 1
}
