set design cmt_top
source [file dirname [info script]]/../common.tcl

# The top's last stage before the final one is its routing ECO.
set final_source 5_1_eco
source $flow_dir/final.tcl
