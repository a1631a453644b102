source flow/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANKS
# Banks are found by master and numbered by the index in their instance names.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] has no bank number in its name"
  }
  dict set banks $bank $inst
}
set planned [lsort -integer [concat $north_row_banks $south_row_banks]]
if {[lsort -integer [dict keys $banks]] ne $planned} {
  error "banks found: [lsort -integer [dict keys $banks]], planned: $planned"
}

# ROWS
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[dict get $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pairs [expr {[llength $north_row_banks] / 2}]
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $macro_pair_gap}]
set row_left [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
set row_bottoms [list [expr {$core_top - $macro_height}] [expr {$core_top - 2 * $macro_height - $macro_row_gap}]]

# Position 2k of a row is the mirrored bank of pair k, 2k+1 the unmirrored one.
foreach row_banks [list $north_row_banks $south_row_banks] row_bottom $row_bottoms {
  set position 0
  foreach bank $row_banks {
    set x [expr {$row_left + ($position / 2) * ($pair_width + $macro_pair_gap)}]
    if {$position % 2} {
      set x [expr {$x + $macro_width + $macro_channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr position
  }
}

# KEEP-OUTS
# Rows are cut back from every macro by the halo, so no cell is placed against a macro.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Soft blockages cover each channel and its mouth below the south row, so that global
# placement leaves them to the macro nets while repair can still put buffers there.
set south_bottom [lindex $row_bottoms 1]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set channel_left [expr {$row_left + $pair * ($pair_width + $macro_pair_gap) + $macro_width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round(($south_bottom - $channel_mouth_depth) * $dbu)}] \
    [expr {round(($channel_left + $macro_channel) * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

save_stage macros
