set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl

set blocks {}
source $flow_dir/eco.tcl
