# ROUTED TIMING REPAIR
# The router's own routed repair: it repairs on extracted parasitics, routes
# and extracts again after each round, and takes back a round that lost slack.
# Every gain is routed, since the last misses are a few picoseconds.
# Its routing shares one time limit, so that the stage ends within the hour.
set repair_route_args [list -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_time_limit 2400]
if {[info exists detail_route_iterations]} {
  lappend repair_route_args -droute_end_iter $detail_route_iterations
}
repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $repair_route_args
