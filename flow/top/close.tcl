set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]

# STAGES
# The closing repair runs twice: on the ECO stage's routes (5_2_close), and
# again after the useful skew of 5_3_skew (5_4_close).
set close_from [expr {[info exists ::env(CLOSE_FROM)] ? $::env(CLOSE_FROM) : "5_1_eco"}]
set close_stage [expr {[info exists ::env(CLOSE_STAGE)] ? $::env(CLOSE_STAGE) : "5_2_close"}]
open_stage $close_from $blocks {slow fast} 1
set route_report $reports_dir/${close_stage}_drc.rpt

# LAST TIMING MISSES
# In the ECO stage the repair of slew limits buffered over 2,000 nets into the
# banks, and each round that did so lost more slack than it won and was taken
# back. This round repairs setup and hold alone, on the extracted routes, with
# a few picoseconds in hand for the sign-off's own extraction.
set close_setup_margin 5
# The sign-off's fast corner read the inputs' hold 5.9 ps below this stage's
# figure (run 021), so hold is closed with that much more in hand.
set close_hold_margin [expr {$hold_margin + 6}]
extract_for_timing $build_dir/${close_stage}_start.spef

# PORT REFERENCE
# Port budgets count from the register nearest the mean clock arrival. The
# stage read its constraints before the wires were extracted, so they are read
# again to pick that register from the extracted tree, as the sign-off does, and
# the wires are taken again after them, since a load set later is timed wrongly
# until then.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_for_timing $build_dir/${close_stage}_start.spef
puts "$close_stage: before repair, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# HOLD BUFFERS BEHIND THE INPUT PORTS
# The earlier stages repaired hold on the input ports against a reference
# register picked before the wires were known, and padded the requester inputs
# far beyond need (73 ps of hold slack left at the fast corner on ingress inputs
# that missed setup by 37 ps, run 021). The chains of hold buffers that start at
# an input port are taken out, and the hold repair below puts back what the
# extracted layout needs.
proc hold_chain {net} {
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set instance [[lindex $loads 0] getInst]
    if {![string match hold* [$instance getName]]} {
      break
    }
    lappend chain [$instance getName]
    set next {}
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return $chain
}
set port_hold_buffers {}
foreach port [get_ports -filter "direction == input" {rq_* dma_*}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  lappend port_hold_buffers {*}[hold_chain [$bterm getNet]]
}

puts "$close_stage: [llength $port_hold_buffers] hold buffers behind the input ports"
if {[llength $port_hold_buffers] > 0} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  remove_buffers [get_cells $port_hold_buffers]
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $route_report -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -droute_end_iter $detail_route_iterations
  filler_placement {FILLER* DECAP*}
  global_connect
  extract_for_timing $build_dir/${close_stage}_start.spef
  puts "$close_stage: hold buffers taken out, setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"
}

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

write_db $build_dir/$close_stage.odb
write_verilog $build_dir/$close_stage.v
write_def $build_dir/$close_stage.def

# REPORTS
extract_for_timing $build_dir/$close_stage.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/${close_stage}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/${close_stage}_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/${close_stage}_setup_paths.rpt
set summary_file $reports_dir/${close_stage}_summary.txt
source $flow_dir/summary.tcl
