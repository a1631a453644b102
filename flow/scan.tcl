source flow/load.tcl
load_stage grid

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# Each flop is replaced by its scan twin of the same size and threshold, under the same name.
# The twin has two pins more, which swapMaster refuses, so the instance is made anew. The
# scan enable is joined now; scan inputs stay open until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavor]} continue
  if {![dict exists $scan_cells $cell]} continue
  set twin [$db findMaster [dict get $scan_cells $cell]_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"

# The new instances join the supplies too.
global_connect

save_stage scan
