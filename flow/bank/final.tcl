set design cmt_bank
source [file dirname [info script]]/../common.tcl

source $flow_dir/final.tcl
