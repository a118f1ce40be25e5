set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
open_stage 5_2_close $blocks {slow fast} 1
set block [ord::get_db_block]
extract_for_timing $build_dir/5_3_skew_start.spef
puts "skew: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# USEFUL SKEW
# The three worst ends left by the closing stage are mended by moving clocks,
# and the closing repair then runs again on the routes (5_4_close).
remove_fillers
global_route -start_incremental -allow_congestion
set touched {}

# reads_pending captures the DMA port's dma_rdata_valid, whose 360 ps budget
# counts from the mean clock arrival, and its register is clocked early. Paths
# that it launches have over 250 ps of slack, so two buffers delay its clock.
set capture {u_host_arbiter.reads_pending$_DFF_P_}
set pin [get_pins "$capture/CLK"]
lappend touched [[[[$block findInst $capture] findITerm CLK] getNet] getName]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name skew_delay -net_name skew_net
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name skew_delay -net_name skew_net

# Station 1's bank_req_valid[0] drives bank 2's request pin, whose setup holds
# the bank's insertion delay, and its register is clocked late. Paths into it
# have over 200 ps of slack, so it takes its clock from ahead of its leaf buffer.
set launch [$block findInst {g_station[1].u_station.bank_req_valid[0]$_DFF_P_}]
set clock_pin [$launch findITerm CLK]
set leaf_net [$clock_pin getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  error "skew: [$launch getName] is clocked by [$leaf_buffer getName], not a buffer"
}
set trunk_net [[$leaf_buffer findITerm A] getNet]
lappend touched [$leaf_net getName] [$trunk_net getName]
$clock_pin disconnect
$clock_pin connect $trunk_net

# The path from inj_bank[0] to inj_armed runs from the error-injection
# registers to the south end and back. inj_bank[0] sits behind a clock gate of
# six such registers, whose enable and the paths into them have over 150 ps of
# slack, so the gate takes its clock from ahead of its leaf buffer. The closing
# repair then pads the hold paths that these registers launch.
set register [$block findInst {u_registers.inj_bank[0]$_DFFE_PP_}]
set gate [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match ICG* [[$gate getMaster] getName]]} {
  error "skew: [$register getName] is clocked by [$gate getName], not a clock gate"
}
set gate_clock [$gate findITerm CLK]
set leaf_net [$gate_clock getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  error "skew: [$gate getName] is clocked by [$leaf_buffer getName], not a buffer"
}
set trunk_net [[$leaf_buffer findITerm A] getNet]
lappend touched [$leaf_net getName] [$trunk_net getName]
$gate_clock disconnect
$gate_clock connect $trunk_net

# Every clock net that changed is routed again.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports_dir/skew_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_end_iter $detail_route_iterations
filler_placement {FILLER* DECAP*}
global_connect
extract_for_timing $build_dir/5_3_skew.spef
puts "skew: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

write_db $build_dir/5_3_skew.odb
write_verilog $build_dir/5_3_skew.v
write_def $build_dir/5_3_skew.def
