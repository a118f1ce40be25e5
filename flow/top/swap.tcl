set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
set stage 5_6_swap
open_stage 5_5_ports $blocks {slow fast} 1
set route_report $reports_dir/${stage}_drc.rpt
extract_for_timing $build_dir/${stage}_start.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_for_timing $build_dir/${stage}_start.spef
puts "$stage: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# PORT MARGIN
# Flat timing picks another port reference than this session (see the port
# stage), and read two response outputs 0.5 ps short where this session had
# 5 ps in hand. The swaps therefore work against the port stage's tighter
# budgets, and the constraints are read again, as they are, before the reports.
set port_margin 20
set outside [at_mean_arrival clk_core]
set budgets {rq_* 290 dma_* 360}
foreach {pattern budget} $budgets {
  set_input_delay {*}$outside -max [expr {$budget + $port_margin}] [get_ports -filter "direction == input" $pattern]
  set_output_delay {*}$outside -max [expr {$budget + $port_margin}] [get_ports -filter "direction == output" $pattern]
}
puts "$stage: with the port margin, setup [format %.1f [sta::worst_slack -max]] ps"

# THRESHOLD SWAPS
# The routed repair sizes and buffers but leaves the scan flops alone, and the
# last misses of run 022 started at such flops (a station pin register driving
# bank 2 across the spine took 94 ps from clock to output). The data cells of
# each path under the setup target, its launching flop included, are given
# their SLVT twins, which have the same layout, so the routes stand as they
# are. A faster cell also loads its driver more and speeds the hold paths
# through it, so the swaps of a path are kept only where neither the worst nor
# the total setup slack gets worse and hold stays above the floor. Clock tree
# cells, clock gates and hold buffers keep their flavour.
set swap_setup_target 5
set swap_hold_floor [expr {$hold_margin + 3}]
set swap_rounds 4

proc faster_flavour {master} {
  if {[regexp {^(ICG|TAP|FILLER|DECAP)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */${stem}SL]]} {
    return ""
  }
  return ${stem}SL
}

proc data_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set cells {}
  set on_data 0
  foreach pin [lreverse [[$path path] pins]] {
    if {[get_full_name $pin] eq $start} {
      set on_data 1
    }
    if {!$on_data} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && ![dict exists $cells [get_full_name $cell]] && ![string match hold* [get_full_name $cell]]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

proc timing_state {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}

set tried {}
set kept 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set accepted 0
  set refused 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -unique_paths_to_endpoint \
      -slack_max $swap_setup_target] {
    set changes {}
    dict for {name cell} [data_cells $path] {
      if {[dict exists $tried $name]} {
        continue
      }
      set master [get_property $cell ref_name]
      set faster [faster_flavour $master]
      if {$faster ne ""} {
        lappend changes $cell $master $faster
      }
    }
    if {![llength $changes]} {
      continue
    }
    lassign [timing_state] setup_before total_before hold_before
    foreach {cell master faster} $changes {
      replace_cell $cell $faster
      dict set tried [get_full_name $cell] $master
    }
    lassign [timing_state] setup_after total_after hold_after
    if {$setup_after < $setup_before - 0.01 || $total_after < $total_before - 0.01 ||
        ($hold_after < $swap_hold_floor && $hold_after < $hold_before - 0.01)} {
      foreach {cell master faster} $changes {
        replace_cell $cell $master
      }
      incr refused
    } else {
      incr accepted
      incr kept [expr {[llength $changes] / 3}]
    }
  }
  puts "$stage: round $round, swaps kept on $accepted paths and refused on $refused, setup\
    [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"
  if {$accepted == 0} {
    break
  }
}
puts "$stage: $kept cells swapped to SLVT"

# A register that still misses after its path is all SLVT launches earlier
# where the clock gate and buffers of its own gated branch, up to the gate,
# are swapped as well. That moves the clock of every register on the branch,
# so the swap is kept under the same test as above, which holds the paths into
# those registers to their setup and hold.
proc gated_branch {register} {
  set block [ord::get_db_block]
  set cells {}
  set instance [$block findInst [get_full_name $register]]
  set net [[$instance findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      break
    }
    lappend cells [get_cells -of_objects [get_pins [$cell getName]/[[$driver getMTerm] getName]]]
    if {[string match ICG* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

proc icg_flavour {master} {
  if {[regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ${stem}SL
  }
  return [faster_flavour $master]
}

set branches 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -unique_paths_to_endpoint \
    -slack_max $swap_setup_target] {
  set register [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {![llength $register] || ![string match SDF* [get_property $register ref_name]]} {
    continue
  }
  # A port register's clock stays where the port budgets count from.
  if {[llength [find_timing_paths -from $register -to [get_ports -filter "direction == output" {rq_* dma_*}] -path_delay max]] ||
      [llength [find_timing_paths -from [get_ports -filter "direction == input" {rq_* dma_*}] -to $register -path_delay max]]} {
    continue
  }
  set changes {}
  foreach cell [gated_branch $register] {
    if {[dict exists $tried [get_full_name $cell]]} {
      continue
    }
    set master [get_property $cell ref_name]
    set faster [icg_flavour $master]
    if {$faster ne ""} {
      lappend changes $cell $master $faster
    }
  }
  if {![llength $changes]} {
    continue
  }
  lassign [timing_state] setup_before total_before hold_before
  foreach {cell master faster} $changes {
    replace_cell $cell $faster
    dict set tried [get_full_name $cell] $master
  }
  lassign [timing_state] setup_after total_after hold_after
  if {$setup_after < $setup_before - 0.01 || $total_after < $total_before - 0.01 ||
      ($hold_after < $swap_hold_floor && $hold_after < $hold_before - 0.01)} {
    foreach {cell master faster} $changes {
      replace_cell $cell $master
    }
  } else {
    incr branches
    puts "$stage: branch of [get_full_name $register] swapped ([expr {[llength $changes] / 3}] cells)"
  }
}
puts "$stage: $branches gated branches swapped to SLVT, setup [format %.1f [sta::worst_slack -max]] ps,\
  TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

foreach {pattern budget} $budgets {
  set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" $pattern]
  set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" $pattern]
}

# The swaps change no shape, so the routes and fill stand as they are.
write_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
write_def $build_dir/$stage.def

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/${stage}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/${stage}_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/${stage}_setup_paths.rpt
# No routing here: the router report of the routes is the port stage's.
file copy -force $reports_dir/5_5_ports_drc.rpt $route_report
set summary_file $reports_dir/${stage}_summary.txt
source $flow_dir/summary.tcl
