set design cmt_top
source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
open_stage 3_place [list $bank_views/cmt_bank] slow

# PLACEMENT ESTIMATES
estimate_parasitics -placement -spef_file $build_dir/3_place_estimated.spef
