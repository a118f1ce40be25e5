set design cmt_bank
source [file dirname [info script]]/../common.tcl

# The bank's last stage before the final one is its timing ECO.
set final_source 5_1_eco
source $flow_dir/final.tcl
