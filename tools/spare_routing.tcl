# Layer range of the spare cells' tie nets, kept by the global and detailed router
set spare_tie_nets [get_nets "${::spare_prefix}*_tie_*"]
if {[llength $spare_tie_nets] == 0} {
  error "no spare tie nets named ${::spare_prefix}*_tie_*"
}
set_net_routing -layers $::spare_tie_layers $spare_tie_nets
puts "spare tie nets on $::spare_tie_layers: [llength $spare_tie_nets]"
