set design cmt_top
source [file dirname [info script]]/../common.tcl
source $flow_dir/top/settings.tcl

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
set blocks [list $bank_views/cmt_bank]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb
read_timing $blocks $corner
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT DRIVERS
# The layout's constraints drive every input through a buffer, which the model
# would count into every arc from the clock port. Every stage shares that file,
# so this session reads it with set_driving_cell turned into a no-op.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_for_timing $views_dir/${design}_$corner.spef
puts "views $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
