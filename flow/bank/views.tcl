set design cmt_bank
source [file dirname [info script]]/../common.tcl
source $flow_dir/bank/settings.tcl

# The views come from the routed bank, so that the clock pin carries the tree's
# input load and the arcs its insertion delay. The view constraints leave out
# set_driving_cell, which would add the clock driver's delay to every arc.
set sdc_file [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/${design}_views.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/5_1_eco.odb
read_timing {} $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_for_timing $views_dir/${design}_$corner.spef

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
