set design cmt_top
source [file dirname [info script]]/../common.tcl

# The top's last stage before the final one repairs its last timing misses.
set final_source 5_6_swap
source $flow_dir/final.tcl
