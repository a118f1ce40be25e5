set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
open_stage 5_route [list $bank_views/cmt_bank] {slow fast} 1

# NETS OF THE LAST VIOLATIONS
# Every net that the router's last report names is taken up and routed again,
# with the wires of all other nets in place.
set block [ord::get_db_block]
set report [open $reports_dir/route_drc.rpt]
set names [dict create]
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

# DETAILED ROUTE
set route_report $reports_dir/eco_drc.rpt
detailed_route -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_end_iter $detail_route_iterations
global_connect
check_placement -verbose

write_db $build_dir/5_1_eco.odb
write_verilog $build_dir/5_1_eco.v
write_def $build_dir/5_1_eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
set summary_file $reports_dir/eco_summary.txt
source $flow_dir/summary.tcl
