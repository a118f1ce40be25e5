set design $::env(LEVEL)
source [file dirname [info script]]/common.tcl
source $flow_dir/[dict get {cmt_bank bank cmt_top top} $design]/settings.tcl

set mode $::env(MODE)
set out_file $::env(OUT)
set blocks {}
if {$design eq "cmt_top"} {
  set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/cmt_bank/views"}]
  set blocks [list $bank_views/cmt_bank]
}

# MODE CONSTRAINTS
# Each mode's constraints are read on the final database with the built tree,
# as sign-off reads them, and written out with every port budget resolved to its
# reference register, so that the copy sources no other file.
read_db $build_dir/6_final.odb
read_timing $blocks slow
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_file
puts "constraints of $design in mode $mode written to $out_file"
