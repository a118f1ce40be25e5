set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
open_stage 5_2_close $blocks {slow fast} 1
set block [ord::get_db_block]
extract_for_timing $build_dir/5_3_skew_start.spef
# The port reference is picked again from the extracted tree (see the closing stage).
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_for_timing $build_dir/5_3_skew_start.spef
puts "skew: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# USEFUL SKEW
# Ends that the closing stage left short in earlier runs are mended by moving
# clocks, one input pin and one register, and the closing repair then runs
# again on the routes (5_4_close). Each move is made only where its path still
# misses and the cells it names stand as it expects, and the log says which
# moves were made, so that a change of the netlist leaves a move out rather
# than stopping the stage.
remove_fillers
global_route -start_incremental -allow_congestion
set touched {}

proc misses {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    return 0
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  expr {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 0}
}

# dma_rd_ready reaches reads_pending, a port register, through its port
# buffer and a tree of repair buffers. The first gate on that path takes the
# port buffer's output instead, which saves about 50 ps. The register's clock
# is left alone, since a port register must stay near the mean arrival.
proc bypass_ready_buffers {capture} {
  global block touched
  if {[$block findInst $capture] eq "NULL" || ![misses "$capture/D"]} {
    return "no missing path into $capture"
  }
  set ends [find_timing_paths -from [get_ports dma_rd_ready] -to [get_pins "$capture/D"] -path_delay max]
  if {[llength $ends] != 1} {
    return "no path from dma_rd_ready to $capture"
  }
  set path_pins [lreverse [[[lindex $ends 0] path] pins]]
  set port_buffer [get_cells -of_objects [lindex $path_pins 1]]
  if {![string match BUF* [get_property $port_buffer ref_name]]} {
    return "dma_rd_ready has no port buffer"
  }
  set repair_buffers 0
  foreach pin [lrange $path_pins 3 end] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      break
    }
    incr repair_buffers
  }
  if {$repair_buffers == 0 || [get_property $pin direction] ne "input"} {
    return "dma_rd_ready reaches $capture through no repair buffer"
  }
  set pin_name [get_full_name $pin]
  set slash [string last / $pin_name]
  set gate_pin [[$block findInst [string range $pin_name 0 $slash-1]] findITerm [string range $pin_name $slash+1 end]]
  set port_net [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]
  lappend touched [[$gate_pin getNet] getName] [$port_net getName]
  set moved "$pin_name moved from [[$gate_pin getNet] getName] to [$port_net getName], past [expr {$repair_buffers / 2}] buffers"
  $gate_pin disconnect
  $gate_pin connect $port_net
  return $moved
}

# The gate that computes reads_pending's input stood 36 um south of the
# register, with a repair buffer on the wire between. The register moves beside
# that gate and the buffer goes, because the paths that it launches have over
# 150 ps of slack.
proc register_beside_gate {capture} {
  global block touched
  set register [$block findInst $capture]
  if {$register eq "NULL" || ![misses "$capture/D"]} {
    return "no missing path into $capture"
  }
  set data_pin [$register findITerm D]
  set data_net [$data_pin getNet]
  set data_buffer [[$data_net getFirstOutput] getInst]
  if {![string match BUF* [[$data_buffer getMaster] getName]] || [llength [$data_net getITerms]] != 2} {
    return "$capture is not driven by a buffer of its own"
  }
  set gate_net [[$data_buffer findITerm A] getNet]
  set gate [[$gate_net getFirstOutput] getInst]
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ne $data_net} {
      lappend touched [$net getName]
    }
  }
  lappend touched [$gate_net getName]
  $data_pin disconnect
  $data_pin connect $gate_net
  odb::dbInst_destroy $data_buffer
  odb::dbNet_destroy $data_net
  lassign [$gate getLocation] gate_x gate_y
  $register setLocation $gate_x $gate_y
  $register setPlacementStatus PLACED
  return "$capture moved beside [$gate getName], its buffer removed"
}

# A register or clock gate whose late clock costs its launched path takes its
# clock from ahead of its leaf buffer, where the paths into it have the slack
# to spare.
proc clock_ahead_of_leaf {name check} {
  global block touched
  set cell [$block findInst $name]
  if {$cell eq "NULL" || ![misses $check]} {
    return "no missing path at $check"
  }
  set clock_pin [$cell findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    return "$name is clocked by [$leaf_buffer getName], not a buffer"
  }
  set trunk_net [[$leaf_buffer findITerm A] getNet]
  lappend touched [$leaf_net getName] [$trunk_net getName]
  $clock_pin disconnect
  $clock_pin connect $trunk_net
  return "$name clocked from [$trunk_net getName]"
}

set reads_pending {u_host_arbiter.reads_pending$_DFF_P_}
puts "skew: [bypass_ready_buffers $reads_pending]"
puts "skew: [register_beside_gate $reads_pending]"

# A station's pin registers drive their banks' request pins, whose setup holds
# the bank's insertion delay. Each pin register whose path to its bank misses,
# and whose own inputs have over 100 ps of slack, takes its clock from ahead of
# its leaf buffer.
set bank_pins [get_pins -of_objects [get_cells * -filter "ref_name == $bank_master"] -filter "direction == input"]
set launches {}
foreach end [find_timing_paths -to $bank_pins -path_delay max -group_path_count 40 -unique_paths_to_endpoint -slack_max 0] {
  set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  if {$launch in $launches} {
    continue
  }
  lappend launches $launch
  set into [find_timing_paths -to [get_pins -quiet $launch/D] -path_delay max]
  if {![llength $into] || [get_property [lindex $into 0] slack] < 100} {
    puts "skew: $launch left alone, its inputs have no slack to spare"
    continue
  }
  puts "skew: [clock_ahead_of_leaf $launch [get_full_name [get_property $end endpoint]]]"
}

# The path from inj_bank[0] to inj_armed runs from the error-injection
# registers to the south end and back. inj_bank[0] sits behind a clock gate of
# six such registers, whose enable and the paths into them had over 150 ps of
# slack, so the gate takes its clock from ahead of its leaf buffer. The closing
# repair then pads the hold paths that these registers launch.
set inj_register [$block findInst {u_registers.inj_bank[0]$_DFFE_PP_}]
if {$inj_register eq "NULL"} {
  puts "skew: no register u_registers.inj_bank[0]"
} else {
  set inj_gate [[[[$inj_register findITerm CLK] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$inj_gate getMaster] getName]]} {
    puts "skew: u_registers.inj_bank[0] is clocked by [$inj_gate getName], not a clock gate"
  } else {
    puts "skew: [clock_ahead_of_leaf [$inj_gate getName] {u_registers.inj_armed$_DFFE_PP_/D}]"
  }
}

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
