set design cmt_top
source [file dirname [info script]]/../common.tcl

source $flow_dir/final.tcl
