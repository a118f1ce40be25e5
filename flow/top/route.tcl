set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
source $flow_dir/route.tcl

# IR DROP
# From the bumps, with the default activity and without the banks' own current.
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.vsrc \
    -voltage_file $reports_dir/ir_$net_name.csv
}
