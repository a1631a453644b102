set max_share $::env(LAYOUT_MAX_SLVT)
set slvt_pattern $::env(LAYOUT_SLVT_CELLS)
set report_file $::env(LAYOUT_REPORT)

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# CELL COUNT
# Fillers and decaps (LEF class CORE SPACER) and tap cells (CORE WELLTAP) hold no logic.
set standard_count 0
set slvt_count 0
set spacer_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  switch [$master getType] {
    CORE_SPACER {
      incr spacer_count
      continue
    }
    CORE_WELLTAP {
      incr tap_count
      continue
    }
  }
  incr standard_count
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_count
  }
}
if {!$standard_count} {
  error "no standard cells in $::env(LAYOUT_DB)"
}
set share [expr {100.0 * $slvt_count / $standard_count}]
set result [expr {$share <= $max_share ? "PASS" : "FAIL"}]

# REPORT
set report [open $report_file w]
puts $report "SLVT share of the standard cells"
puts $report "database    $::env(LAYOUT_DB)"
puts $report "counted     $standard_count standard cells, $slvt_count of them $slvt_pattern"
puts $report "left out    $spacer_count fillers and decaps, $tap_count tap cells, macros"
puts $report ""
puts $report [format "%-18s %10s %10s  %s" item "figure %" "limit %" result]
puts $report [format "%-18s %10.1f %10.1f  %s" "SLVT share" $share $max_share $result]
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
if {$result eq "FAIL"} {
  exit 1
}
