# Timing repair on the routed design, sourced by the detailed-route stage. The router's own
# command repairs on extracted parasitics, reroutes what it changed and takes back a round
# that loses.
repair_routed_timing -rounds 3 -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules] \
  -route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]]
