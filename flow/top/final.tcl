set design cmt_top
source [file dirname [info script]]/../common.tcl

# The top's last stage before the final one repairs its last timing misses.
set final_source 5_5_ports
source $flow_dir/final.tcl
