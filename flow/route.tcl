open_stage 4_cts $blocks {slow fast} 1

# GLOBAL ROUTE
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The incremental session spans the repair and the legalizer, so that every net
# they add or move is routed again. The repair's buffers can leave a few gcells
# over capacity; the detailed router takes those, so the update may end with
# overflow.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set route_limits {}
if {[info exists detail_route_iterations]} {
  set route_limits [list -droute_end_iter $detail_route_iterations]
}
detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] {*}$route_limits

# FILL
filler_placement {FILLER* DECAP*}
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_verilog $build_dir/5_route.v
write_def $build_dir/5_route.def

# REPORTS
extract_for_timing $build_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/route_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/route_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/route_setup_paths.rpt

# ROUTE SUMMARY
# Read by the route check, with the open items, to pass or fail the stage.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set drc_count -1
if {[file exists $reports_dir/route_drc.rpt]} {
  set report [open $reports_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $reports_dir/route_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "drc_violations $drc_count"
puts $summary "unrouted_nets $unrouted"
close $summary
