foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# At this scale the supply straps and pins hide the cells, so this session drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Cells are drawn only from about 1,200 pixels across this die.
save_image -width 1300 $::env(PICTURE_FILE)
