set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl

set blocks {}
open_stage 3_place $blocks {slow fast}
source $flow_dir/cts.tcl
