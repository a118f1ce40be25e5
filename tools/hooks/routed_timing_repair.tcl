# ROUTED TIMING REPAIR WITHOUT LIMITS
# As routed_repair, but without the repair of slew and capacitance limits, and
# with the extra rounds that the router adds where a miss is closing.
set repair_route_args [list -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_time_limit 2400]
if {[info exists detail_route_iterations]} {
  lappend repair_route_args -droute_end_iter $detail_route_iterations
}
# The repair weighs cell area against slack and stopped short of sizing up
# the weak repeaters on the spine (run 021), although the top has a third of
# its cell area free; area counts for less here.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 3 -more_rounds -all_gains -skip_design -setup_margin $close_setup_margin \
  -hold_margin $close_hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args $repair_route_args
