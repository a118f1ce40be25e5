set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl

set blocks {}
source $flow_dir/route.tcl

# IR DROP
# Fed at the M6 supply pins, with the default activity and the macros' Liberty power.
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $reports_dir/ir_$net_name.csv
}
