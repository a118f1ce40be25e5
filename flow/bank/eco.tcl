set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl
source $flow_dir/hooks.tcl

set blocks {}
source $flow_dir/eco.tcl
