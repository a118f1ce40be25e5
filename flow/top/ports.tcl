set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
set stage 5_5_ports
open_stage 5_4_close $blocks {slow fast} 1
set route_report $reports_dir/${stage}_drc.rpt

# PORT MARGIN
# Port budgets count from the clock arrival at one reference register near the
# mean, and each port path gets credit for the clock path that its register
# shares with that reference. Which register is picked, and so the credit,
# changes from session to session: flat timing across both levels picked one
# that gave every response output 14 ps less than this layout's sessions did,
# and the sign-off's slow corner one that left dma_wr_ready 0.04 ps short
# (run 014). The core ports are therefore repaired against budgets tighter by
# port_margin than the specification's (290 ps requester, 360 ps DMA), and the
# constraints are read again, as they are, before the reports.
set port_margin 20
set close_setup_margin 5
# The sign-off's fast corner read the inputs' hold 5.9 ps below this stage's
# figure (run 021), so hold is closed with that much more in hand.
set close_hold_margin [expr {$hold_margin + 6}]
# The port reference is picked again from the extracted tree (see the closing
# stage) before the budgets are tightened from it.
extract_for_timing $build_dir/${stage}_start.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set outside [at_mean_arrival clk_core]
set budgets {rq_* 290 dma_* 360}
foreach {pattern budget} $budgets {
  set_input_delay {*}$outside -max [expr {$budget + $port_margin}] [get_ports -filter "direction == input" $pattern]
  set_output_delay {*}$outside -max [expr {$budget + $port_margin}] [get_ports -filter "direction == output" $pattern]
}
extract_for_timing $build_dir/${stage}_start.spef
proc worst_port_slack {} {
  set worst 1e9
  foreach {side direction} {-from input -to output} {
    set ports [get_ports -filter "direction == $direction" {rq_* dma_*}]
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -unique_paths_to_endpoint] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  format %.1f $worst
}
puts "$stage: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold\
  [format %.1f [sta::worst_slack -min]] ps, ports with margin [worst_port_slack] ps"
# The repair works on estimated routes, and the detailed route can leave a
# port worse than the estimate did, so a second and third round start from the
# routed result while the ports still miss their margin and the last round gained.
set rounds 3
set last_port_slack -1e9
for {set round 1} {$round <= $rounds} {incr round} {
  if {![run_hook routed_timing_repair "setup and hold repaired on the routes as estimated, then routed"]} {
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $close_setup_margin
    repair_timing -hold -hold_margin $close_hold_margin
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
      -top_routing_layer [lindex $signal_layers end] -droute_end_iter $detail_route_iterations
  }
  global_connect
  check_placement -verbose
  extract_for_timing $build_dir/${stage}_margin.spef
  set port_slack [worst_port_slack]
  puts "$stage: after repair round $round, setup [format %.1f [sta::worst_slack -max]] ps, hold\
    [format %.1f [sta::worst_slack -min]] ps, ports with margin $port_slack ps"
  if {$port_slack >= 0 || $port_slack <= $last_port_slack} {
    break
  }
  set last_port_slack $port_slack
}
# SLEW LIMITS
# The repair rounds left a few long wires behind small buffers over the slew
# limit. Each such driver is sized up, and a wire still over the limit gets a
# repeater halfway to the pin. A full repair of the limits is not run, as it
# buffers far more nets than these (see the closing stage).
proc slew_violators {report_file} {
  report_check_types -max_slew -violators > $report_file
  set pins {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  close $report
  return $pins
}
proc pin_location {pin_name} {
  set pin [get_pins $pin_name]
  set instance [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$instance getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_report $reports_dir/${stage}_slew.rpt
set violators [slew_violators $slew_report]
puts "$stage: [llength $violators] pins over the slew limit"
if {[llength $violators] > 0} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  foreach pin_name $violators {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    set driver_cell [get_cells -of_objects $driver]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [get_property $driver_cell ref_name] -> vt]} {
      replace_cell $driver_cell BUFx12f_ASAP7_75t_$vt
    }
  }
  foreach pin_name [slew_violators $slew_report] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    lassign [pin_location [get_full_name $driver]] driver_x driver_y
    lassign [pin_location $pin_name] load_x load_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -location [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]] \
      -buffer_name slew_repeater -net_name slew_net
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -droute_end_iter $detail_route_iterations
  filler_placement {FILLER* DECAP*}
  global_connect
  check_placement -verbose
  extract_for_timing $build_dir/${stage}_margin.spef
  puts "$stage: after the slew repair, [llength [slew_violators $slew_report]] pins over the slew limit,\
    setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

foreach {pattern budget} $budgets {
  set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" $pattern]
  set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" $pattern]
}

write_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
write_def $build_dir/$stage.def

# REPORTS
extract_for_timing $build_dir/$stage.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/${stage}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/${stage}_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/${stage}_setup_paths.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 20 -sort_by_slack -format end \
  > $reports_dir/${stage}_output_endpoints.rpt
set summary_file $reports_dir/${stage}_summary.txt
source $flow_dir/summary.tcl
