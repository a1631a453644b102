# SPARE CELLS
# Each cluster stands in one row at the centre of its grid square, moved along the row past
# taps, banks with their keep-out and the channels' soft blockage. Spares are fixed and
# dont_touch, their inputs (clock and scan pins too) on tie cells of their own, high for NAND and
# AND and low for the rest, and their outputs open, so that repair, the tree, scan stitching and
# filler leave them alone.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OBSTACLES
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set halo_x 0
  set halo_y 0
  if {[[$inst getMaster] isBlock]} {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
  }
  lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER
set cluster {}
set cluster_width 0
foreach {master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster $master
    incr cluster_width [$master getWidth]
  }
}
foreach master_name [list $spare_tie_low $spare_tie_high] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "tie cell $master_name is not in the libraries"
  }
  lappend cluster $master
  incr cluster_width [$master getWidth]
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no output"
}

# PLACES
# The first free span of the row, trying offsets that alternate east and west of the centre
proc cluster_place {row center_x width} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set origin [$box xMin]
  set reach [expr {round($::spare_pitch * $::dbu / 2)}]
  set start [expr {$origin + (($center_x - $width / 2 - $origin) / $step) * $step}]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      if {![overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        return $x
      }
    }
  }
  return ""
}

lassign [lmap value $spare_region {expr {round($value * $dbu)}}] region_x0 region_y0 region_x1 region_y1
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {($region_x1 - $region_x0) / $pitch}]
set rows_of_grid [expr {($region_y1 - $region_y0) / $pitch}]

# The grid is centred in the region.
incr region_x0 [expr {($region_x1 - $region_x0 - $columns * $pitch) / 2}]
incr region_y0 [expr {($region_y1 - $region_y0 - $rows_of_grid * $pitch) / 2}]

set placed_clusters 0
set spare_count 0
set spare_area 0.0
set record [open $::env(FLOW_DIR)/place/spare_cells.txt w]
for {set grid_row 0} {$grid_row < $rows_of_grid} {incr grid_row} {
  set center_y [expr {$region_y0 + $pitch / 2 + $grid_row * $pitch}]
  for {set grid_column 0} {$grid_column < $columns} {incr grid_column} {
    set center_x [expr {$region_x0 + $pitch / 2 + $grid_column * $pitch}]

    # The row under the centre, then the rows above and below it in turn
    set candidates {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $center_x || [$box xMax] < $center_x} continue
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}] $row]
    }
    set place ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set row [lindex $candidate 1]
      set x [cluster_place $row $center_x $cluster_width]
      if {$x ne ""} {
        set place [list $row $x]
        break
      }
    }
    if {$place eq ""} {
      error "no free span for spare cluster $grid_column,$grid_row"
    }
    lassign $place row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set cluster_x $x

    set prefix "${spare_prefix}${grid_column}_${grid_row}_"
    set tie_low_net [odb::dbNet_create $block "${prefix}tie_low"]
    set tie_high_net [odb::dbNet_create $block "${prefix}tie_high"]
    set kind_count [dict create]
    foreach master $cluster {
      set kind [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
      dict set kind_count $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master "${prefix}[string tolower $kind]_$number"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

      if {[$master getName] eq $spare_tie_low} {
        [output_pin $inst] connect $tie_low_net
        $inst setDoNotTouch 1
        continue
      }
      if {[$master getName] eq $spare_tie_high} {
        [output_pin $inst] connect $tie_high_net
        $inst setDoNotTouch 1
        continue
      }
      set tie_net [expr {[string match NAND* $kind] || [string match AND* $kind] ? $tie_high_net : $tie_low_net}]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_low_net setDoNotTouch 1
    $tie_high_net setDoNotTouch 1
    puts $record [format "%s %.3f %.3f %s" [string trimright $prefix _] [expr {double($cluster_x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    incr placed_clusters
  }
}
close $record
global_connect
puts [format "spare cells: %d clusters, %d cells, %.1f um2" $placed_clusters $spare_count $spare_area]
