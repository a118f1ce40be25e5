set design cmt_top
source [file dirname [info script]]/../flow/common.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# SESSION
# One corner a session, because with several loaded the fast corner takes
# slow delays.
set corner [setting CORNER slow]
set mode [setting MODE func]
set trial [setting TRIAL 0]
set top_stage [setting TOP_STAGE [expr {$trial ? "3_place" : "6_final"}]]
set bank_dir [setting BANK_DIR build/cmt_bank]
set bank_stage [setting BANK_STAGE 6_final]
set label "${corner}_$mode"

puts "FLAT TIMING: corner $corner, mode $mode, top $top_stage, bank $bank_stage"
if {$trial} {
  puts "TRIAL: placed top, parasitics estimated from its placement, ideal clocks"
  set label trial_$label
}

# INPUTS
set top_netlist $build_dir/$top_stage.v
set top_spef [setting TOP_SPEF [expr {$trial ? "$build_dir/${top_stage}_estimated.spef" : "$build_dir/$top_stage.spef"}]]
set bank_netlist $bank_dir/$bank_stage.v
set bank_spef [setting BANK_SPEF $bank_dir/$bank_stage.spef]
set mode_sdc [setting MODE_SDC constraints/cmt_top_$mode.sdc]
set missing {}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $mode_sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL: missing [join $missing {, }]"
  exit 1
}

# NETLISTS
read_timing {} $corner
read_verilog $top_netlist
read_verilog $bank_netlist
link_design -hier cmt_top

set banks {}
foreach cell [get_cells -filter "ref_name == cmt_bank" *] {
  lappend banks [get_full_name $cell]
}
set empty_banks {}
foreach bank $banks {
  if {![llength [get_cells -quiet $bank/*]]} {
    lappend empty_banks $bank
  }
}
if {![llength $banks]} {
  puts "FAIL: the top has no cmt_bank instance"
  exit 1
}
if {[llength $empty_banks]} {
  puts "FAIL: the bank netlist does not define cmt_bank for [join $empty_banks {, }]"
  exit 1
}

# PARASITICS
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# CONSTRAINTS
if {!$trial} {
  set ::clock_tree_built 1
}
read_sdc $mode_sdc
if {!$trial} {
  set_propagated_clock [all_clocks]
}
# The SRAM macros inside the banks have a typical view only. Their 10% derate
# comes from the bank's constraints, which the top's do not include.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# ANNOTATION
# Outputs without a load and tie cells need no wire. In the trial the clocks are
# ideal, so their nets need none either.
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    puts "$label parasitics: $name"
    continue
  } elseif {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2
        || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    lappend unannotated $name
    continue
  }
  if {!($trial && [sta::is_clock $pin])} {
    lappend unannotated $name
  }
}
set file [open $reports_dir/flat_${label}_unannotated.txt w]
puts $file [join $unannotated \n]
close $file

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# WORST PATHS
set request_pins {}
set response_pins {}
foreach bank $banks {
  lappend request_pins {*}[get_pins $bank/req_*]
  lappend response_pins {*}[get_pins -filter "direction == output" $bank/*]
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet *u_bank_clock.u_clock_gate*] -filter "name == ENA"]
if {[llength $gate_enables] != [llength $banks]} {
  puts "FAIL: [llength $gate_enables] bank clock gates found for [llength $banks] banks"
  exit 1
}
set path_count [setting PATH_COUNT 5]
set groups [list \
  all {} \
  request [list -through $request_pins] \
  response [list -through $response_pins] \
  gate_enable [list -to $gate_enables]]
foreach {group selection} $groups {
  foreach {side delay} {setup max hold min} {
    puts "\n$label $side, worst paths: $group"
    report_checks -path_delay $delay {*}$selection -group_path_count $path_count -sort_by_slack -format end
    report_checks -path_delay $delay {*}$selection -group_path_count $path_count -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
      > $reports_dir/flat_${label}_${side}_$group.rpt
  }
}

# SUMMARY
proc ps {value} {
  format %.1f $value
}
puts ""
puts "$label setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts "$label hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
puts "$label nets without parasitics: [llength $unannotated] (limit $unannotated_limit)"
set failures {}
foreach {side slack} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend failures "no $side path was timed"
  } elseif {$slack < 0} {
    lappend failures "$side slack is negative ([ps $slack] ps)"
  }
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] nets have no parasitics, first [lindex $unannotated 0]"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "$label: pass"
