open_stage 5_route $blocks {slow fast} 1
set block [ord::get_db_block]
set route_report $reports_dir/eco_drc.rpt

# Takes up every net that a router report names and routes it again, with the
# wires of all other nets in place.
proc reroute_violations {report_file} {
  global block signal_layers detail_route_iterations route_report
  set names [dict create]
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $report

  global_route -start_incremental
  set taken 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "eco: [dict size $names] nets named in the violations, $taken taken up"
  global_route -end_incremental -allow_congestion
  set route_limits {}
  if {[info exists detail_route_iterations]} {
    set route_limits [list -droute_end_iter $detail_route_iterations]
  }
  detailed_route -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] {*}$route_limits
}

proc violation_count {report_file} {
  if {![file exists $report_file]} {
    return -1
  }
  set report [open $report_file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# LAST VIOLATIONS OF THE ROUTE
file copy -force $reports_dir/route_drc.rpt $route_report
if {[violation_count $route_report] != 0} {
  reroute_violations $reports_dir/route_drc.rpt
}

# TIMING REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired on the extracted routes, and each round's changes
# are routed again. The hook writes its last route's violations to the same
# report, and any that are left are taken up once more.
extract_for_timing $build_dir/5_1_eco_start.spef
puts "eco: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
if {[run_hook routed_repair] && [violation_count $route_report] != 0} {
  reroute_violations $route_report
}
global_connect
check_placement -verbose

write_db $build_dir/5_1_eco.odb
write_verilog $build_dir/5_1_eco.v
write_def $build_dir/5_1_eco.def

# REPORTS
extract_for_timing $build_dir/5_1_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/eco_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/eco_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/eco_setup_paths.rpt
set summary_file $reports_dir/eco_summary.txt
source $flow_dir/summary.tcl
